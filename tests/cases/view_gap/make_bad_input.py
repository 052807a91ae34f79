#!/usr/bin/env python3
"""Writes a bad input for scripts/view_gap.py: readings at SS, TT and FF in which, at TT, one
pin has a hold path in the view reading only, and, at FF, the flat reading holds a line cut short.
The comparison must fail on both and name them."""
import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
pins = [
    ("u_partition_0/item_out_data[0]", "output", "12.50", "80.10", "u_partition_0/a/CLK", "u_partition_1/b/D"),
    ("u_partition_1/item_in_data[0]", "input", "12.50", "80.10", "u_partition_0/a/CLK", "u_partition_1/b/D"),
    ("u_partition_1/table_response_valid", "output", "40.00", "20.00", "u_partition_1/c/CLK", "d/D"),
]
for corner in ("SS", "TT", "FF"):
    for reading in ("view", "flat"):
        with open(f"{folder}/{reading}_{corner}.txt", "w") as out:
            for pin, direction, setup, hold, start, end in pins:
                if corner == "TT" and reading == "flat" and pin.endswith("table_response_valid"):
                    hold, start, end = "none", "-", "-"
                if corner == "FF" and reading == "flat" and pin.endswith("item_in_data[0]"):
                    out.write(f"{pin} {direction} {setup}\n")
                    continue
                out.write(f"{pin} {direction} {setup} {hold} {start} {end}\n")
