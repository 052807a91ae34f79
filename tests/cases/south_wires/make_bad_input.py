#!/usr/bin/env python3
import sys
from pathlib import Path

out = Path(sys.argv[1])
(out / "views").mkdir(parents=True, exist_ok=True)

# ABSTRACT
# Four pins and a bus on the south edge, and one on the west edge that must be left out.
pins = [
    ("clk", "INPUT", "M7", (10.0, 0.0, 10.032, 0.07)),
    ("s_axi_araddr[0]", "INPUT", "M5", (12.0, 0.0, 12.024, 0.084)),
    ("s_axi_araddr[1]", "INPUT", "M5", (13.0, 0.0, 13.024, 0.084)),
    ("s_axi_awvalid", "INPUT", "M5", (14.0, 0.0, 14.024, 0.084)),
    ("s_axi_rvalid", "OUTPUT", "M5", (15.0, 0.0, 15.024, 0.084)),
    ("segment_valid", "INPUT", "M4", (0.0, 20.0, 0.084, 20.024)),
]
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO match_engine",
       "  CLASS BLOCK ;", "  SIZE 40 BY 40 ;"]
for name, direction, layer, box in pins:
    lef += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
            f"      LAYER {layer} ;", "        RECT  %g %g %g %g ;" % box, "    END", f"  END {name}"]
lef += ["END match_engine", "END LIBRARY"]
(out / "match_engine.lef").write_text("\n".join(lef) + "\n")


# VIEWS
def input_pin(name, limit=True):
    lines = [f'    pin("{name}") {{', "      direction : input;", "      capacitance : 0.6;"]
    if limit:
        lines.append("      max_transition : 319.87;")
    return lines + ["    }"]


def output_pin(name, load_limit="92.16000"):
    return [f'    pin("{name}") {{', "      direction : output;", "      capacitance : 0.12;",
            "      max_transition : 320.00000;", f"      max_capacitance : {load_limit};",
            "      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;",
            "        rise_transition(load_template) {", ' values("7.4,39.2,286.0,569.6");', "        }",
            "        fall_transition(load_template) {", ' values("7.6,30.5,208.9,415.1");', "        }",
            "      }", "    }"]


for corner in ("slow", "typical", "fast"):
    lines = [f"library (match_engine_{corner}) {{", "  delay_model : table_lookup;",
             "  capacitive_load_unit (1,fF);", '  time_unit : "1ps";', '  voltage_unit : "1V";',
             '  pulling_resistance_unit : "1kohm";', "  lu_table_template(load_template) {",
             "    variable_1 : total_output_net_capacitance;", '    index_1("0.1169,5.76,46.08,92.16");',
             "  }", '  type ("s_axi_araddr") {', "    base_type : array;", "    data_type : bit;",
             "    bit_width : 2;", "    bit_from : 1;", "    bit_to : 0;", "    downto : true;", "  }",
             '  cell ("match_engine") {']
    lines += input_pin("clk")
    lines += ['    bus("s_axi_araddr") {', "      bus_type : s_axi_araddr;", "      direction : input;"]
    lines += input_pin("s_axi_araddr[1]") + input_pin("s_axi_araddr[0]") + ["    }"]
    # The slow view loses one input's limit, and the fast view's output limit cannot be read.
    lines += input_pin("s_axi_awvalid", limit=corner != "slow")
    lines += output_pin("s_axi_rvalid", "92.16O00" if corner == "fast" else "92.16000")
    lines += input_pin("segment_valid")
    lines += ["  }", "}"]
    (out / "views" / f"match_engine_{corner}.lib").write_text("\n".join(lines) + "\n")
