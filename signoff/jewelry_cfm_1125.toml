include = "signoff/jewelry_cfm_1125.limits.toml"
design = "design_1125.json"
patience = 4

[vars]
build = "build/jewelry_cfm"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jewelry_cfm_func.sdc"]
# the 1.125 GHz grade of the one layout
vars = { func_period = "888" }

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
reason = "R0 is at most 974,895 with the filter on (15 powers of at most 64,993) and 260,096 in bypass (16 of at most 16,256), below the 22-bit clamp (Jewelry-CFM specification, Accumulator bound)"

[[allow]]
what = "unread_input"
names = ["in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[60]", "in_data[61]"]
reason = "no beat kind defines these bits: a sample beat ignores bits 61:48, and a configuration write uses only bits 59:56 and 31:0 (Jewelry-CFM interface, Input beats)"

[[allow]]
what = "constant_output"
names = ["out_data[143]"]
reason = "the beat kind in out_data[143:142] is 0 for a result and 1 for a status, so bit 143 is always 0 (Jewelry-CFM interface, Output beats)"

[[fault]]
name = "floorplan_utilization"
build = "sed -i 's/^set core_utilization 0.52$/set core_utilization 0.60/' flow/settings.tcl"
command = "make check-floorplan-db"
says = "FAIL settings utilization"
needs = ["build/jewelry_cfm/3_place.odb"]

[[fault]]
name = "slvt_share"
build = "scripts/plant_fault.sh vt build/jewelry_cfm/6_final.odb build/jewelry_cfm/6_final.odb"
command = "make check-vt"
says = "FAIL vt/slvt"
needs = ["build/jewelry_cfm/6_final.odb"]

[[fault]]
name = "outline"
build = "scripts/plant_fault.sh outline build/jewelry_cfm/6_final.odb build/jewelry_cfm/6_final.odb"
command = "make check-outline"
says = "FAIL outline/die"
needs = ["build/jewelry_cfm/6_final.odb"]
