include = "signoff/villena_tmu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/villena_tmu/1_synth.v"
odb = "build/villena_tmu/6_final.odb"
gds = "build/villena_tmu/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["hdr_data[57]", "hdr_data[58]", "hdr_data[59]", "hdr_data[6*]", "hdr_data[7*]", "hdr_data[8*]", "hdr_data[9*]",
  "hdr_data[10*]", "hdr_data[11*]", "hdr_data[12*]",
  "lkp_data[91]", "lkp_data[92]", "lkp_data[93]", "lkp_data[94]", "lkp_data[95]"]
reason = "header bits 127 to 57 carry the payload descriptor that the parser keeps, and lookup bits 95 to 91 are reserved"

[[coverage.exclude]]
module = "tmu_scoreboard"
text = ["stamp_era <= (era_pulse & (append_era != 2'd3))"]
reason = "A reservation never meets an era pulse. The pulse comes only in the cycle after a header takes its number, which is before that header's first reservation cycle, and the classifier takes no new header until the last one is stored, taken as held or dropped."

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle_reg", "u_regs.acknowledge_toggle_reg"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.u_stage0", "u_core_reset.u_stage1", "u_core_reset_in_ring.u_stage0", "u_core_reset_in_ring.u_stage1"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.u_stage0", "u_ring_reset.u_stage1", "u_ring_reset_in_core.u_stage0", "u_ring_reset_in_core.u_stage1"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_data*", "u_ring.request_address*", "u_ring.request_write_reg"]
reason = "held in the ring node from the request toggle until the acknowledge, and taken by the core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_data*"]
reason = "held in the core from the acknowledge toggle, and taken by the ring node only after the synchronized acknowledge toggle"

# the pin order handed to the three neighbours
[[rebuilt]]
committed = "handoff/villena_tmu_pins.csv"
built = "build/villena_tmu/handoff/villena_tmu_pins.csv"
