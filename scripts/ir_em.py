#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")
BUCKET_UM = 2.0
TOLERANCE_UM = 0.002
REACH_UM = 0.5
VIA_REACH_UM = 2.5

# Supply shapes in the layout, in um. Vias are written with their cut count
# and the box that all their layers cover.
DUMP_TCL = r"""
read_db $::env(IR_EM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IR_EM_SHAPES) w]
proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}
foreach name $::env(IR_EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "$name wire [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      puts $out "$name via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} {
          puts $out "$name wire [$layer getName] [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]"
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      puts $out "$name pin [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
    }
  }
}
close $out
puts "SHAPES WRITTEN"
"""


class Failure(Exception):
    pass


def read_tech_lef(path):
    """Layer type, minimum width and DC current density (mA per um or per cut)."""
    if not os.path.isfile(path):
        raise Failure(f"technology LEF {path} not found")
    layers = {}
    name = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#")[0].strip()
            match = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if match and name is None:
                name = match.group(1)
                layers[name] = {}
                continue
            if name is None:
                continue
            if re.match(rf"^END\s+{re.escape(name)}\b", line):
                name = None
                continue
            match = re.match(r"^TYPE\s+(\S+)\s*;", line)
            if match:
                layers[name]["type"] = match.group(1)
            match = re.match(r"^WIDTH\s+([\d.]+)\s*;", line)
            if match:
                layers[name]["width"] = float(match.group(1))
            if line.startswith("DCCURRENTDENSITY"):
                match = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;$", line)
                if not match:
                    raise Failure(f"cannot read '{line}' in {path}: only a single AVERAGE value is understood")
                layers[name]["density"] = float(match.group(1))
    return layers


