#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RECORD = "stage_inputs.json"


def design_files(path):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)["files"]


# STAGES
# Each stage lists the files that it reads beyond the stage before it. A
# stage also depends on every stage before it.
def plane_stages():
    return [
        ("synth", ["1_*", "clock_period.txt"], design_files("designs/rawenc_plane.json") + [
            "designs/rawenc_plane.json", "flow/sdc/rawenc_plane.sdc", "flow/plane/config.mk"]),
        ("floorplan", ["2_*"], [
            "flow/plane/floorplan_size.tcl", "flow/plane/macro_place.tcl", "flow/plane/tapcell.tcl",
            "flow/plane/pdn.tcl", "flow/plane/pdn_halo.tcl", "flow/plane/make_tracks.tcl",
            "flow/plane/pin_place.tcl",
            "flow/scripts/scan_swap.tcl"]),
        ("place", ["3_*"], [
            "flow/plane/place_scan.tcl", "flow/plane/place_repair.tcl", "flow/plane/global_connect.tcl",
            "flow/plane/fastroute.tcl", "flow/scripts/scan_stitch.tcl"]),
        ("cts", ["4_*"], ["flow/plane/cts.tcl", "flow/plane/post_cts.tcl"]),
        ("route", ["5_*", "route.guide", "updated_clks.sdc"], [
            "flow/plane/diodes.tcl", "flow/scripts/block_diodes.tcl"]),
        ("finish", ["6_*"], []),
    ]


def top_stages():
    plane_views = ["build/plane/views/" + RECORD]
    return [
        ("synth", ["1_*", "clock_period.txt", "mem.json"], design_files("design.json") + plane_views + [
            "design.json", "flow/sdc/rawenc_top.sdc", "flow/top/config.mk",
            "flow/top/synth_blackbox.tcl"]),
        ("floorplan", ["2_floorplan.*", "2_pdn.*", "power_taps.toml"], [
            "flow/top/floorplan.tcl", "flow/top/pdn.tcl", "flow/top/cut_rails.tcl",
            "flow/scripts/scan_swap.tcl"]),
        ("place", ["3_*"], ["flow/top/place.tcl", "flow/scripts/scan_stitch.tcl"]),
        ("cts", ["4_cts.*"], ["flow/top/cts.tcl", "flow/top/trunk_wires.tcl", "flow/top/read_design.tcl"]),
        ("route", ["5_1_*", "5_2_*", "route.guide"], [
            "flow/top/global_route.tcl", "flow/top/detail_route.tcl", "flow/scripts/block_diodes.tcl"]),
        ("eco", ["6_final_pre_eco*", "5_4_*"], [
            "flow/top/finish.tcl", "flow/top/mend_tapers.tcl", "flow/top/eco.tcl", "flow/top/eco_procs.tcl",
            "flow/top/eco_check.tcl", "flow/scripts/eco_cut.tcl", "flow/scripts/gate_diodes.tcl"]),
        ("finish", ["6_final.*", "6_1_*"], ["flow/top/narrow_pin_ends.tcl"]),
    ]


# The ECO and the views follow the routed partition through its own record.
def plane_eco_stages():
    return [
        ("eco", ["6_*"], [
            "build/plane/results/ihp-sg13g2/rawenc_plane/full/" + RECORD,
            "flow/plane/eco.tcl", "flow/plane/eco.sh", "flow/scripts/eco_cut.tcl", "flow/scripts/block_diodes.tcl",
            "flow/scripts/gate_diodes.tcl"]),
    ]


def plane_views_stages():
    return [
        ("views", ["rawenc_plane*"], [
            "build/plane/results/ihp-sg13g2/rawenc_plane/eco/" + RECORD,
            "flow/scripts/views.tcl", "flow/scripts/plane_views.sh", "flow/scripts/plane_abstract.tcl",
            "flow/sdc/rawenc_plane.sdc"]),
    ]


LEVELS = {
    "plane": ("build/plane/results/ihp-sg13g2/rawenc_plane", plane_stages),
    "plane-eco": ("build/plane/results/ihp-sg13g2/rawenc_plane", plane_eco_stages),
    "plane-views": ("build/plane", plane_views_stages),
    "top": ("build/top/results/ihp-sg13g2/rawenc_top", top_stages),
}


def digest(previous, inputs):
    hasher = hashlib.sha256(previous.encode())
    for name in sorted(inputs):
        hasher.update(name.encode() + b"\0")
        path = os.path.join(ROOT, name)
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        else:
            hasher.update(b"missing\0")
    return hasher.hexdigest()


def stage_results(results, patterns):
    files = set()
    for pattern in patterns:
        files.update(path for path in glob.glob(os.path.join(results, pattern)) if os.path.isfile(path))
    return sorted(files)


def digests(stages):
    values = []
    previous = ""
    for name, _, inputs in stages:
        previous = digest(previous, inputs)
        values.append((name, previous))
    return values


def newest_input(stages):
    newest = 0.0
    for _, _, inputs in stages:
        for name in inputs:
            path = os.path.join(ROOT, name)
            if os.path.isfile(path):
                newest = max(newest, os.path.getmtime(path))
    return newest


# make judges a result by its date, and a fresh checkout dates every input
# now. Results of unchanged stages are therefore dated after their inputs, in
# stage order, and results from the first changed stage on are removed.
def sync(results, stages):
    record_path = os.path.join(results, RECORD)
    recorded = {}
    if os.path.isfile(record_path):
        with open(record_path) as handle:
            recorded = json.load(handle)
    stamp = newest_input(stages) + 1.0
    # ORFS takes some of its logs as targets (6_report.log), so a kept
    # stage's logs get the same date as its results.
    logs = results.replace(os.sep + "results" + os.sep, os.sep + "logs" + os.sep)
    stale = False
    for (name, patterns, _), (_, value) in zip(stages, digests(stages)):
        files = stage_results(results, patterns)
        if not stale and files and recorded.get(name) == value:
            for path in files + stage_results(logs, patterns):
                os.utime(path, (stamp, stamp))
            stamp += 1.0
            print(f"stages: {name} unchanged, {len(files)} results kept")
            continue
        if not stale:
            reason = "no results" if not files else "inputs changed"
            print(f"stages: {name} to be redone ({reason}), with every stage after it")
        stale = True
        for path in files:
            os.remove(path)
        recorded.pop(name, None)
    if os.path.isdir(results):
        with open(record_path, "w") as handle:
            json.dump(recorded, handle, indent=1)


def record(results, stages):
    values = {}
    for (name, patterns, _), (_, value) in zip(stages, digests(stages)):
        if not stage_results(results, patterns):
            break
        values[name] = value
    with open(os.path.join(results, RECORD), "w") as handle:
        json.dump(values, handle, indent=1)
    print(f"stages: recorded {', '.join(values) or 'nothing'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["sync", "record"])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("variant")
    arguments = parser.parse_args()
    base, stage_table = LEVELS[arguments.level]
    results = os.path.join(ROOT, base, arguments.variant)
    stages = stage_table()
    if arguments.action == "sync":
        sync(results, stages)
    else:
        os.makedirs(results, exist_ok=True)
        record(results, stages)
    return 0


if __name__ == "__main__":
    sys.exit(main())
