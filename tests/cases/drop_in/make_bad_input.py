#!/usr/bin/env python3
import re
import sys
from pathlib import Path

kind, handoff, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)

if kind == "cells":
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(handoff / "match_engine.gds"))
    layout.cell("VIA_VIA67").name = "BUFx2_ASAP7_75t_R"

    # One cut of a via written twice
    via = layout.cell("VIA_via6_7_544_288_4_7_78_78")
    cuts = via.shapes(layout.find_layer(65, 0))
    cuts.insert(next(iter(cuts.each())))
    layout.write(str(out / "match_engine.gds"))

elif kind == "pin":
    # control_phase moves 0.48 um west, onto the place of control_rst_n
    lef = (handoff / "match_engine.lef").read_text()
    lef, count = re.subn(r"(PIN control_phase\n(?:.*\n)*?\s+RECT\s+)325\.968 0 325\.992",
                         r"\g<1>325.488 0 325.512", lef, count=1)
    if count != 1:
        raise SystemExit("control_phase shape not found")
    (out / "match_engine.lef").write_text(lef)

elif kind == "outline":
    # The LEF outline one row taller than the GDS's
    lef = (handoff / "match_engine.lef").read_text()
    lef, count = re.subn(r"SIZE 642\.06 BY 321\.03 ;", "SIZE 642.06 BY 321.3 ;", lef, count=1)
    if count != 1:
        raise SystemExit("SIZE not found")
    (out / "match_engine.lef").write_text(lef)

else:
    raise SystemExit("kind must be cells, pin or outline")
print(out)
