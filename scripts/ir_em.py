#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

RAILS = ("VDD", "VSS")
DBU_PER_UM = 1000.0
BUCKET_UM = 2.0
TOLERANCE_UM = 0.002
REACH_UM = 0.5
VIA_REACH_UM = 2.5
WINDOW_UM = 100.0
FLAT_JOBS = 2
FLAT_THREADS = 2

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
      puts $out "$name via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$via getName]"
      set ::used([$via getName]) $via
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} {
          puts $out "$name metal [$layer getName] [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]"
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set kind blockpin
    } elseif {[$master isCore]} {
      set kind cellpin
    } else {
      set kind pin
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      puts $out "$name $kind [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] [[$iterm getInst] getName]"
    }
  }
}

# VIA DEFINITIONS AND HARD MACROS
foreach name [lsort [array names ::used]] {
  foreach shape [$::used($name) getBoxes] {
    puts $out "viadef $name [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set origin [$inst getOrigin]
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] [$inst getOrient] [um [lindex $origin 0]] [um [lindex $origin 1]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
puts "SHAPES WRITTEN"
"""


# Flat run of one hard macro with the parent's grid over it. The data file
# holds the window, the parent's via definitions, wires and vias, and the
# parent's supply taps in the macro's own coordinates, in um.
FLAT_TCL = r"""
read_db $::env(IR_EM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
set net [$block findNet $::env(IR_EM_NET)]
if {$net eq "NULL"} {
  error "no net $::env(IR_EM_NET)"
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_EM_SUPPLY)
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# CELL POWER
set table [open $::env(IR_EM_POWER)]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr powered
  }
}
puts "POWERED $powered"

# PINS TO WIRES
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_em_tap]
}
set tap [odb::dbBPin_create $port]

