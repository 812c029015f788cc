#!/usr/bin/env python3
"""Print the clock census from the tables of scripts/clock_census.tcl, in one or two readings."""

import argparse
import collections
import csv
import json
import math
import os
import sys


def fail(message):
    sys.exit(f"clock_census: FAIL, {message}")


def read_table(folder, name, key):
    path = os.path.join(folder, f"{name}.tsv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if key and not rows:
        fail(f"{path} holds no rows")
    return {row[key]: row for row in rows} if key else rows


def read_info(folder):
    path = os.path.join(folder, "info.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    info = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition("\t")
        info[key] = value
    for key in ("reading", "database", "parasitics", "activity", "clocks", "routed_nets", "seconds"):
        if key not in info:
            fail(f"{path} has no {key}")
    return info


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.info = read_info(folder)
        self.nets = read_table(folder, "nets", "net")
        self.drivers = read_table(folder, "drivers", "instance")
        self.sinks = read_table(folder, "sinks", "pin")
        gates_path = os.path.join(folder, "gates.tsv")
        self.gates = read_table(folder, "gates", "instance") if os.path.getsize(gates_path) else {}
        self.with_power = self.info["activity"] != "none"
        self.clock_set = None
        if os.path.isfile(os.path.join(folder, "clock_set.tsv")):
            self.clock_set = read_table(folder, "clock_set", "instance")

    def driver_power(self, name):
        row = self.drivers[name]
        return sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))

    def net_power(self, name):
        """Power of a net's driver with the net's switching, or the port net's own switching."""
        row = self.nets[name]
        if row["level"] == "0":
            return float(row["port_switching_w"])
        return self.driver_power(row["driver"])

    def sink_power(self, pin):
        return float(self.sinks[pin]["clock_internal_w"])


def mw(value):
    return "-" if value is None else f"{value * 1e3:.3f}"


def short(master):
    return master.replace("sg13g2_", "")


