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
names = ["hdr_data[127:57]", "lkp_data[95:91]"]
reason = "header bits above the envelope carry the payload descriptor that the parser keeps, and lookup bits 95:91 are reserved"

[[coverage.exclude]]
module = "tmu_lookup"
text = ["tags_next[index] = (append_reserved & (append_segment == issue_segment))"]
reason = "No append reserves a slot in the issuing segment in the issue cycle. A lookup never issues in a new header's first reservation cycle, and the lookup waiting to issue pins a held header of its own segment, or any held header if it is a wildcard lookup, so that header cannot reserve in the same cycle."

[[coverage.exclude]]
module = "tmu_scoreboard"
text = ["stamp_era <= (era_pulse & (append_era != 2'd3))"]
reason = "A reservation never meets an era pulse. The pulse comes only in the cycle after a header takes its number, which is before that header's first reservation cycle, and the classifier takes no new header until the last one is stored, taken as held or dropped."
