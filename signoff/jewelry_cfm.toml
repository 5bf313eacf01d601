include = "signoff/jewelry_cfm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jewelry_cfm/1_synth.v"
odb = "build/jewelry_cfm/6_final.odb"
gds = "build/jewelry_cfm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jewelry_cfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jewelry_cfm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "cfm_correlator_lane"
text = ["power_total[22] ? '1"]
reason = "R0 sums at most 15 rounded powers of at most 64,993, so it stays below 974,896 and never reaches the 22-bit clamp (Jewelry-CFM specification, Accumulator bound)"
