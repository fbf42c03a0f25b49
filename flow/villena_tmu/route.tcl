# Settings of the global route. They stand apart from setup.tcl, which every stage reads, so that a change here
# rebuilds the route alone.

# Overflow iterations; this takes over from route_congestion_iterations in setup.tcl. Five left 1,841 overflowed
# edges on the RTL of place-03 (run 009).
set route_congestion_iterations 15

# Repair steps on the global route's parasitics (design, setup, hold), none for now. Each buffer that the repair
# inserts sends the router back to reroute its nets by maze search over the whole grid, before the next net's
# parasitics are read. In run 010 repair_design had repaired no net after 12 minutes of its first pass over 168,364
# nets, and was stopped; the slews and hold are left to an ECO on the routed parasitics.
set route_repair {}
# a quarter of the failing endpoints, so that the repair ends in minutes at this size
set route_repair_limits {-repair_tns 25 -max_passes 10 -skip_last_gasp}
