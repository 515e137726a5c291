#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# UNITS
# Rows in data order, each with a pattern for instance paths below the level's
# own module. A module's own cells go to the row whose pattern matches the
# longest part of its path, so a child's row keeps its cells out of the
# parent's row.
UNITS = {
    "rawenc_plane": [
        ("level 1 column pipeline", r"u_level1_"),
        ("level 2 column pipeline", r"u_level2_"),
        ("level 3 column pipeline", r"u_level3_"),
        ("coefficient scheduler", r"u_scheduler"),
        ("coder lanes", r"u_coder\.u_lane\d"),
        ("context file", r"u_coder\.u_lane\d\.g_band\[\d+\]\.u_context"),
        ("packers", r"u_coder\.u_lane\d\.u_packer"),
        ("plane (output word) queue", r"u_coder\.u_queue"),
        ("MBIST engine", r"u_mbist"),
        ("the rest", r""),
    ],
    "rawenc_top": [
        ("Bayer splitter", r"u_splitter"),
        ("configuration logic", r"u_cfg"),
        ("stream receivers", r"u_pbuf\.g_rx\["),
        ("packet writers", r"u_pbuf\.u_writer\d"),
        ("CRC-32 networks", r"u_pbuf\.u_writer\d\.u_(crc|length_term)"),
        ("status packet builder", r"u_status"),
        ("clock crossings", r"u_pbuf\.(g_count_sync|g_read_sync|g_bist_fail_sync|u_sync_)"),
        ("link reader and arbiter", r"u_pbuf\.u_reader"),
        ("output stage", r"u_pbuf\.u_output"),
        ("MBIST sequencer and engines", r"u_mbist|u_pbuf\.(u_bist_ctrl|u_march_)"),
        ("the rest", r""),
    ],
}

HEADINGS = {"rawenc_plane": "partition unit", "rawenc_top": "top unit"}

FLOP = re.compile(r"sg13g2_s?df")


def stat(netlist, top, liberty):
    with tempfile.TemporaryDirectory() as work:
        report = os.path.join(work, "stat.json")
        script = f"read_liberty -lib {liberty}; read_verilog {netlist}; hierarchy -top {top}; tee -q -o {report} stat -json"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"FAIL yosys stopped on {netlist}:\n{run.stderr}")
        with open(report) as handle:
            return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", choices=sorted(UNITS))
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    args = parser.parse_args()

    report = stat(args.netlist, args.top, args.liberty)
    modules = report["modules"]
    names = {name.lstrip("\\") for name in modules}
    rows = {unit: [0, 0] for unit, _ in UNITS[args.top]}
    others = {}

    # CELLS BY UNIT
    for name, figures in modules.items():
        name = name.lstrip("\\")
        if name == args.top:
            path = ""
        elif "$" in name and name.split("$", 1)[1].startswith(args.top + "."):
            path = name.split("$", 1)[1][len(args.top) + 1:]
        else:
            sys.exit(f"FAIL module {name} names no instance path below {args.top}")
        matches = [(found.end(), unit) for unit, pattern in UNITS[args.top]
                   for found in [re.match(pattern, path)] if found]
        unit = max(matches, key=lambda match: match[0])[1]
        for cell, count in figures["num_cells_by_type"].items():
            if cell in names:
                continue
            if not cell.startswith("sg13g2_"):
                others[cell] = others.get(cell, 0) + count
                continue
            rows[unit][0] += count
            if FLOP.match(cell):
                rows[unit][1] += count

    # TABLE
    # Rows add each module once, which is right only while every module has a
    # single instance, as hierarchical synthesis names them.
    cells = sum(row[0] for row in rows.values())
    flops = sum(row[1] for row in rows.values())
    if cells + sum(others.values()) != report["design"]["num_cells"]:
        sys.exit(f"FAIL rows hold {cells + sum(others.values())} cells, the design {report['design']['num_cells']}")
    width = max(len(unit) for unit in rows) + 2
    rule = f"{'=' * width}  ======  ======"
    print(rule)
    print(f"{HEADINGS[args.top]:<{width}}  {'cells':>6}  {'flops':>6}")
    print(rule)
    for unit, (count, flop_count) in rows.items():
        print(f"{unit:<{width}}  {count:>6,}  {flop_count:>6,}")
    print(f"{'total':<{width}}  {cells:>6,}  {flops:>6,}")
    print(rule)
    print()
    for cell, count in sorted(others.items()):
        print(f"not counted: {count} x {cell}")


if __name__ == "__main__":
    main()
