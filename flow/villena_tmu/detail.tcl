# Detailed routing: the router's own search ends after this many iterations, and what is left stands as markers
# in the stage's report. It takes over from route_iterations in setup.tcl. In run 011 the markers still fell by a
# sixth an iteration after thirteen (131 left), at 3 to 6 minutes an iteration, so up to 24 are run
# (the last is numbered 23).
# The router stops earlier once no marker is left.
# Apart from setup.tcl, which every stage reads, so that a change here reroutes alone.
set route_end_iterations 23
