# Detailed routing: the router's own search ends after this many iterations, and what is left stands as markers
# in the stage's report. It takes over from route_iterations in setup.tcl. In run 010 the markers still fell by
# 15% an iteration after nine (3,462 left), and the late iterations took 6 minutes each, so thirteen are run.
# Apart from setup.tcl, which every stage reads, so that a change here reroutes alone.
set route_end_iterations 12
