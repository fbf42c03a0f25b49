# Timing and slew repair on the routed layout's extracted parasitics, then a new detailed route on the global
# route's guides. Apart from setup.tcl, so that a change here repeats the repair alone.
# The stage times all three corners, so that its hold repair sees TT too (run 015: hold -0.028 ns at TT on 74
# endpoints beside -0.035 ns at FF).
set view_corners {ss SS tt TT ff FF}
# Repair steps (design, vt, setup, hold, holdvt). The resizer's setup repair is left out: on run 013's route the slew and
# hold repair alone added 1,599 cells and touched 3,087 nets (trial E7), where the setup repair of run 012 had
# added about 10,200 cells and touched about 18,000 nets. Setup is repaired by threshold voltage instead, which
# keeps every pin where it was. In run 017 the slew and hold repair changed 1,057 cells and 2,010 nets, so every
# net went back to the detailed router (2 h 55 min), which left 74 markers and a short between VDD and VSS where
# the first route had left one marker. Since run 019 the hold repairs before routing take the kit's delay cells,
# and this stage repairs by threshold voltage alone, which keeps every wire: setup by the faster flavour (vt) and,
# since run 020, hold by the slower (holdvt). The slew misses that the route leaves stand at sign-off.
set eco_repair {vt holdvt}
set eco_setup_limits {-repair_tns 100 -max_passes 20 -skip_last_gasp}
# Vt repair: rounds, violating endpoints taken a round, and the share of super-low-Vt cells that it stops at,
# below the specification's 28%.
set eco_vt_rounds 12
set eco_vt_paths 2000
set eco_vt_share 0.25
# Setup margin of the Vt step (ps). The stage times three corners in one session, and there run 020's last path
# under zero at SS in a session of that corner alone (-2.0 ps, append_segment[2] into decided_snapshot_order[4],
# its two registers still low-Vt) was not among the step's violating paths.
set eco_vt_margin 10.0
# Hold margin on the routed parasitics (ps): the repair works on the same extraction as sign-off (run 013's
# slacks before the repair equalled sign-off's), so the 10 ps of the earlier stages, which cover the estimate,
# would only add buffers (1,358 endpoints within 10 ps on run 013's route against 83 below zero). It is more than
# the 3 ps that cleared every endpoint in a probe on the route as it was, since the stage's detailed route lays
# every wire again.
set eco_hold_margin 6
# Hold repair by threshold voltage (holdvt): endpoints under the margin (ps) at any corner, rounds, and the setup
# slack (ps) that a cell must have to be slowed. Run 019's sign-off left 56 endpoints at FF down to -12 ps, and an
# HB4xp67 on such a path is 6 to 7 ps slower at FF in its regular-Vt flavour than in low Vt.
set eco_hold_vt_margin 2.0
set eco_hold_vt_rounds 6
set eco_hold_vt_setup_room 30.0
# Launching registers that the step may slow: in a probe on run 019's route, 18 of the 25 endpoints that it left
# below zero were scan inputs fed straight from the previous register of the chain. The regular-Vt SDFHx1 is 6 to
# 7 ps slower from clock to QN at FF.
set eco_hold_vt_registers {SDFH*}
# Endpoints that the hold repair leaves get a buffer in front of the pin: its cell, the rounds, and the setup
# slack (ps) that the pin must keep for it.
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_rounds 3
set eco_hold_setup_room 50
# Only cells that are added or resized may touch a net, so that every changed net is found and rerouted: removing
# buffers, cloning gates and swapping pins would change nets whose cells stay as they are.
set eco_moves {-skip_buffer_removal -skip_gate_cloning -skip_pin_swap}
# Markers the route left (its DRC report): whether their nets are routed again, and reach and shift of the cells
# moved off a supply stack (um). Off with the Vt repair alone, since a marker's net sends every net back to the
# detailed router.
set eco_route_markers 0
set eco_marker_reach 1.0
set eco_marker_shift 1.0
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
