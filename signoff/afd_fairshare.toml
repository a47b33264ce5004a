# Jabiru-AFD fair-share partition
include = "signoff/afd_fairshare.limits.toml"
design = "designs/afd_fairshare.json"

[files]
synth = "build/afd_fairshare/1_synth.v"
odb = "build/afd_fairshare/6_final.odb"
gds = "build/afd_fairshare/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afd_fairshare.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_fairshare.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement; scan_out is tied low in the RTL"
