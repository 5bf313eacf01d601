include = "signoff/jewelry_cfm.limits.toml"
design = "eco/filter_bypass/design.json"
patience = 4

[vars]
build = "build/filter_bypass"

[files]
# the patched RTL's synthesis, the reference of the equivalence check
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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
reason = "in either filter mode R0 sums at most 16 rounded powers of at most 64,993, so it stays at most 1,039,888 and never reaches the 22-bit clamp (Jewelry-CFM specification, Accumulator bound)"

[[allow]]
what = "unread_input"
names = ["in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[60]", "in_data[61]"]
reason = "no beat kind defines these bits: a sample beat ignores bits 61:48, and a configuration write uses only bits 59:56 and 31:0 (Jewelry-CFM interface, Input beats)"

[[allow]]
what = "constant_output"
names = ["out_data[143]"]
reason = "the beat kind in out_data[143:142] is 0 for a result and 1 for a status, so bit 143 is always 0 (Jewelry-CFM interface, Output beats)"

[[fault]]
name = "slvt_share"
build = "scripts/plant_fault.sh vt build/filter_bypass/6_final.odb build/filter_bypass/6_final.odb"
command = "make check-vt CHECK_FROM=build/filter_bypass"
says = "FAIL vt/slvt"
needs = ["build/filter_bypass/6_final.odb"]

[[fault]]
name = "outline"
build = "scripts/plant_fault.sh outline build/filter_bypass/6_final.odb build/filter_bypass/6_final.odb"
command = "make check-outline CHECK_FROM=build/filter_bypass"
says = "FAIL outline/die"
needs = ["build/filter_bypass/6_final.odb"]

[frozen]
start = "build/jewelry_cfm/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["filter_bypass$_DFF_P_", "status_word[111]$_DFF_P_", "u_input.edge1_bypass_q$_DFF_P_", "u_input.edge2_bypass_q$_DFF_P_", "u_input.filter_mode_q$_SDFFE_PN0P_"]
reason = "the five flip-flops of register 5, status bit 111 and the mode's pair control are new sinks of the 1.0 clock tree, whose buffers, places and other sinks are kept; fill is taken out under the new cells and put back in the remaining gaps, and the check counts no fill"

# Targets of the ECO, set from the netlist edit before routing: 108 cells and
# 255 nets. Up to half as many cells again are allowed for the repair's
# fan-out and hold buffers, and each net of the edit may displace up to
# three neighbouring nets in detailed routing.
[[goal]]
figure = "cells_added"
max = 162

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1020
