source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the drop analysis. 0.01 is the sign-off value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Signal wires before routing: the platform's estimate takes 32 ohm/um, but a routed net of many pins on M2 and M3
# climbs a via of 17 ohm to each pin. Run 019's worst slew net (100 loads of one AND2x6 within 33 x 15 um) read
# 12.8 kohm of segments over 32.5 fF in sign-off's extraction, some 190 um of wire at the estimate's 0.173 fF/um
# and so about 68 ohm/um, and its slew was 0.467 ns routed against 0.245 ns estimated at the clock-tree stage.
# With 65 ohm/um that stage's estimate read 0.347 ns on that net, and 322 nets over the repair's 256 ps against 2.
if {[info exists signal_wire_rc]} {
  set_wire_rc -signal {*}$signal_wire_rc
}
