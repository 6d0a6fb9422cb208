#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

CORNERS = ("slow", "typical", "fast")

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
(out / "reports").mkdir(parents=True, exist_ok=True)
(out / "grade").mkdir(parents=True, exist_ok=True)

# LAYOUT
layout = db.Layout()
top = layout.create_cell("rdc_top")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(str(out / "rdc_top.gds"))

# ABSTRACTS, NETLISTS, LIBERTY AND PARASITICS
for cell in ("rdc_top", "rdc_lane"):
    (out / f"{cell}.lef").write_text(f"MACRO {cell}\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\nEND {cell}\n")
    (out / f"{cell}.v").write_text(f"module {cell} (clk);\n  input clk;\nendmodule\n")
    for corner in CORNERS:
        libraries = [f"{cell}_{corner}"] + ([f"{cell}_shift_{corner}"] if cell == "rdc_top" else [])
        for library in libraries:
            (out / f"{library}.lib").write_text(
                f"library ({library}) {{\n  cell ({cell}) {{\n    pin (clk) {{ direction : input ; clock : true ; }}\n  }}\n}}\n")
        (out / f"{cell}_{corner}.spef").write_text(f'*SPEF "ieee 1481-1999"\n*DESIGN "{cell}"\n*DIVIDER /\n')

# REPORTS AND GRADE
for name in ("trunk_lane", "trunk_top", "current_lane", "current_top"):
    (out / "reports" / f"{name}.rpt").write_text(f"{name}: stand-in report of the bad hand-off case\n")
for name in ("grade.sdc", "trunk_rule.tcl", "current_limits.csv", "stamp"):
    (out / "grade" / name).write_text(f"# stand-in {name} of the bad hand-off case\n")
