# Timing and slew repair on the routed layout's extracted parasitics, then an incremental route of the nets that
# the repair touched. Apart from setup.tcl, so that a change here repeats the repair alone.
# Repair steps (design, setup, hold). Setup is left out: on run 013's route the slew and hold repair alone added
# 1,599 cells and touched 3,087 nets (trial E7), where the setup repair of run 012 had added about 10,200 cells and
# touched about 18,000 nets, more than the stage's detailed route could finish in a session.
set eco_repair {design hold}
set eco_setup_limits {-repair_tns 100 -max_passes 20 -skip_last_gasp}
# Only cells that are added or resized may touch a net, so that every changed net is found and rerouted: removing
# buffers, cloning gates and swapping pins would change nets whose cells stay as they are.
set eco_moves {-skip_buffer_removal -skip_gate_cloning -skip_pin_swap}
set eco_route_iterations 8
set eco_route_attempts 4
set eco_access_margin 1.0
# Guides of the rerouted nets: the box of the pins widened by a gcell or two, up to M4 for a net shorter than
# 60 um and to the top signal layer for a longer one.
set eco_guide_margin 1.2
set eco_long_net 60.0
set eco_short_net_top_layer M4
# Register clock-pin slew is judged at TT against 60 ps; the ECO session reads the worst loaded corner (SS), where
# run 011's worst clock pin read 117.0 ps against 79.9 ps at TT (clock report). 75 ps at SS stands for about 51 ps at TT.
set eco_clock_slew 75.0
set eco_clock_rounds 3
set eco_clock_sizes {BUF {2 3 4 4f 5 6f 8 10 12f} ICG {1 2 3 4 5}}