class Shapes:
    """Boxes of one net on one layer, bucketed on a grid for point queries."""

    def __init__(self):
        self.boxes = []
        self.buckets = defaultdict(list)

    def add(self, box):
        index = len(self.boxes)
        self.boxes.append(box)
        x1, y1, x2, y2 = box[:4]
        for i in range(int(x1 // BUCKET_UM), int(x2 // BUCKET_UM) + 1):
            for j in range(int(y1 // BUCKET_UM), int(y2 // BUCKET_UM) + 1):
                self.buckets[(i, j)].append(index)

    def near(self, x, y, reach):
        """Boxes within reach of a point, with their distance."""
        span = int(math.ceil(reach / BUCKET_UM))
        seen = set()
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for index in self.buckets.get((i, j), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    box = self.boxes[index]
                    distance = math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                    if distance <= reach:
                        yield box, distance


def dump_shapes(level, odb, work):
    shapes_file = os.path.join(work, f"{level}.shapes")
    script = os.path.join(work, "shapes.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL)
    environment = dict(os.environ, IR_EM_ODB=odb, IR_EM_SHAPES=shapes_file, IR_EM_NETS=" ".join(RAILS))
    log = os.path.join(work, f"{level}.shapes.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"openroad could not dump the supply shapes of {odb}: {error}")
    with open(log) as handle:
        finished = "SHAPES WRITTEN" in handle.read()
    if status != 0 or not finished:
        raise Failure(f"openroad could not dump the supply shapes of {odb}, see {log}")
    wires = {rail: defaultdict(Shapes) for rail in RAILS}
    vias = {rail: defaultdict(Shapes) for rail in RAILS}
    with open(shapes_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[1] in ("wire", "pin"):
                    wires[words[0]][words[2]].add(tuple(float(value) for value in words[3:7]) + (words[1],))
                elif words[1] == "via":
                    bottom, top, cut, cuts = words[2], words[3], words[4], int(words[5])
                    box = tuple(float(value) for value in words[6:10])
                    vias[words[0]][(bottom, top)].add(box + (cut, cuts))
                else:
                    raise ValueError(words[1])
            except (IndexError, ValueError, KeyError):
                raise Failure(f"{shapes_file}:{number}: cannot parse '{line.strip()}'")
    return wires, vias


def width_of(shapes, x0, y0, x1, y1):
    """Width across the segment's direction of the widest supply box that holds
    both ends, or else lies within reach of both."""
    best = None
    for reach in (TOLERANCE_UM, REACH_UM):
        for box, _ in shapes.near(x0, y0, reach):
            distance = math.hypot(max(box[0] - x1, 0.0, x1 - box[2]), max(box[1] - y1, 0.0, y1 - box[3]))
            if distance > reach:
                continue
            across_x = box[2] - box[0]
            across_y = box[3] - box[1]
            if abs(y1 - y0) < TOLERANCE_UM:
                width = across_y
            elif abs(x1 - x0) < TOLERANCE_UM:
                width = across_x
            else:
                width = min(across_x, across_y)
            best = width if best is None else max(best, width)
        if best is not None:
            return best
    return None


def worst_drop(level, rail, folder, supply):
    """Worst static drop of a rail from the voltage csv, in volts."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    worst = None
    place = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or "Voltage" not in header:
            raise Failure(f"{path} has no Voltage column")
        column = header.index("Voltage")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row[column])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot parse {row}")
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst:
                worst = drop
                place = row
    if worst is None:
        raise Failure(f"{path} holds no voltage")
    return worst, place


def reported_drop(folder, rail):
    """The solver's own worst drop from its log, in volts."""
    path = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    with open(path) as handle:
        match = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", handle.read(), re.MULTILINE)
    if not match:
        raise Failure(f"{path} has no worst-case IR drop line")
    try:
        return float(match.group(1))
    except ValueError:
        raise Failure(f"{path}: cannot read the drop '{match.group(1)}'")


def em_level(level, folder, tech, scale, derate, work):
    odb = os.path.join(folder, "layout", "final.odb")
    if not os.path.isfile(odb):
        raise Failure(f"{odb} not found")
    wires, vias = dump_shapes(level, odb, work)
    worst = {}
    assumed = defaultdict(int)
    rows = 0
    for rail in RAILS:
        path = os.path.join(folder, "ir", f"{rail}.current.csv")
        if not os.path.isfile(path):
            raise Failure(f"{path} not found")
        via_current = defaultdict(float)
        unmatched_vias = []
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                        "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
            if header != expected:
                raise Failure(f"{path}: unexpected columns {header}")
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    x0, y0, x1, y1, amperes = float(x0), float(y0), float(x1), float(y1), abs(float(amperes))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {row}")
                rows += 1
                milliamperes = amperes * 1000.0 * scale
                if layer0 == layer1:
                    layer = tech.get(layer0)
                    if layer is None or "density" not in layer or "width" not in layer:
                        raise Failure(f"{path}:{number}: layer {layer0} has no width or current density in the technology LEF")
                    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                    width = width_of(wires[rail][layer0], x0, y0, x1, y1)
                    if width is None:
                        width = layer["width"]
                        assumed[layer0] += 1
                    limit = layer["density"] * derate * width
                    key = (level, rail, layer0)
                    ratio = milliamperes / limit
                    if key not in worst or ratio > worst[key]["ratio"]:
                        worst[key] = dict(level=level, rail=rail, layer=layer0, kind="wire", current=milliamperes,
                                          size=f"{width:.3f} um", limit=limit, ratio=ratio, x=middle_x, y=middle_y)
                    continue
                pair = (layer0, layer1) if (layer0, layer1) in vias[rail] else (layer1, layer0)
                found = None
                nearest = None
                for x, y in ((x0, y0), (x1, y1)):
                    for box, distance in vias[rail][pair].near(x, y, VIA_REACH_UM):
                        if nearest is None or distance < nearest:
                            found, nearest = box, distance
                if found is None:
                    unmatched_vias.append((pair, x0, y0, x1, y1, milliamperes))
                    continue
                via_current[found] += milliamperes
        # A via array's current is taken as shared evenly by its cuts. The
        # solver may split one array into several resistors, whose currents
        # add up here.
        for box, milliamperes in via_current.items():
            cut, cuts = box[4], box[5]
            layer = tech.get(cut)
            if layer is None or "density" not in layer:
                raise Failure(f"cut layer {cut} has no current density in the technology LEF")
            limit = layer["density"] * derate * cuts
            ratio = milliamperes / limit
            key = (level, rail, cut)
            if key not in worst or ratio > worst[key]["ratio"]:
                worst[key] = dict(level=level, rail=rail, layer=cut, kind="via", current=milliamperes,
                                  size=f"{cuts} cuts", limit=limit, ratio=ratio,
                                  x=(box[0] + box[2]) / 2, y=(box[1] + box[3]) / 2)
        # A via resistor that lies in no via of the layout is judged as a
        # single cut.
        for pair, x0, y0, x1, y1, milliamperes in unmatched_vias:
            cut = cut_between(tech, pair)
            limit = tech[cut]["density"] * derate
            ratio = milliamperes / limit
            assumed[cut] += 1
            key = (level, rail, cut)
            if key not in worst or ratio > worst[key]["ratio"]:
                worst[key] = dict(level=level, rail=rail, layer=cut, kind="via", current=milliamperes,
                                  size="1 cut (assumed)", limit=limit, ratio=ratio, x=(x0 + x1) / 2, y=(y0 + y1) / 2)
    if rows == 0:
        raise Failure(f"no current rows for {level}")
    return worst, assumed, rows


def cut_between(tech, pair):
    names = list(tech)
    try:
        low, high = sorted(names.index(layer) for layer in pair)
    except ValueError:
        raise Failure(f"unknown layers {pair}")
    cuts = [name for name in names[low + 1:high] if tech[name].get("type") == "CUT"]
    if len(cuts) != 1:
        raise Failure(f"no single cut layer between {pair}")
    return cuts[0]


def main():
    parser = argparse.ArgumentParser(description="IR drop and electromigration at a scaled peak-workload current")
    parser.add_argument("levels", nargs="*", metavar="NAME=FOLDER",
                        help="sign-off output folders, default rawenc_top=build/signoff/rawenc_top and rawenc_plane=build/signoff/rawenc_plane")
    parser.add_argument("--scale", type=float, default=1.25, help="current over the peak workload's (default 1.25)")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts (default 1.2)")
    parser.add_argument("--drop-pct", type=float, default=2.0, help="limit on the summed drop per rail, percent of the supply (default 2)")
    parser.add_argument("--em-derate", type=float, default=0.35,
                        help="fraction of the LEF DC current density allowed (default 0.35, 70%% of a limit halved for 15 years at 125 C)")
    parser.add_argument("--out", default="build/checks/ir_em", help="report folder (default build/checks/ir_em)")
    arguments = parser.parse_args()

    levels = arguments.levels or ["rawenc_top=build/signoff/rawenc_top", "rawenc_plane=build/signoff/rawenc_plane"]
    work = arguments.out
    os.makedirs(work, exist_ok=True)
    report_path = os.path.join(work, "report.txt")
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failed = []
    try:
        pairs = []
        for entry in levels:
            if "=" not in entry:
                raise Failure(f"'{entry}' is not NAME=FOLDER")
            name, folder = entry.split("=", 1)
            if not os.path.isdir(folder):
                raise Failure(f"{folder} not found")
            pairs.append((name, folder))

        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set")
        tech_lef = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
        tech = read_tech_lef(tech_lef)

        # IR DROP
        say(f"IR drop from each level's ir/RAIL.voltage.csv, scaled by {arguments.scale}")
        say(f"{'level':14} {'rail':5} {'drop mV':>9} {'drop %':>8} {'x%g mV' % arguments.scale:>9} {'x%g %%' % arguments.scale:>8}  {'log mV':>11}  worst pin")
        totals = defaultdict(float)
        for name, folder in pairs:
            for rail in RAILS:
                drop, place = worst_drop(name, rail, folder, arguments.supply)
                reported = reported_drop(folder, rail)
                if abs(drop - reported) > max(0.02 * reported, 2e-5):
                    raise Failure(f"{name} {rail}: the voltage csv gives {drop * 1e3:.3f} mV, the solver's log {reported * 1e3:.3f} mV")
                scaled = drop * arguments.scale
                totals[rail] += scaled
                say(f"{name:14} {rail:5} {drop * 1e3:9.3f} {100 * drop / arguments.supply:8.4f} {scaled * 1e3:9.3f} "
                    f"{100 * scaled / arguments.supply:8.4f}  {reported * 1e3:11.3f}  {place[0]} ({place[3]}, {place[4]})")
        for rail in RAILS:
            percent = 100 * totals[rail] / arguments.supply
            verdict = "ok" if percent <= arguments.drop_pct else "OVER"
            say(f"{'sum':14} {rail:5} {'':9} {'':8} {totals[rail] * 1e3:9.3f} {percent:8.4f}  limit {arguments.drop_pct:g} %  {verdict}")
            if percent > arguments.drop_pct:
                failed.append(f"{rail} drops {percent:.3f} % at {arguments.scale} times the current")
        say()

        # ELECTROMIGRATION
        say(f"EM at {arguments.scale} times the current, limit {arguments.em_derate} of DCCURRENTDENSITY in {tech_lef}")
        say(f"A segment's width is that of the widest supply shape in layout/final.odb (strap, rail, via metal or pin) that holds both")
        say(f"of its nodes, or else lies within {REACH_UM} um of both, across the segment. A via array's current is shared evenly by its cuts.")
        say(f"{'level':14} {'rail':5} {'layer':9} {'kind':5} {'mA':>9} {'size':>16} {'limit mA':>9} {'ratio':>6}  location um")
        for name, folder in pairs:
            worst, assumed, rows = em_level(name, folder, tech, arguments.scale, arguments.em_derate, work)
            order = {layer: index for index, layer in enumerate(tech)}
            for key in sorted(worst, key=lambda key: (key[1], order.get(key[2], 99))):
                entry = worst[key]
                say(f"{name:14} {entry['rail']:5} {entry['layer']:9} {entry['kind']:5} {entry['current']:9.4f} {entry['size']:>16} "
                    f"{entry['limit']:9.4f} {entry['ratio']:6.3f}  ({entry['x']:.3f}, {entry['y']:.3f})")
                if entry["ratio"] > 1.0:
                    failed.append(f"{name} {entry['rail']} {entry['layer']} {entry['kind']} at ({entry['x']:.3f}, {entry['y']:.3f}) "
                                  f"carries {entry['ratio']:.2f} times its limit")
            for layer, count in sorted(assumed.items()):
                unit = "the minimum width" if tech[layer].get("type") == "ROUTING" else "one cut"
                say(f"{name:14} note: {count} segments on {layer} lie in no supply shape of the net and were taken at {unit}")
            say(f"{name:14} {rows} segments read")
    except (Failure, OSError) as error:
        say(f"FAIL ir_em cannot run: {error}")
        write(report_path, lines)
        return 1

    say()
    for text in failed:
        say(f"miss: {text}")
    names = " ".join(name for name, _ in pairs)
    if failed:
        say(f"FAIL ir_em {len(failed)} misses at {arguments.scale} times the peak-workload current ({names})")
    else:
        say(f"PASS ir_em drop and current density within limits at {arguments.scale} times the peak-workload current ({names})")
    write(report_path, lines)
    return 1 if failed else 0


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
