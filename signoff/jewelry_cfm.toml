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

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.15]

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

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

[[fault]]
name = "floorplan_utilization"
build = "mkdir -p build/fault && sed 's/core_utilization 0.52/core_utilization 0.60/' flow/settings.tcl > build/fault/settings.tcl"
command = "CHECK_SETTINGS=build/fault/settings.tcl make check-floorplan"
says = "FAIL settings utilization"
needs = ["build/jewelry_cfm/3_place.odb"]