# PARENT GRID AND TAPS
set data [open $::env(IR_EM_FLAT)]
while {[gets $data line] >= 0} {
  set kind [lindex $line 0]
  if {$kind eq "window"} {
    lassign [lrange $line 1 4] x1 y1 x2 y2
    set die [$block getDieArea]
    set area [odb::Rect]
    $area init [expr {min([$die xMin], [dbu $x1])}] [expr {min([$die yMin], [dbu $y1])}] \
      [expr {max([$die xMax], [dbu $x2])}] [expr {max([$die yMax], [dbu $y2])}]
    $block setDieArea $area
  } elseif {$kind eq "viadef"} {
    lassign [lrange $line 1 6] name layer x1 y1 x2 y2
    if {![info exists vias($name)]} {
      set vias($name) [odb::dbVia_create $block ir_em_$name]
    }
    odb::dbBox_create $vias($name) [$tech findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  } elseif {$kind eq "via"} {
    lassign [lrange $line 1 3] name x y
    odb::dbSBox_create $wire $vias($name) [dbu $x] [dbu $y] STRIPE
  } elseif {$kind eq "wire"} {
    lassign [lrange $line 1 5] layer x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
  } elseif {$kind eq "tap"} {
    lassign [lrange $line 1 5] layer x1 y1 x2 y2
    odb::dbBox_create $tap [$tech findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  } else {
    error "cannot read '$line'"
  }
}
close $data
$tap setPlacementStatus FIRM

analyze_power_grid -net $::env(IR_EM_NET) -voltage_file flat.voltage.csv -enable_em -em_outfile current.csv
puts "FLAT SOLVED"
"""

# Orientations of a placed macro, as the signs of x and y. Each is its own
# inverse.
FLIPS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}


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


class Layout:
    """Supply shapes of one level. wires holds every metal box of a net (grid,
    via metal and pins) for widths, grid only the special wires and via metal,
    cell_pins the standard cells' supply pins and block_pins the hard macros'."""

    def __init__(self):
        self.wires = {rail: defaultdict(Shapes) for rail in RAILS}
        self.grid = {rail: defaultdict(Shapes) for rail in RAILS}
        self.cell_pins = {rail: defaultdict(Shapes) for rail in RAILS}
        self.block_pins = {rail: defaultdict(Shapes) for rail in RAILS}
        self.vias = {rail: defaultdict(Shapes) for rail in RAILS}
        self.via_shapes = defaultdict(list)
        self.blocks = []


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
    layout = Layout()
    with open(shapes_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] == "viadef":
                    layout.via_shapes[words[1]].append((words[2],) + tuple(float(value) for value in words[3:7]))
                elif words[0] == "inst":
                    layout.blocks.append(dict(name=words[1], master=words[2], orient=words[3],
                                              origin=(float(words[4]), float(words[5])),
                                              box=tuple(float(value) for value in words[6:10])))
                elif words[1] in ("wire", "metal", "pin", "cellpin", "blockpin"):
                    rail, kind, layer = words[0], words[1], words[2]
                    owner = words[7] if kind != "wire" and kind != "metal" else ""
                    box = tuple(float(value) for value in words[3:7]) + (kind, owner)
                    layout.wires[rail][layer].add(box)
                    if kind in ("wire", "metal"):
                        layout.grid[rail][layer].add(box)
                    elif kind == "cellpin":
                        layout.cell_pins[rail][layer].add(box)
                    elif kind == "blockpin":
                        layout.block_pins[rail][layer].add(box)
                elif words[1] == "via":
                    bottom, top, cut, cuts = words[2], words[3], words[4], int(words[5])
                    box = tuple(float(value) for value in words[6:10])
                    layout.vias[words[0]][(bottom, top)].add(box + (cut, cuts, words[10]))
                else:
                    raise ValueError(words[1])
            except (IndexError, ValueError, KeyError):
                raise Failure(f"{shapes_file}:{number}: cannot parse '{line.strip()}'")
    return layout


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


def read_current_csv(path):
    """Resistors of a solver run: layers, end points in um and current in amperes."""
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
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
                yield layer0, float(x0), float(y0), layer1, float(x1), float(y1), abs(float(amperes))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {row}")


def read_cell_power(folder):
    """Each instance's supply power in watts from the level's power table."""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    watts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not header or header[0] != "instance" or header[-1] != "total_w":
            raise Failure(f"{path}: unexpected columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts[fields[0]] = float(fields[-1])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not watts:
        raise Failure(f"{path} holds no instance")
    return watts


def holding(shapes, x, y):
    return [box for box, _ in shapes.near(x, y, TOLERANCE_UM)]


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def judge(worst, key, entry):
    if key not in worst or entry["ratio"] > worst[key]["ratio"]:
        worst[key] = entry


def cell_stub(layout, rail, layer, x0, y0, x1, y1, milliamperes, cell_milliamperes, unit_limit):
    """A segment that leaves a rail sideways for a node that lies only in a
    standard cell's own pin shape. The solver ties all nodes of a pin to one
    attach node, so rail current can pass through the pin. In the layout that
    branch of the pin is a dead end that carries at most the cell's own
    current, and the rest flows in the rail. Both parts are judged, and the
    worse one is returned."""
    ends = ((x0, y0), (x1, y1))
    on_grid = [holding(layout.grid[rail][layer], x, y) for x, y in ends]
    if bool(on_grid[0]) == bool(on_grid[1]):
        return None
    grid_end = 0 if on_grid[0] else 1
    pin_x, pin_y = ends[1 - grid_end]
    pins = holding(layout.cell_pins[rail][layer], pin_x, pin_y)
    if not pins:
        return None
    straps = [box for box in on_grid[grid_end] if box[4] == "wire"] or on_grid[grid_end]
    strap = max(straps, key=narrow)
    if strap[2] - strap[0] >= strap[3] - strap[1]:
        sideways = pin_y < strap[1] - TOLERANCE_UM or pin_y > strap[3] + TOLERANCE_UM
    else:
        sideways = pin_x < strap[0] - TOLERANCE_UM or pin_x > strap[2] + TOLERANCE_UM
    if not sideways:
        return None
    rail_width = narrow(strap)
    branch_width = min(narrow(box) for box in pins)
    cell = max(cell_milliamperes(box[5]) for box in pins)
    branch = min(milliamperes, cell)
    rail_part = dict(current=milliamperes, width=rail_width, limit=unit_limit * rail_width)
    branch_part = dict(current=branch, width=branch_width, limit=unit_limit * branch_width)
    return max(rail_part, branch_part, key=lambda part: part["current"] / part["limit"])


def on_block_pin(layout, rail, layer0, x0, y0, layer1, x1, y1, owners):
    """A wire segment with both ends, or a via resistor with either end, on a
    supply pin of one of the named hard macros."""
    def on_pin(layer, x, y):
        return any(box[5] in owners for box in holding(layout.block_pins[rail][layer], x, y))
    if layer0 == layer1:
        return on_pin(layer0, x0, y0) and on_pin(layer1, x1, y1)
    return on_pin(layer0, x0, y0) or on_pin(layer1, x1, y1)


def em_level(level, folder, layout, watts, tech, scale, derate, supply, flat_blocks, flat_worst):
    def cell_milliamperes(name):
        plain = name.replace("\\", "")
        if plain not in watts:
            raise Failure(f"{folder}/power/instances.tsv has no power for {plain}")
        return watts[plain] / supply * 1000.0 * scale

    worst = {}
    assumed = defaultdict(int)
    stubs = 0
    on_blocks = defaultdict(int)
    rows = 0
    for rail in RAILS:
        path = os.path.join(folder, "ir", f"{rail}.current.csv")
        via_current = defaultdict(float)
        unmatched_vias = []
        for layer0, x0, y0, layer1, x1, y1, amperes in read_current_csv(path):
            rows += 1
            milliamperes = amperes * 1000.0 * scale
            # The solver ties a hard macro's pins to one node in its middle,
            # so their currents come from the flat runs instead.
            if flat_blocks and on_block_pin(layout, rail, layer0, x0, y0, layer1, x1, y1, flat_blocks):
                on_blocks[layer0 if layer0 == layer1 else cut_between(tech, (layer0, layer1))] += 1
                continue
            if layer0 == layer1:
                layer = tech.get(layer0)
                if layer is None or "density" not in layer or "width" not in layer:
                    raise Failure(f"{path}: layer {layer0} has no width or current density in the technology LEF")
                middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                unit_limit = layer["density"] * derate
                stub = cell_stub(layout, rail, layer0, x0, y0, x1, y1, milliamperes, cell_milliamperes, unit_limit)
                if stub is not None:
                    stubs += 1
                    current, width, limit = stub["current"], stub["width"], stub["limit"]
                else:
                    width = width_of(layout.wires[rail][layer0], x0, y0, x1, y1)
                    if width is None:
                        width = layer["width"]
                        assumed[layer0] += 1
                    current, limit = milliamperes, unit_limit * width
                judge(worst, (level, rail, layer0), dict(level=level, rail=rail, layer=layer0, kind="wire", current=current,
                                                         size=f"{width:.3f} um", limit=limit, ratio=current / limit,
                                                         x=middle_x, y=middle_y))
                continue
            found = via_at(layout, rail, layer0, x0, y0, layer1, x1, y1)
            if found is None:
                pair = (layer0, layer1) if (layer0, layer1) in layout.vias[rail] else (layer1, layer0)
                unmatched_vias.append((pair, x0, y0, x1, y1, milliamperes))
                continue
            via_current[found] += milliamperes
        judge_vias(worst, level, rail, tech, derate, via_current)
        # A via resistor that lies in no via of the layout is judged as a
        # single cut.
        for pair, x0, y0, x1, y1, milliamperes in unmatched_vias:
            cut = cut_between(tech, pair)
            limit = tech[cut]["density"] * derate
            assumed[cut] += 1
            judge(worst, (level, rail, cut), dict(level=level, rail=rail, layer=cut, kind="via", current=milliamperes,
                                                  size="1 cut (assumed)", limit=limit, ratio=milliamperes / limit,
                                                  x=(x0 + x1) / 2, y=(y0 + y1) / 2))
    if rows == 0:
        raise Failure(f"no current rows for {level}")
    for key, entry in flat_worst.items():
        judge(worst, key, entry)
    return worst, assumed, rows, stubs, on_blocks


def via_at(layout, rail, layer0, x0, y0, layer1, x1, y1):
    pair = (layer0, layer1) if (layer0, layer1) in layout.vias[rail] else (layer1, layer0)
    found = None
    nearest = None
    for x, y in ((x0, y0), (x1, y1)):
        for box, distance in layout.vias[rail][pair].near(x, y, VIA_REACH_UM):
            if nearest is None or distance < nearest:
                found, nearest = box, distance
    return found


def judge_vias(worst, level, rail, tech, derate, via_current):
    # A via array's current is taken as shared evenly by its cuts. The
    # solver may split one array into several resistors, whose currents
    # add up here.
    for box, milliamperes in via_current.items():
        cut, cuts = box[4], box[5]
        layer = tech.get(cut)
        if layer is None or "density" not in layer:
            raise Failure(f"cut layer {cut} has no current density in the technology LEF")
        limit = layer["density"] * derate * cuts
        judge(worst, (level, rail, cut), dict(level=level, rail=rail, layer=cut, kind="via", current=milliamperes,
                                              size=f"{cuts} cuts", limit=limit, ratio=milliamperes / limit,
                                              x=(box[0] + box[2]) / 2, y=(box[1] + box[3]) / 2))


def read_taps(config, level):
    path = os.path.join(config, f"{level}.toml")
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        taps = {rail: [(str(layer), float(x), float(y)) for layer, x, y in sources.get(rail, [])] for rail in RAILS}
    except (tomllib.TOMLDecodeError, TypeError, ValueError) as error:
        raise Failure(f"{path}: cannot read the supply taps: {error}")
    for rail in RAILS:
        if not taps[rail]:
            raise Failure(f"{path} names no supply tap of {rail}")
    return taps


def tap_currents(folder, rail, taps):
    """Current that each supply tap feeds into the grid, in amperes: the sum
    over the resistors that leave the tap's source box."""
    script = os.path.join(folder, "ir", f"{rail}.tcl")
    if not os.path.isfile(script):
        raise Failure(f"{script} not found")
    with open(script) as handle:
        match = re.search(r"^set ::so::sources (.*)$", handle.read(), re.MULTILINE)
    if not match:
        raise Failure(f"{script} has no source list")
    boxes = [(layer, *(int(value) / DBU_PER_UM for value in box))
             for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))]
    order = []
    for layer, x, y in taps:
        found = [index for index, (box_layer, x0, y0, x1, y1) in enumerate(boxes)
                 if box_layer == layer and x0 <= x <= x1 and y0 <= y <= y1]
        if len(found) != 1:
            raise Failure(f"{script}: the {rail} tap at ({x}, {y}) lies in {len(found)} source boxes")
        order.append(found[0])
    if len(boxes) != len(taps):
        raise Failure(f"{script} has {len(boxes)} sources, the configuration {len(taps)} taps")

    def box_of(layer, x, y):
        for index, (box_layer, x0, y0, x1, y1) in enumerate(boxes):
            if box_layer == layer and x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    fed = [0.0] * len(boxes)
    for layer0, x0, y0, layer1, x1, y1, amperes in read_current_csv(os.path.join(folder, "ir", f"{rail}.current.csv")):
        first, second = box_of(layer0, x0, y0), box_of(layer1, x1, y1)
        if first == second:
            continue
        for index in (first, second):
            if index is not None:
                fed[index] += amperes
    return [fed[index] for index in order]


