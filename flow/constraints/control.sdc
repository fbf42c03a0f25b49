set_input_delay {*}$core_outside -max $budget(control) [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# The resets are asynchronous, so they arrive at the clock's source edge and their bound in the crossings carries
# them. Referred to the registers' mean clock arrival with the control budget, the core reset had 75 ps left for
# its wire from the south edge to the ring-side synchronizer (run 010: recovery -0.088 ns).
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# chain 15 holds the ring_clk registers, the rest core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $budget(control) $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$ring_outside -max $budget(control) [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max $budget(scan_out) $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$ring_outside -max $budget(scan_out) [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
