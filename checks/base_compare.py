#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
MODES = ["func", "shift"]
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")


class Missing(Exception):
    pass


# READERS

def figures(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"no sign-off report {path}")
    report = json.load(open(path))
    return report["verdict"], report["figures"]


def figure(values, key):
    if key not in values:
        raise Missing(f"figure {key} missing")
    return values[key]


# Clock buffers: repeaters that drive a net of USE CLOCK in the final DEF.
def clock_buffers(def_path):
    text = open(def_path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise Missing(f"{def_path}: no COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    drivers = set()
    for statement in nets.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            if pin in ("X", "Y") and REPEATER.match(masters.get(instance, "")):
                drivers.add(instance)
    return len(drivers)


def spares(report_path):
    if not os.path.isfile(report_path):
        raise Missing(f"no spare report {report_path}")
    text = open(report_path).read()
    groups = re.search(r"PASS spares: (\d+) groups", text)
    cells = re.search(r"(\d+) spare cells", text)
    if not groups or not cells:
        raise Missing(f"{report_path}: no spare summary")
    return int(groups.group(1)), int(cells.group(1))


def current_share(report_path):
    if not os.path.isfile(report_path):
        raise Missing(f"no current density report {report_path}")
    ratios = [float(line.split()[6]) for line in open(report_path)
              if re.match(r"^(VDD|VSS)\s+\S+\s+\d+\s", line)]
    if not ratios:
        raise Missing(f"{report_path}: no current density rows")
    return max(ratios)


# TABLE

def level_rows(name, before, base, base_slow, spare_report, current_before, current_base, current_base_slow,
               def_before, def_base):
    _, old = figures(before)
    _, new = figures(base)
    _, slow = figures(base_slow)
    rows = []
    for mode in MODES:
        for corner, label in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{label}_ns"
                rows.append((f"{kind} slack, {mode}, {corner} (ns)", f"{figure(old, key):.3f}",
                             f"{figure(new, key):.3f}", f"{figure(slow, key):.3f}"))
    groups, cells = spares(spare_report)
    rows += [
        ("utilization (%)", f"{figure(old, 'utilisation_pct'):.1f}", f"{figure(new, 'utilisation_pct'):.1f}", "same"),
        ("cells, synthesized", f"{figure(old, 'synth_cells')}", f"{figure(new, 'synth_cells')}", "same"),
        ("cells placed, spares aside", f"{figure(old, 'placed_cells')}", f"{figure(new, 'placed_cells') - cells}", "same"),
        ("spare groups, cells", "none", f"{groups}, {cells}", "same"),
        ("clock buffers", f"{clock_buffers(def_before)}", f"{clock_buffers(def_base)}", "same"),
        ("power, workload, typical (mW)", f"{figure(old, 'power_mw'):.1f}", f"{figure(new, 'power_mw'):.1f}",
         f"{figure(slow, 'power_mw'):.1f}"),
        ("static drop, worst rail (%)", f"{figure(old, 'ir_drop_pct'):.3f}", f"{figure(new, 'ir_drop_pct'):.3f}",
         f"{figure(slow, 'ir_drop_pct'):.3f}"),
        ("current density, worst share", f"{current_share(current_before):.3f}", f"{current_share(current_base):.3f}",
         f"{current_share(current_base_slow):.3f}"),
    ]
    return [f"{name}"] + [f"  {label:<34} {a:>10} {b:>10} {c:>10}" for label, a, b, c in rows]


def main():
    parser = argparse.ArgumentParser(description="The production base against release 1.2.1, level by level.")
    parser.add_argument("--before", required=True, help="folder of release 1.2.1's sign-off runs")
    parser.add_argument("--before-checks", required=True, help="release 1.2.1's own check reports")
    parser.add_argument("--before-layouts", required=True, help="release 1.2.1's level folders")
    parser.add_argument("--runs", default="build/signoff")
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--layouts", default="build/base")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Production base against release 1.2.1 (sign-off figures; the base at 6.66 ns and at 7.35 ns)", "",
             f"  {'':<34} {'1.2.1':>10} {'6.66 ns':>10} {'7.35 ns':>10}"]
    try:
        for level, grade, mission in (("rdc_lane", "rdc_lane_150mhz", "rdc_lane"), ("rdc_top", "rdc_top_150mhz", "rdc_top")):
            lines += level_rows(
                level, os.path.join(args.before, grade), os.path.join(args.runs, f"{grade}-base"),
                os.path.join(args.runs, f"{mission}-base"),
                os.path.join(args.checks, "base", f"spares_{level.split('_')[1]}_final.rpt"),
                os.path.join(args.before_checks, f"current_{level.split('_')[1]}.rpt"),
                os.path.join(args.checks, "base_150mhz", f"current_{level.split('_')[1]}.rpt"),
                os.path.join(args.checks, "base_136mhz", f"current_{level.split('_')[1]}.rpt"),
                os.path.join(args.before_layouts, level, "final.def"),
                os.path.join(args.layouts, level, "final.def"))
            lines.append("")
    except (Missing, OSError, KeyError, ValueError) as error:
        print(f"FAIL base_compare: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