def buffers_needed(loads, fanout):
    """Fewest buffers below a driver that may itself drive fanout loads, for loads sinks."""
    total = 0
    while loads > fanout:
        loads = math.ceil(loads / fanout)
        total += loads
    return total


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(header, widths)))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="tables of the run on the router's database")
    parser.add_argument("--signoff", help="tables of the run on sign-off's database with stock OpenROAD")
    parser.add_argument("--signoff-dir", help="sign-off's folder: power/instances.tsv and report.json")
    parser.add_argument("--fanout", type=int, default=8, help="largest number of loads on a clock net")
    parser.add_argument("--gate-flops", type=int, default=8, help="flops that a clock gate drives itself")
    parser.add_argument("--top", type=int, default=30, help="enable nets listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    router = Run(args.router)
    signoff = Run(args.signoff) if args.signoff else None
    if router.info.get("wires") != "measured":
        fail(f"the router's run in {args.router} did not measure the wires")
    if router.info["reading"] != "router" or (signoff and signoff.info["reading"] != "signoff"):
        fail("the runs are not labelled router and signoff")
    if bool(signoff) != bool(args.signoff_dir):
        fail("--signoff and --signoff-dir go together")
    if signoff and not (router.with_power and signoff.with_power):
        fail("both readings need an activity")
    with_power = router.with_power
    readings = [("signoff", signoff), ("router", router)] if signoff else ([("router", router)] if with_power else [])

    # the two databases must hold the same tree
    if signoff:
        for name in ("nets", "drivers", "sinks", "gates"):
            if set(getattr(router, name)) != set(getattr(signoff, name)):
                difference = set(getattr(router, name)) ^ set(getattr(signoff, name))
                fail(f"the two databases differ in {len(difference)} {name}, as {sorted(difference)[:5]}")
        for pin, row in router.sinks.items():
            if row["held"] == "1" and row["enable_net"] != signoff.sinks[pin]["enable_net"]:
                fail(f"the two runs find other enables for {pin}")

    # sign-off's own figures
    instances = {}
    figures = {}
    if args.signoff_dir:
        path = os.path.join(args.signoff_dir, "power", "instances.tsv")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                instances[row["instance"]] = float(row["total_w"])
        if not instances:
            fail(f"{path} holds no rows")
        path = os.path.join(args.signoff_dir, "report.json")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        figures = json.load(open(path)).get("figures", {})
        for key in ("clock_power_mw", "power_mw"):
            if key not in figures:
                fail(f"{path} has no {key}")

    lines = []
    summary = []
    left_out = []
    lines.append("Clock census")
    lines.append("")
    for label, run in [("router", router)] + ([("signoff", signoff)] if signoff else []):
        info = run.info
        lines.append(f"{label} run: {info['database']}")
        lines.append(f"  parasitics {info['parasitics']}, activity {info['activity']}, "
                     f"{info['routed_nets']} of {len(run.nets)} tree nets routed, {info['seconds']} s")
    if args.signoff_dir:
        lines.append(f"sign-off folder: {os.path.abspath(args.signoff_dir)}")
    if not with_power:
        left_out += ["power of every level, gate and sink (no activity or extracted parasitics)",
                     "enable static probabilities of the gates", "held registers (no activity)"]
    if not signoff and with_power:
        left_out.append("sign-off's reading (no run on sign-off's database)")
    if not args.signoff_dir:
        left_out.append("reconciliation with sign-off's clock_power_mw (no sign-off folder)")
    if int(router.info.get("unmeasured_patches", "0")):
        left_out.append(f"{router.info['unmeasured_patches']} pin patches of the routed wires")
    if int(router.info["routed_nets"]) < len(router.nets):
        left_out.append(f"routed wire of {len(router.nets) - int(router.info['routed_nets'])} nets, "
                        "given as a spanning tree over their pins instead")
    lines.append("left out: " + ("; ".join(left_out) if left_out else "nothing"))
    lines.append("")
    lines.append("Wire lengths are read from the routed shapes of each net in the router's database: a segment")
    lines.append("wider than its layer's default width is on the wide rule, the rest (pin patches included) is")
    lines.append("default width. An unrouted net gets a rectilinear spanning tree over its pin centres, counted")
    lines.append("as wide where the net carries the non-default rule. Power is in mW at the workload; a level's")
    lines.append("power is its drivers' own power with the switching power of the nets they drive (level 0: the")
    lines.append("port net's switching), and the sinks' columns are the internal power of the flops' and macros'")
    lines.append("clock pins on that level's nets, with every other pin of the sink made quiet.")

    # section 1: levels
    lines.append("")
    lines.append("1. Tree levels")
    by_level = collections.defaultdict(list)
    for name, row in router.nets.items():
        by_level[(row["port"], int(row["level"]))].append(name)
    clocks = router.info["clocks"].split()
    totals = {}
    for clock in clocks:
        levels = sorted(level for port, level in by_level if port == clock)
        lines.append("")
        lines.append(f"{clock}")
        header = ["level", "nets", "drivers", "types", "sinks", "drv_loads", "wide_um", "default_um", "cap_pf"]
        for label, _ in readings:
            header += [f"tree_{label}", f"pins_{label}"]
        rows = []
        clock_total = collections.Counter()
        for level in levels:
            nets = by_level[(clock, level)]
            drivers = [router.nets[net]["driver"] for net in nets if level > 0]
            types = collections.Counter(short(router.drivers[name]["master"]) for name in drivers)
            classes = collections.Counter(router.drivers[name]["class"] for name in drivers)
            sinks = [pin for pin, row in router.sinks.items() if row["port"] == clock and int(row["level"]) == level]
            wide = sum(float(router.nets[net]["wide_um"]) for net in nets)
            default = sum(float(router.nets[net]["default_um"]) for net in nets)
            cap = sum(float(router.nets[net]["cap_f"]) for net in nets)
            sink_loads = sum(int(router.nets[net]["sink_loads"]) for net in nets)
            driver_loads = sum(int(router.nets[net]["driver_loads"]) for net in nets)
            row = [level, len(nets), len(drivers), " ".join(f"{k}:{v}" for k, v in sorted(types.items())) or "port",
                   sink_loads, driver_loads, f"{wide:.0f}", f"{default:.0f}", f"{cap * 1e12:.3f}"]
            figures_here = {}
            for label, run in readings:
                tree = sum(run.net_power(net) for net in nets)
                pins = sum(run.sink_power(pin) for pin in sinks)
                row += [mw(tree), mw(pins)]
                figures_here[label] = (tree, pins)
                clock_total[f"tree_{label}"] += tree
                clock_total[f"pins_{label}"] += pins
            rows.append(row)
            for key, value in (("nets", len(nets)), ("drivers", len(drivers)), ("sinks", sink_loads),
                               ("driver_loads", driver_loads), ("wide", wide), ("default", default)):
                clock_total[key] += value
            for kind in ("buffer", "inverter", "gate", "mux", "delay", "logic"):
                clock_total[kind] += classes.get(kind, 0)
            text = (f"census: level {clock} {level} nets {len(nets)} drivers {len(drivers)} "
                    f"buffers {classes.get('buffer', 0)} inverters {classes.get('inverter', 0)} "
                    f"gates {classes.get('gate', 0)} other {len(drivers) - classes.get('buffer', 0) - classes.get('inverter', 0) - classes.get('gate', 0)} "
                    f"sinks {sink_loads} driver_loads {driver_loads} wide_um {wide:.0f} default_um {default:.0f}")
            for label, (tree, pins) in figures_here.items():
                text += f" tree_{label}_mw {tree * 1e3:.4f} pins_{label}_mw {pins * 1e3:.4f}"
            summary.append(text)
        total_row = ["all", clock_total["nets"], clock_total["drivers"], "", clock_total["sinks"],
                     clock_total["driver_loads"], f"{clock_total['wide']:.0f}", f"{clock_total['default']:.0f}", ""]
        for label, _ in readings:
            total_row += [mw(clock_total[f"tree_{label}"]), mw(clock_total[f"pins_{label}"])]
        rows.append(total_row)
        table(lines, header, rows)
        totals[clock] = clock_total

    # totals and reconciliation
    lines.append("")
    grand = collections.Counter()
    for clock_total in totals.values():
        grand.update(clock_total)
    lines.append(f"Tree: {grand['drivers']} drivers ({grand['buffer']} buffers, {grand['inverter']} inverters, "
                 f"{grand['gate']} clock gates, {grand['mux']} muxes, {grand['delay']} delay cells, "
                 f"{grand['logic']} other cells), {grand['sinks']} sinks "
                 f"({sum(1 for row in router.sinks.values() if row['kind'] == 'flop')} flop clock pins, "
                 f"{sum(1 for row in router.sinks.values() if row['kind'] == 'macro')} macro clock pins), "
                 f"{grand['nets']} nets, {sum(1 for row in router.nets.values() if row['ndr'] == '1')} on the wide rule, "
                 f"wire {grand['wide']:.0f} um wide and {grand['default']:.0f} um default.")
    port_nets = [name for name, row in router.nets.items() if row["level"] == "0"]
    total_text = (f"census: total drivers {grand['drivers']} buffers {grand['buffer']} gates {grand['gate']} "
                  f"sinks {grand['sinks']} nets {grand['nets']} wide_um {grand['wide']:.0f} default_um {grand['default']:.0f}")
    for label, run in readings:
        drivers = sum(run.driver_power(name) for name in run.drivers)
        ports = sum(run.net_power(name) for name in port_nets)
        pins = sum(run.sink_power(pin) for pin in run.sinks)
        lines.append(f"{label} reading: drivers with their nets {mw(drivers)} mW, port nets {mw(ports)} mW, "
                     f"sinks' clock pins {mw(pins)} mW, all {mw(drivers + ports + pins)} mW")
        total_text += f" drivers_{label}_mw {drivers * 1e3:.4f} ports_{label}_mw {ports * 1e3:.4f} pins_{label}_mw {pins * 1e3:.4f}"
    summary.append(total_text)

    if args.signoff_dir:
        missing = [name for name in router.drivers if name not in instances]
        if missing:
            fail(f"{len(missing)} tree drivers are not in sign-off's instances.tsv, as {missing[:5]}")
        listed = sum(instances[name] for name in router.drivers)
        recomputed = sum(signoff.driver_power(name) for name in signoff.drivers)
        difference = 100.0 * (recomputed - listed) / listed
        lines.append(f"sign-off's instances.tsv gives the tree drivers {mw(listed)} mW; stock OpenROAD on sign-off's "
                     f"database gives {mw(recomputed)} mW ({difference:+.4f}%)")
        if abs(difference) > 0.1:
            fail(f"the sign-off reading of the drivers misses instances.tsv by {difference:+.4f}%")
        clock_power = figures["clock_power_mw"] * 1e-3
        gap = listed - clock_power
        lines.append(f"sign-off's clock_power_mw is {mw(clock_power)} mW; the tree drivers differ by "
                     f"{gap * 1e3:+.4f} mW ({100.0 * gap / clock_power:+.3f}%)")
        if signoff.clock_set is None:
            fail("the sign-off run wrote no clock_set.tsv (CENSUS_MODE_SDC)")
        clock_set = set(signoff.clock_set)
        only_set = sorted(clock_set - set(router.drivers))
        only_tree = sorted(set(router.drivers) - clock_set)
        set_power = sum(instances[name] for name in clock_set)
        lines.append(f"sign-off's clock grouping ({len(clock_set)} instances with a clock on an output) sums to "
                     f"{mw(set_power)} mW in instances.tsv")
        if abs(set_power - clock_power) > 1e-3 * clock_power:
            fail(f"the clock grouping does not repeat clock_power_mw: {mw(set_power)} against {mw(clock_power)} mW")
        for title, names in (("in sign-off's grouping, not in the tree", only_set),
                             ("in the tree, not in sign-off's grouping", only_tree)):
            power = sum(instances[name] for name in names)
            masters = collections.Counter(signoff.clock_set[name]["master"] if name in signoff.clock_set
                                          else router.drivers[name]["master"] for name in names)
            lines.append(f"  {title}: {len(names)} instances, {mw(power)} mW"
                         + (f" ({', '.join(f'{short(k)} {v}' for k, v in masters.most_common())}: "
                            f"{', '.join(names[:6])}{' ...' if len(names) > 6 else ''})" if names else ""))
        lines.append(f"  The port nets' switching ({mw(sum(signoff.net_power(name) for name in port_nets))} mW) has no "
                     "instance, so sign-off's figure leaves it out, and so do the flops' and macros' clock pins,")
        lines.append("  which sign-off books to the flop or macro.")
        summary.append(f"census: reconcile clock_power_mw {figures['clock_power_mw']:.4f} tree_drivers_mw {listed * 1e3:.4f} "
                       f"difference_mw {gap * 1e3:+.4f} grouping_only {len(only_set)} tree_only {len(only_tree)}")

    # floor
    fanout = args.fanout
    lines.append("")
    lines.append(f"Floor: the fewest drivers under a fanout of {fanout} loads a net, with every clock gate and")
    lines.append(f"other logic cell of the tree kept, a gate driving at most {args.gate_flops} flops itself (more")
    lines.append("take ceil(sinks/8) leaf buffers behind it, and buffers above them while those are more than 8),")
    lines.append("and the same from each clock port to its ungated sinks and top gates.")
    children = collections.Counter()
    for row in router.sinks.values():
        children[(row["port"], row["gate"])] += 1
    fixed = [name for name, row in router.drivers.items() if row["class"] not in ("buffer", "inverter", "delay")]
    for name in fixed:
        row = router.drivers[name]
        children[(row["port"], row["gate"])] += 1
    floor_leaf = floor_upper = 0
    for (port, gate), count in children.items():
        limit = args.gate_flops if gate else fanout
        if count <= limit:
            continue
        leaf = math.ceil(count / fanout)
        floor_leaf += leaf
        floor_upper += buffers_needed(leaf, fanout)
    repeaters = [name for name in router.drivers if name not in fixed]
    leaf_actual = [name for name in repeaters if int(router.nets[router.drivers[name]["net"]]["sink_loads"]) > 0]
    upper_actual = [name for name in repeaters if name not in leaf_actual]
    wide_actual = [name for name in repeaters if router.nets[router.drivers[name]["net"]]["ndr"] == "1"]
    gates_over = sum(1 for name, row in router.gates.items()
                     if int(row["flops"]) + int(row["macro_pins"]) + int(row["gates"]) > args.gate_flops)
    floor = len(fixed) + floor_leaf + floor_upper
    surplus = len(router.drivers) - floor
    header = ["", "fixed", "leaf buffers", "upper buffers", "all"]
    rows = [["tree", len(fixed), len(leaf_actual), len(upper_actual), len(router.drivers)],
            ["floor", len(fixed), floor_leaf, floor_upper, floor],
            ["surplus", 0, len(leaf_actual) - floor_leaf, len(upper_actual) - floor_upper, surplus]]
    table(lines, header, rows)
    lines.append(f"Leaf buffers drive at least one sink, upper buffers only drivers. {gates_over} of {len(router.gates)} "
                 f"gates serve more than {args.gate_flops} loads. {len(wide_actual)} buffers drive wide-rule nets, "
                 f"against {floor_upper} upper buffers in the floor, so {len(wide_actual) - floor_upper} of the surplus "
                 "sit on wide nets if the floor's upper buffers are the only wide-rule drivers.")
    lines.append("")
    lines.append("Floor by level: each level's clock gates and other logic cells, and its buffer-driven nets' loads")
    lines.append(f"over {fanout} (the fewest drivers that level needs for the loads it has)")
    header = ["clock", "level", "drivers", "fixed", "buffer_loads", "floor", "surplus", "wide_drivers"]
    rows = []
    for clock in clocks:
        for level in sorted(level for port, level in by_level if port == clock and level > 0):
            nets = by_level[(clock, level)]
            drivers = [router.nets[net]["driver"] for net in nets]
            fixed_here = [name for name in drivers if name in fixed]
            loads = sum(int(router.nets[router.drivers[name]["net"]]["sink_loads"])
                        + int(router.nets[router.drivers[name]["net"]]["driver_loads"])
                        for name in drivers if name not in fixed)
            need = len(fixed_here) + math.ceil(loads / fanout)
            wide = sum(1 for net in nets if router.nets[net]["ndr"] == "1")
            rows.append([clock, level, len(drivers), len(fixed_here), loads, need, len(drivers) - need, wide])
            summary.append(f"census: floor {clock} {level} drivers {len(drivers)} floor {need} surplus {len(drivers) - need}")
    table(lines, header, rows)
    summary.append(f"census: floor total drivers {len(router.drivers)} floor {floor} surplus {surplus} "
                   f"leaf_surplus {len(leaf_actual) - floor_leaf} upper_surplus {len(upper_actual) - floor_upper} "
                   f"wide_drivers {len(wide_actual)} gates_over_{args.gate_flops} {gates_over}")

    # section 2: gates
    lines.append("")
    lines.append("2. Clock gates")
    lines.append("Sinks behind each gate through buffers, down to the next gate; enable is the static probability")
    lines.append("of the GATE pin (share of the workload's time it is high); power is the gate, the buffers behind")
    lines.append("it with their nets, and the clock pins of its sinks.")
    below = collections.defaultdict(list)
    for name, row in router.drivers.items():
        if row["gate"]:
            below[row["gate"]].append(name)
    pins_below = collections.defaultdict(list)
    for pin, row in router.sinks.items():
        if row["gate"]:
            pins_below[row["gate"]].append(pin)
    header = ["gate", "unit", "clock", "level", "flops", "macro_pins", "gates", "buffers", "enable"]
    for label, _ in readings:
        header.append(f"power_{label}")
    rows = []
    gate_total = collections.Counter()
    for name in sorted(router.gates, key=lambda gate: (router.gates[gate]["unit"], gate)):
        row = router.gates[name]
        line = [name, row["unit"], row["port"], row["level"], row["flops"], row["macro_pins"], row["gates"],
                row["drivers"], f"{float(row['enable_duty']):.3f}" if row["enable_duty"] else "-"]
        for label, run in readings:
            power = run.driver_power(name) + sum(run.driver_power(driver) for driver in below[name]
                                                  if run.drivers[driver]["class"] != "gate")
            power += sum(run.sink_power(pin) for pin in pins_below[name])
            line.append(mw(power))
            gate_total[label] += power
        rows.append(line)
        gate_total["flops"] += int(row["flops"])
        gate_total["macro_pins"] += int(row["macro_pins"])
    table(lines, header, rows)
    text = f"census: gates {len(router.gates)} flops {gate_total['flops']} macro_pins {gate_total['macro_pins']}"
    for label, _ in readings:
        text += f" power_{label}_mw {gate_total[label] * 1e3:.4f}"
    summary.append(text)

    # section 3: held registers
    lines.append("")
    lines.append("3. Registers that hold through the workload and that no clock gate serves")
    if not with_power:
        lines.append("Not measured: the run has no activity.")
    else:
        held = {pin: row for pin, row in router.sinks.items() if row["held"] == "1"}
        lines.append(f"{len(held)} registers: no output toggles in the workload, and the clock pin is reached from "
                     "the port through buffers only.")
        lines.append("enable: D comes back from Q through a select net at one of whose values D equals Q in every")
        lines.append("input state (the port reset held at its workload value); feedback: Q comes back but no such net")
        lines.append("was found within three cells; constant: D from a tie cell; other: neither. Reset: asynchronous")
        lines.append("(RESET_B on a reset net), port (the port reset in D), none (RESET_B tied high).")

        def group(key_of, title):
            groups = collections.defaultdict(list)
            for pin, row in held.items():
                groups[key_of(row)].append(pin)
            header = [title, "registers"] + [f"pins_{label}" for label, _ in readings]
            rows = []
            for key in sorted(groups):
                rows.append([key, len(groups[key])] + [mw(sum(run.sink_power(pin) for pin in groups[key]))
                                                       for _, run in readings])
            rows.append(["all", len(held)] + [mw(sum(run.sink_power(pin) for pin in held)) for _, run in readings])
            lines.append("")
            table(lines, header, rows)
            return groups

        group(lambda row: row["unit"], "unit")
        by_kind = group(lambda row: row["enable_kind"], "enable")
        by_reset = group(lambda row: row["reset_kind"], "reset")
        group(lambda row: f"{row['enable_kind']}, {row['reset_kind']}", "enable, reset")
        lines.append("")
        lines.append(f"Enable nets shared by the most held registers (top {args.top}), by count and then by the router's")
        lines.append("reading, with one register behind each; enable is the share of the workload in which it loads")
        enables = collections.defaultdict(list)
        for pin, row in held.items():
            if row["enable_kind"] == "enable":
                enables[row["enable_net"]].append(pin)
        ranked = sorted(enables, key=lambda net: (-len(enables[net]),
                                                  -sum(router.sink_power(pin) for pin in enables[net]), net))
        header = ["enable_net", "registers", "units", "enable", "resets"] + [f"pins_{label}" for label, _ in readings] \
            + ["register"]
        rows = []
        for net in ranked[:args.top]:
            pins = enables[net]
            duties = {held[pin]["enable_duty"] for pin in pins}
            units = sorted({held[pin]["unit"] for pin in pins})
            resets = collections.Counter(held[pin]["reset_kind"] for pin in pins)
            rows.append([net, len(pins), " ".join(units), "/".join(f"{float(duty):.3f}" for duty in sorted(duties)),
                         " ".join(f"{k}:{v}" for k, v in sorted(resets.items()))]
                        + [mw(sum(run.sink_power(pin) for pin in pins)) for _, run in readings]
                        + [min(pins, key=len).rsplit("/", 1)[0]])
            summary.append(f"census: enable {net} registers {len(pins)} probability "
                           f"{'/'.join(f'{float(duty):.4f}' for duty in sorted(duties))} "
                           f"pins_router_mw {sum(router.sink_power(pin) for pin in pins) * 1e3:.4f}")
        table(lines, header, rows)
        text = (f"census: held {len(held)} " + " ".join(f"{kind} {len(pins)}" for kind, pins in sorted(by_kind.items()))
                + " " + " ".join(f"reset_{kind} {len(pins)}" for kind, pins in sorted(by_reset.items()))
                + f" enable_nets {len(enables)}")
        for label, run in readings:
            text += f" pins_{label}_mw {sum(run.sink_power(pin) for pin in held) * 1e3:.4f}"
        summary.append(text)

    summary.append("census: left_out " + ("; ".join(left_out) if left_out else "nothing"))
    lines.append("")
    lines.append("4. Summary")
    lines.extend(summary)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in summary if not line.startswith("census: enable ")))
    print(f"clock_census: PASS, {args.out}")


if __name__ == "__main__":
    main()
