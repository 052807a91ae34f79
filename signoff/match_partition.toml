include = "signoff/match_partition.limits.toml"
design = "designs/match_partition.json"

[files]
synth = "build/match_partition/synth.v"
def = "build/match_partition/6_eco.def"
gds = "build/match_partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/match_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/match_partition/shift.sdc"]

# PORT BUDGETS
# Every port is registered at its pin, so its inside is fixed and the outside takes the rest of the
# 625 ps period: 335.4 ps for inputs and 355.4 ps for outputs (constraints/grade.tcl). The
# minimums come from the top's tree, as the specification derives them in section I/O budgets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.3354]
output_ns = [-0.020, 0.3554]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 2.0]
output_ns = [-0.020, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
# Power and the IR drop are taken over the workload's steady window, which leaves out the table load
# and the drain at its ends.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