def total_power(folder, rail):
    """The solver's own total power of a rail, in watts."""
    path = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    with open(path) as handle:
        match = re.search(r"^Total power\s*:\s*(\S+) W", handle.read(), re.MULTILINE)
    if not match:
        raise Failure(f"{path} has no total power line")
    return float(match.group(1))


def flat_jobs(level, layout, levels, taps, tech, work):
    """Writes the data of a flat run for each rail of every hard macro that is
    itself a level of the run."""
    jobs = []
    for block in layout.blocks:
        if block["master"] not in levels:
            continue
        if block["orient"] not in FLIPS:
            raise Failure(f"{level}: {block['name']} has orientation {block['orient']}")
        sign_x, sign_y = FLIPS[block["orient"]]
        origin_x, origin_y = block["origin"]

        def inward(x, y):
            return sign_x * (x - origin_x), sign_y * (y - origin_y)

        def outward(x, y, origin_x=origin_x, origin_y=origin_y, sign_x=sign_x, sign_y=sign_y):
            return origin_x + sign_x * x, origin_y + sign_y * y

        def inward_box(box):
            (ax, ay), (bx, by) = inward(box[0], box[1]), inward(box[2], box[3])
            return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

        x1, y1, x2, y2 = block["box"]
        window = (x1 - WINDOW_UM, y1 - WINDOW_UM, x2 + WINDOW_UM, y2 + WINDOW_UM)

        def inside(x, y):
            return window[0] <= x <= window[2] and window[1] <= y <= window[3]

        for rail in RAILS:
            pin_layers = [layer for layer, shapes in layout.block_pins[rail].items()
                          if any(box[5] == block["name"] for box in shapes.boxes)]
            if not pin_layers:
                raise Failure(f"{level}: {block['name']} has no {rail} pin")
            names = list(tech)
            lowest = min(names.index(layer) for layer in pin_layers)
            upper = set(names[lowest:])

            # Wires cut at the window, vias with their centre in it. A via
            # stays if metal of the window lies under and over it, a wire
            # if it holds a via.
            cut_wires = defaultdict(Shapes)
            for layer in upper:
                for box in layout.grid[rail][layer].boxes:
                    if box[4] != "wire":
                        continue
                    clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
                    if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                        cut_wires[layer].add(clipped + ("wire", ""))
            kept_vias = []
            for (bottom, top), shapes in layout.vias[rail].items():
                if bottom not in upper or top not in upper:
                    continue
                for box in shapes.boxes:
                    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                    if not inside(x, y):
                        continue
                    under = holding(cut_wires[bottom], x, y) or [pin for pin in holding(layout.block_pins[rail][bottom], x, y)
                                                                 if pin[5] == block["name"]]
                    if under and holding(cut_wires[top], x, y):
                        kept_vias.append((box[6], x, y))
            kept_wires = []
            for layer, shapes in cut_wires.items():
                for box in shapes.boxes:
                    if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, x, y in kept_vias):
                        kept_wires.append((layer,) + box[:4])

            sources = []
            for layer, x, y in taps[rail]:
                if not inside(x, y):
                    continue
                under = [box for box in holding(cut_wires[layer], x, y)]
                if not under:
                    raise Failure(f"{level}: the {rail} tap at ({x}, {y}) lies on no {layer} wire of the net")
                half = max(narrow(box) for box in under) / 2
                sources.append((layer, x - half, y - half, x + half, y + half))
            if not sources:
                raise Failure(f"{level}: no {rail} tap lies within {WINDOW_UM} um of {block['name']}")

            folder = os.path.join(work, "flat", f"{block['name'].replace('/', '_')}_{rail}")
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "flat.data"), "w") as handle:
                handle.write("window %.4f %.4f %.4f %.4f\n" % inward_box(window))
                for name in sorted({name for name, _, _ in kept_vias}):
                    for layer, vx1, vy1, vx2, vy2 in layout.via_shapes[name]:
                        (ax, ay), (bx, by) = (sign_x * vx1, sign_y * vy1), (sign_x * vx2, sign_y * vy2)
                        handle.write(f"viadef {name} {layer} {min(ax, bx):.4f} {min(ay, by):.4f} {max(ax, bx):.4f} {max(ay, by):.4f}\n")
                for layer, *box in kept_wires:
                    handle.write("wire %s %.4f %.4f %.4f %.4f\n" % ((layer,) + inward_box(box)))
                for name, x, y in kept_vias:
                    handle.write("via %s %.4f %.4f\n" % ((name,) + inward(x, y)))
                for layer, *box in sources:
                    handle.write("tap %s %.4f %.4f %.4f %.4f\n" % ((layer,) + inward_box(box)))
            jobs.append(dict(block=block, rail=rail, folder=folder, plane=levels[block["master"]], outward=outward, layers=upper,
                             drops=sum(1 for name, x, y in kept_vias
                                       if any(pin[5] == block["name"] for layer in pin_layers
                                              for pin in holding(layout.block_pins[rail][layer], x, y))),
                             taps=len(sources)))
    return jobs


