# Detailed routing: the router's own search ends after this many iterations, and what is left stands as markers
# in the stage's report. It takes over from route_iterations in setup.tcl. In run 009 the first iteration took
# 30 minutes on 14 threads and peaked near 48 GB, and the markers fell from 8,568 to 3,583 and 2,112 in the
# fourth to sixth iterations, which took 29, 10 and 5 minutes, so three more iterations are run.
# Apart from setup.tcl, which every stage reads, so that a change here reroutes alone.
set route_end_iterations 8
