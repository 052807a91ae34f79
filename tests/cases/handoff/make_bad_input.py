#!/usr/bin/env python3
# Writes a copy of the top's hand-off folder and layout timing with one fault of each kind that
# check_handoff.py judges.
import os
import re
import shutil
import sys
from pathlib import Path

source, timing, out = (Path(argument) for argument in sys.argv[1:4])
level = "match_engine"
views = out / level
layout = out / "timing"
shutil.rmtree(out, ignore_errors=True)
views.mkdir(parents=True)
layout.mkdir()

# Large views that stay good are linked
for name in (f"{level}.gds", f"{level}.spef", f"{level}_func.sdc", f"{level}_shift.sdc",
             f"{level}_typical.lib", f"{level}_fast.lib"):
    os.symlink((source / name).resolve(), views / name)
for corner in ("slow", "typical", "fast"):
    shutil.copy(timing / f"{level}_{corner}.txt", layout / f"{level}_{corner}.txt")

# LEF: record_ready turned into an output, segment_valid moved up to M8
lef = (source / f"{level}.lef").read_text()
lef = lef.replace("PIN record_ready\n    DIRECTION INPUT", "PIN record_ready\n    DIRECTION OUTPUT", 1)
lef = re.sub(r"(PIN segment_valid\n(?:.*\n)*?\s+LAYER )M\d+", r"\1M8", lef, count=1)
(views / f"{level}.lef").write_text(lef)

# Netlist: segment_data one bit short, and an instance of a withdrawn shape
netlist = (source / f"{level}.v").read_text()
netlist = netlist.replace("input [255:0] segment_data;", "input [254:0] segment_data;", 1)
netlist = netlist.replace("endmodule", " fakeram_256x64 withdrawn_bank ();\nendmodule", 1)
(views / f"{level}.v").write_text(netlist)

# Slow Liberty: the clock's latest insertion 40 ps short at every slew
liberty = (source / f"{level}_slow.lib").read_text()
start = liberty.index("timing_type : max_clock_tree_path;")
end = liberty.index("}", liberty.index("cell_rise", start))
table = liberty[start:end]
shifted = re.sub(r'values\("([^"]*)"\)',
                 lambda match: 'values("%s")' % ",".join("%.2f" % (float(value) - 40) for value in match.group(1).split(",")),
                 table, count=1)
(views / f"{level}_slow.lib").write_text(liberty[:start] + shifted + liberty[end:])

# Pin order: the first two pins of the west edge swap their places in the order
rows = (source / f"{level}_pins.txt").read_text().splitlines(keepends=True)
first = next(index for index, row in enumerate(rows) if row.split()[2:3] == ["W"])
for index, position in ((first, 2), (first + 1, 1)):
    rows[index] = re.sub(r"\d+\n$", "%d\n" % position, rows[index])
(views / f"{level}_pins.txt").write_text("".join(rows))

# Layout timing at the fast corner: record_valid leaves 25 ps later than its view says
report = (layout / f"{level}_fast.txt").read_text()
report = re.sub(r"^OUTPUT record_valid max ([-0-9.]+)",
                lambda match: "OUTPUT record_valid max %.2f" % (float(match.group(1)) + 25), report, count=1, flags=re.M)
(layout / f"{level}_fast.txt").write_text(report)
print(out)
