#!/usr/bin/env python3
"""Read the hand-off views as the chip will, and fail where they disagree with each other."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

import klayout.db as db

from keepout import def_keepout

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
SDC_COMMANDS = [
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_sense", "set_units",
]

results = []


def record(name, failures, passed_note=""):
    if failures:
        results.append((name, False))
        print(f"{name}: FAIL")
        for failure in failures[:12]:
            print(f"  {failure}")
        if len(failures) > 12:
            print(f"  ... {len(failures) - 12} more")
    else:
        results.append((name, True))
        print(f"{name}: PASS {passed_note}".rstrip())


def plain(name):
    return name.replace("\\", "").strip()


# netlist

def read_netlist(path, design):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module {design} in {path}")
    body = module.group(2)
    ports = {}
    wires = set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", re.M)
    for kind, _, msb, lsb, name in declaration.findall(body):
        name = plain(name)
        bits = [name] if msb == "" else [f"{name}[{index}]" for index in
                                           range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
        for bit in bits:
            if kind == "wire":
                wires.add(bit)
            else:
                ports[bit] = kind
    instances = {}
    connections = defaultdict(int)
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in instance_pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name)] = cell
        for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", pins):
            connections[plain(net)] += 1
    for _, target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;()", body, re.M):
        connections[plain(target)] += 1
    return ports, wires | set(ports), instances, connections


# LEF

def read_lef(path, design):
    macro = {"size": None, "pins": {}, "obs": defaultdict(list), "outline": [], "use": {}, "direction": {}}
    section = None
    pin = None
    layer = None
    in_macro = False
    for raw in open(path):
        line = raw.strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == design
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            macro["pins"][pin] = defaultdict(list)
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section, pin = None, None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "USE" and section == "pin":
            macro["use"][pin] = words[1]
        elif words[0] == "DIRECTION" and section == "pin":
            macro["direction"][pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "POLYGON":
            if section != "obs" or layer != "OVERLAP" or not line.endswith(";"):
                raise ValueError(f"{path}: a POLYGON that is not a one-line outline on OVERLAP: {line}")
            values = [float(value) for value in words[1:]]
            macro["outline"].append(list(zip(values[0::2], values[1::2])))
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                macro["pins"][pin][layer].append(box)
            elif section == "obs":
                macro["obs"][layer].append(box)
    if macro["size"] is None:
        raise ValueError(f"no MACRO {design} with a SIZE in {path}")
    return macro


def gds_layers(map_path):
    layers = {}
    for line in open(map_path):
        words = line.split()
        if len(words) < 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME" and purpose.endswith("/PIN"):
            layers[(purpose.split("/")[0], "label")] = (number, datatype)
        elif purpose.startswith("NET"):
            layers[(name, "drawing")] = (number, datatype)
        elif purpose == "PIN,LEFPIN":
            layers[(name, "pin")] = (number, datatype)
    return layers


def check_abstract(lef, gds_path, map_path, design, keepout_box):
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    top = layout.cell(design)
    layers = gds_layers(map_path)
    width, height = lef["size"]

    def region_of(boxes):
        region = db.Region()
        for x1, y1, x2, y2 in boxes:
            region.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
        return region.merged()

    def layer_index(name, purpose):
        number, datatype = layers[(name, purpose)]
        return layout.find_layer(number, datatype)

    # A layer that the GDS doesn't hold has no shapes, and must not fall through to every layer.
    def flat(name, purpose):
        index = layer_index(name, purpose)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    def own(name, purpose):
        index = layer_index(name, purpose)
        return db.Region() if index is None else db.Region(top.shapes(index))

    # outline
    failures = []
    if top is None:
        failures.append(f"no cell {design} in the GDS")
    else:
        box = top.bbox().to_dtype(dbu)
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
                or abs(box.top - height) > 0.001:
            failures.append(f"GDS extent {box} against the LEF's SIZE {width} BY {height}")
    record("abstract_size", failures, f"{width} x {height} um")
    if top is None:
        return

    # pins, shapes and labels
    failures = []
    gds_pins = defaultdict(set)
    for metal in METALS + [CHIP_LAYER]:
        label_index = layer_index(metal, "label")
        if label_index is None:
            continue
        pin_region = own(metal, "pin")
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                text = shape.text
                gds_pins[text.string].add(metal)
                if not pin_region.interacting(db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))):
                    failures.append(f"label {text.string} on {metal} lies on no pin shape")
    for name, shapes in lef["pins"].items():
        if name not in gds_pins:
            failures.append(f"LEF pin {name} has no label in the GDS")
            continue
        for metal, boxes in shapes.items():
            missing = region_of(boxes) - own(metal, "pin")
            if not missing.is_empty():
                failures.append(f"LEF pin {name} on {metal} not drawn in the GDS at {missing.bbox().to_dtype(dbu)}")
    for name in sorted(set(gds_pins) - set(lef["pins"])):
        failures.append(f"GDS label {name} is no pin of the LEF")
    record("abstract_pins", failures, f"{len(lef['pins'])} pins with their GDS shapes and labels")

    # blockages
    failures = []
    for metal in METALS:
        indexes = [index for index in (layer_index(metal, "drawing"), layer_index(metal, "pin")) if index is not None]
        if all(top.bbox_per_layer(index).empty() for index in indexes):
            failures.append(f"{metal}: no drawn shapes in the GDS")
        covered = region_of(lef["obs"].get(metal, []))
        for shapes in lef["pins"].values():
            covered += region_of(shapes.get(metal, []))
        # Only the shapes that reach into an opening of the abstract are flattened.
        openings = region_of([(0.0, 0.0, width, height)]) - covered.merged()
        drawn = db.Region()
        for opening in openings.decompose_trapezoids_to_region().each():
            for index in indexes:
                drawn.insert(top.begin_shapes_rec_overlapping(index, opening.bbox()))
        open_metal = drawn.merged() & openings
        if not open_metal.is_empty():
            failures.append(f"{metal}: {open_metal.count()} pieces of drawn metal outside every OBS and pin, "
                            f"first at {open_metal.bbox().to_dtype(dbu)}")
    if lef["obs"].get(CHIP_LAYER):
        failures.append(f"{CHIP_LAYER} has {len(lef['obs'][CHIP_LAYER])} OBS rectangles; it must stay open")
    chip_drawn = flat(CHIP_LAYER, "drawing") + flat(CHIP_LAYER, "pin")
    if not chip_drawn.is_empty():
        failures.append(f"the GDS draws {chip_drawn.count()} shapes on {CHIP_LAYER}")
    for name, shapes in lef["pins"].items():
        if shapes.get(CHIP_LAYER):
            failures.append(f"pin {name} lies on {CHIP_LAYER}")
    blocked_other = sorted(layer for layer in lef["obs"] if layer not in METALS + ["OVERLAP"])
    if any(layer.startswith("TopVia2") for layer in blocked_other):
        failures.append("TopVia2 is blocked, so the chip's straps can't land on the taps")
    record("abstract_blockages", failures,
           f"drawn metal covered on {', '.join(METALS)}; {CHIP_LAYER} open"
           + (f"; also blocked: {', '.join(blocked_other)}" if blocked_other else ""))

    # keep-out: the final DEF's placement blockage at the south-east corner, free on every layer, and
    # the OVERLAP outline the rectangle less the keep-out
    failures = []
    keepout = region_of([keepout_box])
    for layer, boxes in lef["obs"].items():
        inside = region_of(boxes) & keepout
        if layer != "OVERLAP" and not inside.is_empty():
            failures.append(f"{layer}: obstruction in the keep-out at {inside.bbox().to_dtype(dbu)}")
    for name, shapes in lef["pins"].items():
        for layer, boxes in shapes.items():
            if not (region_of(boxes) & keepout).is_empty():
                failures.append(f"pin {name} lies in the keep-out on {layer}")
    for index in layout.layer_indexes():
        drawn = db.Region(top.begin_shapes_rec_overlapping(index, keepout.bbox())) & keepout
        if not drawn.is_empty():
            info = layout.get_info(index)
            failures.append(f"GDS layer {info.layer}/{info.datatype}: {drawn.count()} shapes in the keep-out")
    outline = region_of(lef["obs"].get("OVERLAP", []))
    for points in lef["outline"]:
        outline += db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
    expected = region_of([(0.0, 0.0, width, height)]) - keepout
    if outline.is_empty():
        failures.append("no OVERLAP outline")
    elif not (outline.merged() ^ expected).is_empty():
        failures.append(f"the OVERLAP outline is not the rectangle less the keep-out: {outline.merged().bbox().to_dtype(dbu)}")
    record("abstract_keepout", failures,
           f"x >= {keepout_box[0]:.2f}, y <= {keepout_box[3]:.2f} um free on every layer and outside the OVERLAP outline")


# Liberty

def read_liberty(path):
    """Pins of each cell, bus bits included, with their attributes and timing groups."""
    library = {"attributes": {}, "cells": {}}
    stack = []
    cell = None
    pin = None
    timing = None
    group_pattern = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for line in open(path):
        group = group_pattern.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "cell":
                cell = library["cells"].setdefault(name, {"pins": {}})
            elif kind == "pin" and cell is not None:
                pin = cell["pins"].setdefault(name, {"attributes": {}, "timing": []})
            elif kind == "timing" and pin is not None:
                timing = {}
                pin["timing"].append(timing)
            continue
        if re.match(r"^\s*\}", line):
            kind = stack.pop() if stack else None
            if kind == "timing":
                timing = None
            elif kind == "pin":
                pin = None
            elif kind == "cell":
                cell = None
            continue
        attribute = attribute_pattern.match(line)
        if attribute:
            key, value = attribute.groups()
            if timing is not None:
                timing[key] = value
            elif pin is not None:
                pin["attributes"][key] = value
            elif cell is None and len(stack) == 1:
                library["attributes"][key] = value
            continue
        if timing is not None and stack and stack[-1] in ("cell_rise", "cell_fall"):
            table = re.match(r'^\s*(values\s*\()?\s*"([-+\d.,eE ]+)"', line)
            if table:
                numbers = [float(number) for number in table.group(2).split(",") if number.strip()]
                timing.setdefault("numbers", []).extend(numbers)
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return library


# SDC, run in a Tcl interpreter that knows the SDC commands alone

SDC_READER = r"""
set sdc_file [lindex $argv 0]
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ni {list}} { $reader hide $command }
}
proc record {kind args} {
  puts "$kind [list $args]"
  return ""
}
proc record_objects {kind patterns args} {
  foreach pattern $patterns { puts "$kind [list $pattern]" }
  return "$kind:$patterns"
}
foreach command {%s} {
  $reader alias $command record COMMAND $command
}
foreach {command kind} {get_ports PORT get_pins PIN get_clocks CLOCK get_cells CELL get_nets NET} {
  $reader alias $command record_objects $kind
}
foreach command {all_inputs all_outputs all_clocks all_registers} {
  $reader alias $command record OBJECTS $command
}
set in [open $sdc_file]
set text [read $in]
close $in
if {[catch {$reader eval $text} message]} {
  puts "ERROR [list $message]"
  exit 1
}
"""


def read_sdc(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SDC_READER % " ".join(SDC_COMMANDS))
    try:
        run = subprocess.run(["tclsh", script.name, path], capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(script.name)
    objects = defaultdict(set)
    commands = []
    error = None
    for line in run.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "ERROR":
            error = rest
        elif kind == "COMMAND":
            commands.append(rest)
        else:
            objects[kind].add(plain(rest.strip("{}")))
    if run.returncode != 0 and error is None:
        error = f"the reader exited with {run.returncode}: {run.stderr.strip()[:300]}"
    return commands, objects, error


def sdc_facts(path):
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    for name, port in re.findall(r"^create_clock -name (\S+) .*?\[get_ports \{(\S+)\}\]", text, re.M):
        clocks[name] = port
    constant = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", text, re.M))
    inputs = defaultdict(set)
    outputs = defaultdict(set)
    for kind, clock, port in re.findall(
            r"^set_(input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$", text, re.M):
        (inputs if kind == "input" else outputs)[port].add(clock)
    return clocks, constant, inputs, outputs


# SPEF

def read_spef(path):
    header = {}
    names = {}
    nets = set()
    instances = set()
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                section = "net"
                nets.add(names.get(line.split()[1], line.split()[1]))
                continue
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*NAME_MAP":
                    section = "map"
                elif words[0] in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT", "*T_UNIT"):
                    header[words[0]] = words[1:]
                continue
            if section == "map":
                words = line.split()
                if words and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                elif words and words[0].startswith("*"):
                    section = None if not words[0].startswith("*D_NET") else section
                continue
            if line.startswith("*I "):
                reference = line.split()[1].rsplit(":", 1)[0]
                instances.add(names.get(reference, plain(reference)))
    return header, nets, instances


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that sign-off read")
    parser.add_argument("--pin-map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--no-arcs", action="append", default=[], metavar="MODE:PATTERN",
                        help="ports that the mode's case analysis leaves without arcs")
    args = parser.parse_args()
    design = args.design
    corners = args.corners.split()
    modes = args.modes.split()

    def path(name):
        return os.path.join(args.dir, name)

    def guarded(name, step):
        try:
            step()
        except Exception as error:  # a check that can't run fails
            record(name, [f"could not run: {type(error).__name__}: {error}"])

    # provenance: sign-off judged this very layout
    def provenance():
        inputs = json.load(open(args.report))["inputs"]
        failures = []
        for source, copy in ((args.def_file, args.def_file), (args.def_file[:-4] + ".gds", path(f"{design}.gds"))):
            # The ECO's report also names release 1.0's DEF, as the frozen check's start, so a key
            # equal to the path comes before one with the same file name.
            keys = [key for key in inputs if os.path.normpath(key) == os.path.normpath(source)]
            if not keys:
                keys = [key for key in inputs if os.path.basename(key) == os.path.basename(source)]
            if len(keys) != 1:
                failures.append(f"sign-off's report names {len(keys)} inputs called {os.path.basename(source)}")
            elif inputs[keys[0]] != sha256(copy):
                failures.append(f"{copy} differs from the {keys[0]} that sign-off read")
        record("provenance", failures, "the DEF and GDS are those of sign-off's last run")
    guarded("provenance", provenance)

    ports, nets, instances, connections = read_netlist(path(f"{design}.v"), design)
    print(f"netlist: {len(ports)} port bits, {len(nets)} nets, {len(instances)} instances")

    # abstract against the GDS and the netlist
    lef = {}

    def abstract():
        lef.update(read_lef(path(f"{design}.lef"), design))
        check_abstract(lef, path(f"{design}.gds"), args.pin_map, design, def_keepout(args.def_file))
    guarded("abstract", abstract)

    def abstract_ports():
        failures = []
        signal = {name for name, use in lef["use"].items() if use == "SIGNAL"}
        supplies = {name for name, use in lef["use"].items() if use in ("POWER", "GROUND")}
        for name in sorted(set(ports) - signal):
            failures.append(f"netlist port {name} is no signal pin of the LEF")
        for name in sorted(signal - set(ports)):
            failures.append(f"LEF pin {name} is no netlist port")
        lef_direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
        for name in sorted(signal & set(ports)):
            if lef_direction.get(lef["direction"].get(name)) != ports[name]:
                failures.append(f"{name}: LEF {lef['direction'].get(name)}, netlist {ports[name]}")
        if supplies != {"VDD", "VSS"}:
            failures.append(f"supply pins {sorted(supplies)}, expected VDD and VSS")
        record("abstract_ports", failures, f"{len(signal)} signal pins, supplies {sorted(supplies)}")
    guarded("abstract_ports", abstract_ports)

    # constraints
    sdc = {}

    def constraints(mode):
        commands, objects, error = read_sdc(path(f"{design}_{mode}.sdc"))
        failures = []
        if error:
            failures.append(f"not plain SDC: {error}")
        clocks, constant, inputs, outputs = sdc_facts(path(f"{design}_{mode}.sdc"))
        sdc[mode] = (clocks, constant, inputs, outputs)
        for port in sorted(objects["PORT"] - set(ports)):
            failures.append(f"get_ports {port} matches no port of the netlist")
        for pin in sorted(objects["PIN"]):
            instance = pin.rsplit("/", 1)[0]
            if instance not in instances:
                failures.append(f"get_pins {pin} names no instance of the netlist")
        for clock in sorted(objects["CLOCK"] - set(clocks)):
            failures.append(f"get_clocks {clock} names no clock that the file creates")
        if not clocks:
            failures.append("no create_clock")
        record(f"sdc_{mode}", failures,
               f"{len(commands)} commands, clocks {sorted(clocks.items())}, {len(objects['PORT'])} ports named")
    for mode in modes:
        guarded(f"sdc_{mode}", lambda: constraints(mode))

    # timing views against the netlist and the constraints
    arc_means = defaultdict(dict)

    def view(mode, corner):
        library = read_liberty(path(f"{design}_{mode}_{corner}.lib"))
        failures = []
        if list(library["cells"]) != [design]:
            failures.append(f"cells {list(library['cells'])}, expected {design} alone")
            record(f"liberty_{mode}_{corner}", failures)
            return
        voltage = float(library["attributes"].get("nom_voltage", "nan"))
        temperature = float(library["attributes"].get("nom_temperature", "nan"))
        want_voltage, want_temperature = CORNER_CONDITIONS[corner]
        if abs(voltage - want_voltage) > 0.005 or abs(temperature - want_temperature) > 0.5:
            failures.append(f"library at {voltage} V, {temperature} C, expected {want_voltage} V, {want_temperature} C")
        pins = library["cells"][design]["pins"]
        for name in sorted(set(ports) - set(pins)):
            failures.append(f"netlist port {name} has no Liberty pin")
        for name in sorted(set(pins) - set(ports)):
            failures.append(f"Liberty pin {name} is no netlist port")
        for name in sorted(set(pins) & set(ports)):
            if pins[name]["attributes"].get("direction") != ports[name]:
                failures.append(f"{name}: Liberty {pins[name]['attributes'].get('direction')}, netlist {ports[name]}")
        clocks, constant, inputs, outputs = sdc[mode]
        clock_pins = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
        if clock_pins != set(clocks.values()):
            failures.append(f"clock pins {sorted(clock_pins)}, SDC clocks on {sorted(clocks.values())}")
        checked = 0
        delays = []
        for name, pin in pins.items():
            for arc in pin["timing"]:
                related = arc.get("related_pin")
                if related and related not in pins:
                    failures.append(f"{name}: arc related to {related}, which is no pin")
                if arc.get("timing_type") in ("rising_edge", "falling_edge"):
                    delays.extend(arc.get("numbers", []))
        exempt = [pattern for pattern_mode, pattern in (item.split(":", 1) for item in args.no_arcs)
                  if pattern_mode == mode]
        for port in sorted(ports):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in exempt) and pins.get(port, {}).get("timing"):
                failures.append(f"{port} is listed as having no arcs in {mode} but has {len(pins[port]['timing'])}")
        for port, port_clocks in sorted(inputs.items()):
            if port in constant or any(fnmatch.fnmatchcase(port, pattern) for pattern in exempt):
                continue
            kinds = {(arc.get("timing_type"), arc.get("related_pin")) for arc in pins.get(port, {}).get("timing", [])}
            for clock in port_clocks:
                clock_port = clocks.get(clock)
                if not any(kind and kind.startswith(("setup", "recovery")) and related == clock_port
                           for kind, related in kinds):
                    failures.append(f"input {port} has a delay on {clock} but no setup check against {clock_port}")
                checked += 1
        for port, port_clocks in sorted(outputs.items()):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in exempt):
                continue
            kinds = {(arc.get("timing_type"), arc.get("related_pin")) for arc in pins.get(port, {}).get("timing", [])}
            for clock in port_clocks:
                clock_port = clocks.get(clock)
                if not any(kind in ("rising_edge", "falling_edge") and related == clock_port for kind, related in kinds):
                    failures.append(f"output {port} has a delay on {clock} but no clock-to-output arc from {clock_port}")
                checked += 1
        for port in sorted(constant):
            if pins.get(port, {}).get("timing"):
                failures.append(f"{port} is held by case analysis but has timing arcs")
        if delays:
            arc_means[mode][corner] = sum(delays) / len(delays)
        record(f"liberty_{mode}_{corner}", failures,
               f"{len(pins)} pins, {checked} port delays matched by arcs, {voltage} V {temperature} C")
    for mode in modes:
        for corner in corners:
            guarded(f"liberty_{mode}_{corner}", lambda: view(mode, corner))

    def corner_order():
        failures = []
        for mode in modes:
            means = arc_means.get(mode, {})
            ordered = [corner for corner in ("fast", "typical", "slow") if corner in means]
            if len(ordered) < 2:
                failures.append(f"{mode}: clock-to-output arcs of {len(ordered)} corners, too few to compare")
                continue
            for quicker, slower in zip(ordered, ordered[1:]):
                if not means[quicker] < means[slower]:
                    failures.append(f"{mode}: mean clock-to-output {means[quicker]:.3f} ns at {quicker} "
                                    f"is not below {means[slower]:.3f} ns at {slower}")
        record("liberty_corner_order", failures, ", ".join(
            f"{mode} " + " < ".join(f"{corner} {arc_means[mode][corner]:.3f}" for corner in ("fast", "typical", "slow")
                                    if corner in arc_means[mode]) for mode in modes))
    guarded("liberty_corner_order", corner_order)

    # parasitics against the netlist
    scales = {}

    def parasitics(corner):
        header, spef_nets, spef_instances = read_spef(path(f"{design}_{corner}.spef"))
        failures = []
        if header.get("*DESIGN", [""])[0].strip('"') != design:
            failures.append(f"*DESIGN {header.get('*DESIGN')}")
        unit = header.get("*C_UNIT", [])
        if len(unit) != 2:
            failures.append(f"*C_UNIT {unit}")
        else:
            scales[corner] = float(unit[0]) * {"PF": 1.0, "FF": 1e-3}.get(unit[1].upper(), float("nan"))
        for net in sorted(spef_nets - nets):
            failures.append(f"SPEF net {net} is no net of the netlist")
        for net in sorted(net for net in nets - spef_nets if connections.get(net, 0) + (net in ports) >= 2):
            failures.append(f"net {net} with {connections.get(net, 0)} connections has no parasitics")
        for instance in sorted(spef_instances - set(instances)):
            failures.append(f"SPEF instance {instance} is not in the netlist")
        record(f"spef_{corner}", failures,
               f"{len(spef_nets)} nets, C_UNIT {' '.join(unit)}, every connected net of the netlist present")
    for corner in corners:
        guarded(f"spef_{corner}", lambda: parasitics(corner))

    def parasitic_corners():
        failures = []
        ordered = [corner for corner in ("fast", "typical", "slow") if corner in scales]
        if len(ordered) != len(corners):
            failures.append(f"capacitance units of {ordered} only")
        for lower, higher in zip(ordered, ordered[1:]):
            if not scales[lower] < scales[higher]:
                failures.append(f"{lower} capacitance unit {scales[lower]} pF is not below {higher}'s {scales[higher]} pF")
        record("spef_corners", failures, ", ".join(f"{corner} {scales[corner]:g} pF" for corner in ordered))
    guarded("spef_corners", parasitic_corners)

    # workload activity against the netlist, as the power sessions read it
    def activity():
        failures = []
        text = open(path(f"{design}_power.txt")).read()
        sections = re.findall(r"^corner (\S+),.*?\n(.*?)(?=^corner |\Z)", text, re.M | re.S)
        found = {corner for corner, _ in sections}
        for corner in sorted(set(corners) - found):
            failures.append(f"no power report at the {corner} corner")
        for corner, body in sections:
            unannotated = re.search(r"^unannotated\s+(\d+)", body, re.M)
            total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", body, re.M)
            if not unannotated or not total:
                failures.append(f"{corner}: power report without its annotation count or total")
            elif int(unannotated.group(1)):
                failures.append(f"{corner}: {unannotated.group(1)} pins not annotated from the SAIF")
        record("saif_annotation", failures, "every pin annotated at " + ", ".join(sorted(found)))
    guarded("saif_annotation", activity)

    failed = [name for name, passed in results if not passed]
    print(f"check_handoff: {len(results) - len(failed)} passed, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
