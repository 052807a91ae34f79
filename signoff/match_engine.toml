include = ["signoff/match_engine.limits.toml", "signoff/match_engine.sources.toml"]
design = "design.json"
# The merged GDS holds six partitions, so the decks and the top's timing take several times the
# tools' usual time.
patience = 3

# The partition's views; an early run may point at those of its latest placed database.
[vars]
partition_views = "build/match_partition/views"

[files]
synth = "build/match_engine/synth.v"
def = "build/match_engine/6_eco.def"
gds = "build/match_engine/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/match_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/match_engine/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/fakeram7_128x64.sv"]

[[macro]]
name = "match_partition"
lef = "$partition_views/match_partition.lef"
gds = "build/match_partition/6_final.gds"
report = "build/signoff-runs/match_partition/report.json"
lib = { slow = "$partition_views/match_partition_slow.lib", typical = "$partition_views/match_partition_typical.lib", fast = "$partition_views/match_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