def run_flat(jobs, supply):
    """Runs the flat solves, FLAT_JOBS at a time."""
    waiting = list(jobs)
    running = []
    while waiting or running:
        while waiting and len(running) < FLAT_JOBS:
            job = waiting.pop(0)
            odb = os.path.join(job["plane"], "layout", "final.odb")
            power = os.path.join(job["plane"], "power", "instances.tsv")
            for path in (odb, power):
                if not os.path.isfile(path):
                    raise Failure(f"{path} not found")
            script = os.path.join(job["folder"], "flat.tcl")
            with open(script, "w") as handle:
                handle.write(FLAT_TCL)
            environment = dict(os.environ, IR_EM_ODB=os.path.abspath(odb), IR_EM_POWER=os.path.abspath(power),
                               IR_EM_NET=job["rail"], IR_EM_SUPPLY=str(supply), IR_EM_FLAT="flat.data")
            log = open(os.path.join(job["folder"], "flat.log"), "w")
            try:
                process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", str(FLAT_THREADS), "-exit", "flat.tcl"],
                                           cwd=job["folder"], stdout=log, stderr=subprocess.STDOUT, env=environment)
            except OSError as error:
                raise Failure(f"openroad could not start the flat run in {job['folder']}: {error}")
            running.append((job, process, log))
        job, process, log = running.pop(0)
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        log.close()
        with open(os.path.join(job["folder"], "flat.log")) as handle:
            solved = "FLAT SOLVED" in handle.read()
        if status != 0 or not solved:
            for _, other, other_log in running:
                other.kill()
                other.wait()
                other_log.close()
            raise Failure(f"the flat run in {job['folder']} failed, see flat.log there")


