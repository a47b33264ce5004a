# Jabiru-AFD lane partition
include = "signoff/afd_lane.limits.toml"
design = "designs/afd_lane.json"

[files]
synth = "build/afd_lane/1_synth.v"
odb = "build/afd_lane/6_final.odb"
gds = "build/afd_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_lane.shift.sdc"]

# Port budgets toward the top's station registers, first round
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement; scan_out is tied low in the RTL"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