def judge_flat(level, layout, jobs, tech, scale, derate):
    """Currents of the hard macros' supply pins and the vias onto them, from
    the flat runs, in the parent's coordinates."""
    worst = {}
    counts = []
    for job in jobs:
        own = {}
        rail, name = job["rail"], job["block"]["name"]
        outward = job["outward"]
        via_current = defaultdict(float)
        segments = 0
        unmatched = 0
        for layer0, x0, y0, layer1, x1, y1, amperes in read_current_csv(os.path.join(job["folder"], "current.csv")):
            if layer0 not in job["layers"] or layer1 not in job["layers"]:
                continue
            x0, y0 = outward(x0, y0)
            x1, y1 = outward(x1, y1)
            if not on_block_pin(layout, rail, layer0, x0, y0, layer1, x1, y1, {name}):
                continue
            milliamperes = amperes * 1000.0 * scale
            if layer0 == layer1:
                width = width_of(layout.wires[rail][layer0], x0, y0, x1, y1)
                if width is None:
                    raise Failure(f"flat run of {name} {rail}: a {layer0} segment at ({x0:.3f}, {y0:.3f}) lies in no pin of {name}")
                limit = tech[layer0]["density"] * derate * width
                segments += 1
                judge(own, (level, rail, layer0), dict(level=level, rail=rail, layer=layer0, kind="wire", current=milliamperes,
                                                         size=f"{width:.3f} um", limit=limit, ratio=milliamperes / limit,
                                                         x=(x0 + x1) / 2, y=(y0 + y1) / 2))
                continue
            found = via_at(layout, rail, layer0, x0, y0, layer1, x1, y1)
            if found is None:
                cut = cut_between(tech, (layer0, layer1))
                limit = tech[cut]["density"] * derate
                unmatched += 1
                judge(own, (level, rail, cut), dict(level=level, rail=rail, layer=cut, kind="via", current=milliamperes,
                                                      size="1 cut (assumed)", limit=limit, ratio=milliamperes / limit,
                                                      x=(x0 + x1) / 2, y=(y0 + y1) / 2))
                continue
            via_current[found] += milliamperes
        # None found means that the macro's coordinates were not turned back
        # into the parent's.
        if segments == 0 or not via_current:
            raise Failure(f"flat run of {name} {rail}: no segment or via of its output lies on a pin of {name}")
        judge_vias(own, level, rail, tech, derate, via_current)
        for key, entry in own.items():
            judge(worst, key, entry)
        worst_wire = max((entry for entry in own.values() if entry["kind"] == "wire"), key=lambda entry: entry["ratio"])
        worst_via = max((entry for entry in own.values() if entry["kind"] == "via"), key=lambda entry: entry["ratio"])
        counts.append((name, rail, segments, len(via_current), job["drops"], unmatched, job["taps"], worst_wire, worst_via))
    return worst, counts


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
    parser.add_argument("--config", default="signoff", help="folder of the levels' sign-off configurations, for the supply taps (default signoff)")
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

        # SUPPLY TAPS
        # What each tap feeds must add up to the solver's total current.
        for name, folder in pairs:
            try:
                taps = read_taps(arguments.config, name)
            except Failure:
                continue
            say(f"Current fed by each supply tap of {name}, from ir/RAIL.current.csv")
            say(f"{'tap':4} {'rail':5} {'x um':>9} {'y um':>9} {'mA':>9} {'x%g mA' % arguments.scale:>9}")
            for rail in RAILS:
                fed = tap_currents(folder, rail, taps[rail])
                for number, ((_, x, y), amperes) in enumerate(zip(taps[rail], fed), 1):
                    say(f"T{number:<3} {rail:5} {x:9.2f} {y:9.2f} {amperes * 1e3:9.3f} {amperes * 1e3 * arguments.scale:9.3f}")
                expected = total_power(folder, rail) / arguments.supply
                say(f"{'sum':4} {rail:5} {'':9} {'':9} {sum(fed) * 1e3:9.3f} {sum(fed) * 1e3 * arguments.scale:9.3f}"
                    f"  against {expected * 1e3:.3f} mA from the total power")
                if abs(sum(fed) - expected) > 0.03 * expected:
                    raise Failure(f"{name} {rail}: the taps feed {sum(fed) * 1e3:.3f} mA, the total power gives {expected * 1e3:.3f} mA")
            say()

        # ELECTROMIGRATION
        say(f"EM at {arguments.scale} times the current, limit {arguments.em_derate} of DCCURRENTDENSITY in {tech_lef}")
        say(f"A segment's width is that of the widest supply shape in layout/final.odb (strap, rail, via metal or pin) that holds both")
        say(f"of its nodes, or else lies within {REACH_UM} um of both, across the segment. A via array's current is shared evenly by its cuts.")
        say(f"A segment from the grid into a cell's own pin shape is judged twice: the cell's own current at the pin's width, and the whole")
        say(f"current at the rail's width. A hard macro's supply pins and the vias onto them are judged from a flat run of the macro with the")
        say(f"parent's wires, vias and taps within {WINDOW_UM:g} um of it.")
        say(f"{'level':14} {'rail':5} {'layer':9} {'kind':5} {'mA':>9} {'size':>16} {'limit mA':>9} {'ratio':>6}  location um")
        folders = dict(pairs)
        for name, folder in pairs:
            odb = os.path.join(folder, "layout", "final.odb")
            if not os.path.isfile(odb):
                raise Failure(f"{odb} not found")
            layout = dump_shapes(name, odb, work)
            watts = read_cell_power(folder)
            flat_worst, counts = {}, []
            flat_blocks = {block["name"] for block in layout.blocks if block["master"] in folders}
            if flat_blocks:
                taps = read_taps(arguments.config, name)
                jobs = flat_jobs(name, layout, folders, taps, tech, work)
                run_flat(jobs, arguments.supply)
                flat_worst, counts = judge_flat(name, layout, jobs, tech, arguments.scale, arguments.em_derate)
            worst, assumed, rows, stubs, on_blocks = em_level(name, folder, layout, watts, tech, arguments.scale, arguments.em_derate,
                                                              arguments.supply, flat_blocks, flat_worst)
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
            if stubs:
                say(f"{name:14} note: {stubs} segments run from a rail into a cell's own pin shape")
            for layer, count in sorted(on_blocks.items()):
                say(f"{name:14} note: {count} segments on {layer} lie on hard macro pins, judged from the flat runs instead")
            for block, rail, segments, matched, drops, unmatched, tap_count, wire, via in counts:
                say(f"{name:14} note: flat run of {block} {rail} from {tap_count} taps: {segments} pin segments, worst {wire['layer']} "
                    f"{wire['ratio']:.3f} at ({wire['x']:.3f}, {wire['y']:.3f}); {matched} of {drops} vias onto the pins and {unmatched} "
                    f"resistors in no via (one cut), worst {via['layer']} {via['ratio']:.3f} at ({via['x']:.3f}, {via['y']:.3f})")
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
