#!/usr/bin/env python3
"""Side-by-side simulation of a previous and the new RTL, compared register by register each cycle."""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from io import BytesIO
from pathlib import Path

PREFIX = "previous_"
BENCH_INSTANCE = "dut"
PREVIOUS_INSTANCE = "previous"
CHECKER_INSTANCE = "u_side_by_side"
POWER_UPS = ("x", "ones", "zeros")
RESET_CYCLES = 8
MEMORY_INTERVAL = 1024
GROUP = 64

# The bench does not expect the extra reset and often waits for its watchdog, so the comparison
# ends this many cycles after the reset, which is longer than the whole MBIST test.
AFTER_RESET_CYCLES = 30000
CELL_PREFIX = "sg13g2_"
MACRO_PREFIX = "RM_"
MBIST_MODULE = "fbist_mbist"
MBIST_TEST = "mbist"

# Cycles spent in a state before the extra reset goes in. IDLE counts only once MBIST has run.
RESET_DEPTH = {"IDLE": 2, "ENTER": 2, "MARCH": 1000, "LEAVE": 4}

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assign", "assert", "begin", "case", "else",
    "end", "for", "foreach", "function", "genvar", "if", "initial", "input", "localparam", "logic",
    "module", "output", "parameter", "return", "task", "typedef", "unique", "wire", "while", "property",
}


class CheckError(Exception):
    pass


# SystemVerilog text

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching(text, start, opening, closing):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise CheckError(f"unbalanced '{opening}' at offset {start}")


def block_end(text, start):
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise CheckError("begin without end")


class Module:
    def __init__(self, name, body, path):
        self.name = name
        self.body = body
        self.path = path
        self.registers = set()
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.arrays = []
        self.enum_registers = set()


def parse_modules(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(2), path)
    return modules


def find_registers(module):
    body = module.body
    for match in re.finditer(r"\balways_ff\b|\balways\s*(?=@\s*\(\s*(?:posedge|negedge)\b)", body):
        at = body.find("@", match.end())
        paren = body.find("(", at)
        after = matching(body, paren, "(", ")") + 1
        rest = body[after:].lstrip()
        if not rest.startswith("begin"):
            line = module.body[:match.start()].count("\n") + 1
            raise CheckError(f"{module.path}: clocked block in {module.name} near line {line} is not a "
                             "begin-end block")
        start = body.index("begin", after)
        block = body[start:block_end(body, start)]
        for target in re.finditer(r"(?:^|[;)]|\bbegin\b|\belse\b|\bend\b)\s*(\{[^}]*\}|[A-Za-z_]\w*)"
                                  r"(?:\s*\[[^\]]*\])*\s*<=(?!=)", block, re.M):
            names = re.findall(r"[A-Za-z_]\w*", target.group(1))
            module.registers.update(names)
    enum_types = re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", body)
    for kind in enum_types:
        module.enum_registers.update(re.findall(rf"^\s*{kind}\s+(\w+)\s*;", body, re.M))


def find_instances(module, known):
    body = module.body
    for match in re.finditer(r"\b([A-Za-z_]\w*)\s*(#\s*\()?", body):
        kind = match.group(1)
        if kind in KEYWORDS:
            continue
        position = match.end()
        if match.group(2):
            position = matching(body, match.end() - 1, "(", ")") + 1
        name = re.match(r"\s*([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)?\(", body[position:])
        if not name or name.group(1) in KEYWORDS:
            continue
        if kind in known:
            module.instances[name.group(1)] = kind
        elif kind.startswith(CELL_PREFIX):
            module.instances[name.group(1)] = None
        else:
            module.instances[name.group(1)] = "?" + kind


def find_ports(module):
    header = module.body[:module.body.find(");")]
    module.outputs = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", header)
    module.inputs = re.findall(r"\binput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", header)


def find_arrays(module, design_module):
    for match in re.finditer(r"^\s*logic\s*(?:\[[^\]]*\]\s*)*(\w+)\s*\[[^\]]+\]\s*;", module.body, re.M):
        if re.search(rf"\b{match.group(1)}\s*\[[^\]]*\]\s*<=", module.body):
            if design_module:
                raise CheckError(f"{module.path}: register array {match.group(1)} in {module.name}, which "
                                 "the comparison does not take")
            module.arrays.append(match.group(1))


def state_names(module):
    enums = {}
    for match in re.finditer(r"typedef\s+enum\b[^{]*\{([^}]*)\}\s*(\w+)\s*;", module.body):
        names = []
        value = 0
        for item in match.group(1).split(","):
            item = item.strip()
            if "=" in item:
                item, number = (part.strip() for part in item.split("=", 1))
                value = int(re.sub(r"^\d*'[dD]?", "", number))
            names.append((item, value))
            value += 1
        enums[match.group(2)] = names
    found = []
    for kind, names in enums.items():
        for variable in re.findall(rf"^\s*{kind}\s+(\w+)\s*;", module.body, re.M):
            if variable in module.registers:
                found.append((variable, names))
    if len(found) != 1:
        raise CheckError(f"{module.path}: expected one state register of an enum type in {module.name}, "
                         f"found {len(found)}")
    return found[0]


# elaborated hierarchy from the probe's dump

class Scope:
    def __init__(self, name):
        self.name = name
        self.children = []
        self.variables = {}


def read_hierarchy(vcd_path):
    root = Scope("")
    stack = [root]
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope = Scope(words[2])
                stack[-1].children.append(scope)
                stack.append(scope)
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                stack[-1].variables[words[4]] = int(words[2])
            elif words[0] == "$enddefinitions":
                return root
    raise CheckError(f"{vcd_path}: no end of definitions")


def child(scope, name):
    for item in scope.children:
        if item.name == name:
            return item
    raise CheckError(f"no scope {name} under {scope.name or 'the root'}")


class Inventory:
    def __init__(self):
        self.registers = {}
        self.outputs = {}
        self.arrays = []
        self.modules = {}
        self.found = {}
        self.paths = []
        self.enums = set()


def walk(scope, module_name, path, modules, inventory, instance=True):
    module = modules[module_name]
    inventory.modules.setdefault(module_name, 0)
    for name, width in scope.variables.items():
        if name in module.registers:
            inventory.registers[path + name] = width
            inventory.found.setdefault(module_name, set()).add(name)
            if name in module.enum_registers:
                inventory.enums.add(path + name)
    if instance:
        inventory.paths.append((path, module_name))
        if path == "" or module.name.startswith(MACRO_PREFIX):
            for name in module.outputs:
                if name in scope.variables:
                    inventory.outputs[path + name] = scope.variables[name]
        for name in module.arrays:
            inventory.arrays.append(path + name)
    for item in scope.children:
        base = re.sub(r"\[\d+\]$", "", item.name)
        if base in module.instances:
            kind = module.instances[base]
            if kind is not None and kind.startswith("?"):
                raise CheckError(f"{path}{item.name} is an instance of {kind[1:]}, whose source is not read")
            if kind is not None:
                inventory.modules[kind] = inventory.modules.get(kind, 0) + 1
                walk(item, kind, path + item.name + ".", modules, inventory)
        else:
            walk(item, module_name, path + item.name + ".", modules, inventory, instance=False)


# sources

def file_list_entries(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            entries.append(os.path.expandvars(line))
    for entry in entries:
        if "$" in entry:
            raise CheckError(f"{path}: unexpanded variable in {entry}")
    return entries


def previous_sources(reference, out):
    try:
        design = json.loads(subprocess.run(["git", "show", f"{reference}:design.json"], check=True,
                                           capture_output=True, text=True).stdout)
        archive = subprocess.run(["git", "archive", "--format=tar", reference, "rtl"], check=True,
                                 capture_output=True).stdout
    except subprocess.CalledProcessError as error:
        raise CheckError(f"git cannot give rtl/ of {reference}: {error.stderr.strip()}")
    folder = out / "previous"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    with tarfile.open(fileobj=BytesIO(archive)) as tar:
        tar.extractall(folder)
    files = [folder / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"{reference}: {path.relative_to(folder)} of its design file is not in rtl/")

    # Rename every module and package of the previous copy, so both copies elaborate together.
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", path.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path in files:
        path.write_text(pattern.sub(lambda match: PREFIX + match.group(1), path.read_text()))
    return files, design["top"]


def new_sources(design, out, patch):
    folder = out / "new"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree("rtl", folder / "rtl")
    if patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(folder),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    files = [folder / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path}: no such file")
    return files


def bench_connections(bench_path):
    text = strip_comments(Path(bench_path).read_text())
    match = re.search(rf"\b{BENCH_INSTANCE}\s*\(", text)
    if not match:
        raise CheckError(f"{bench_path}: no instance {BENCH_INSTANCE}")
    start = match.end() - 1
    body = text[start + 1:matching(text, start, "(", ")")]
    connections = {}
    for port in re.finditer(r"\.(\w+)\s*\(", body):
        close = matching(body, port.end() - 1, "(", ")")
        connections[port.group(1)] = body[port.end():close].strip()
    header = text[text.rfind(";", 0, match.start()) + 1:match.start()]
    return connections, header


# generated SystemVerilog

def bind_text(bench_top, previous_top, header, connections, inputs, outputs):
    # The previous copy takes the bench's own parameter text, which names the bench's constants.
    parameters = re.sub(rf"^\s*{previous_top[len(PREFIX):]}\b", "", header).rstrip()
    missing = [name for name in inputs if name not in connections]
    if missing:
        raise CheckError(f"the bench drives no {', '.join(missing)} of the previous top")
    ports = [f"  .{name} ({connections[name]})" for name in inputs]
    ports += [f"  .{name} ()" for name in outputs]
    return (f"// previous RTL beside the bench's {BENCH_INSTANCE}, on the same inputs\n"
            f"bind {bench_top} {previous_top}{parameters}\n  {PREVIOUS_INSTANCE} (\n"
            + ",\n".join(ports) + "\n);\n")


def probe_text(bench_top, vcd):
    return (f"module side_by_side_probe;\n"
            f"  initial begin\n"
            f"    $dumpfile(\"{vcd}\");\n"
            f"    $dumpvars(0, {bench_top}.{BENCH_INSTANCE});\n"
            f"    $dumpvars(0, {bench_top}.{PREVIOUS_INSTANCE});\n"
            f"    #1;\n"
            f"    $display(\"side by side probe done\");\n"
            f"    $finish;\n"
            f"  end\n"
            f"endmodule\n\n"
            f"bind {bench_top} side_by_side_probe {CHECKER_INSTANCE} ();\n")


def checker_text(bench_top, registers, enums, outputs, arrays, state_path, states):
    new = f"{bench_top}.{BENCH_INSTANCE}"
    old = f"{bench_top}.{PREVIOUS_INSTANCE}"
    lines = [
        "module side_by_side_check;",
        "  longint cycle;",
        "  int differences;",
        "  string power_up;",
        "  int reset_state;",
        "  string reset_name;",
        "  int reset_depth;",
        "  bit mbist_seen;",
        "  int state_cycles;",
        "  longint reset_cycle;",
        "  bit reset_active;",
        "  bit reset_done;",
        "  bit bench_reset_seen;",
        "  bit armed;",
        "",
        "  task automatic differ(string name, string new_value, string previous_value);",
        "    differences++;",
        "    if (differences <= 20)",
        "      $display(\"difference: cycle %0d time %0.3f ns %s new %s previous %s\", cycle, $realtime, name,",
        "               new_value, previous_value);",
        "  endtask",
        "",
        "  task automatic stop_on_difference(string where);",
        "    if (differences > 0) begin",
        "      $display(\"side by side: %0d differences %s at cycle %0d\", differences, where, cycle);",
        "      $finish;",
        "    end",
        "  endtask",
        "",
    ]

    # Filled power-up, compiled only for the runs that use it, since a register that may be forced
    # simulates several times slower.
    lines += ["`ifdef SIDE_BY_SIDE_FILL"]
    for value in ("ones", "zeros"):
        fill = "'1" if value == "ones" else "'0"
        lines += [f"  task automatic power_up_{value};"]
        for path in registers:
            for copy in (new, old):
                # an enum register takes the fill only through a cast to its own type
                if path in enums:
                    lines.append(f"    force {copy}.{path} = type({copy}.{path})'({fill});")
                else:
                    lines.append(f"    force {copy}.{path} = {fill};")
        for path in registers:
            lines += [f"    release {new}.{path};", f"    release {old}.{path};"]
        for path in arrays:
            for copy in (new, old):
                lines += [f"    foreach ({copy}.{path}[index])", f"      {copy}.{path}[index] = {fill};"]
        lines += ["  endtask", ""]
    lines += ["`endif", ""]

    lines += [
        "  initial begin",
        "    cycle = 0;",
        "    differences = 0;",
        "    mbist_seen = 0;",
        "    state_cycles = 0;",
        "    reset_active = 0;",
        "    reset_done = 0;",
        "    bench_reset_seen = 0;",
        "    armed = 0;",
        "    if (!$value$plusargs(\"side_by_side_power_up=%s\", power_up))",
        "      power_up = \"x\";",
        "    if (!$value$plusargs(\"side_by_side_reset_state=%d\", reset_state))",
        "      reset_state = -1;",
        "    if (!$value$plusargs(\"side_by_side_reset_name=%s\", reset_name))",
        "      reset_name = \"\";",
        "    if (!$value$plusargs(\"side_by_side_reset_depth=%d\", reset_depth))",
        "      reset_depth = 1;",
        "`ifdef SIDE_BY_SIDE_FILL",
        "    if (power_up == \"ones\")",
        "      power_up_ones();",
        "    else if (power_up == \"zeros\")",
        "      power_up_zeros();",
        "    else",
        "      $fatal(1, \"side by side: power-up %s in the filled build\", power_up);",
        "`else",
        "    if (power_up != \"x\")",
        "      $fatal(1, \"side by side: power-up %s needs the filled build\", power_up);",
        "`endif",
        f"    $display(\"side by side: comparing {len(registers)} registers, {len(outputs)} outputs and "
        f"{len(arrays)} memory arrays, power-up %s\", power_up);",
        "  end",
        "",
        f"  always @(posedge {bench_top}.clk)",
        "    cycle++;",
        "",
    ]

    # every register after each rising clk edge, which includes every aclk edge
    # Registers are compared in groups first, since one test of a wide concatenation is far cheaper
    # than hundreds of small ones.
    lines += [f"  always @(negedge {bench_top}.clk) begin"]
    compared = list(registers) + list(outputs)
    for first in range(0, len(compared), GROUP):
        group = compared[first:first + GROUP]
        lines.append(f"    if ({{{', '.join(f'{new}.{path}' for path in group)}}} !==")
        lines.append(f"        {{{', '.join(f'{old}.{path}' for path in group)}}}) begin")
        for path in group:
            lines += [f"      if ({new}.{path} !== {old}.{path})",
                      f"        differ(\"{path}\", $sformatf(\"%h\", {new}.{path}), "
                      f"$sformatf(\"%h\", {old}.{path}));"]
        lines.append("    end")
    lines += ["    if (cycle % " + str(MEMORY_INTERVAL) + " == 0)", "      compare_memories();",
              "    stop_on_difference(\"after a rising clk edge\");"]

    # extra core reset in one MBIST state
    lines += [
        f"    if (reset_done && cycle >= reset_cycle + {RESET_CYCLES + AFTER_RESET_CYCLES}) begin",
        "      $display(\"side by side: run ended %0d cycles after the extra reset\", cycle - reset_cycle);",
        "      $finish;",
        "    end",
        "    if (reset_state >= 0 && !reset_done) begin",
        "      if (reset_active) begin",
        f"        if (cycle >= reset_cycle + {RESET_CYCLES}) begin",
        f"          release {new}.rst_n;",
        f"          release {old}.rst_n;",
        "          reset_active = 0;",
        "          reset_done = 1;",
        "          $display(\"side by side: extra core reset released at cycle %0d\", cycle);",
        "        end",
        "      end else if (armed) begin",
        f"        if ({new}.{state_path} != {states[0][1]})",
        "          mbist_seen = 1;",
        f"        if ({new}.{state_path} === reset_state && (reset_state != {states[0][1]} || mbist_seen))",
        "          state_cycles++;",
        "        else",
        "          state_cycles = 0;",
        "        if (state_cycles == reset_depth) begin",
        f"          force {new}.rst_n = 1'b0;",
        f"          force {old}.rst_n = 1'b0;",
        "          reset_active = 1;",
        "          reset_cycle = cycle;",
        "          $display(\"side by side: extra core reset in MBIST state %s at cycle %0d\", reset_name, cycle);",
        "        end",
        f"      end else if (bench_reset_seen && {bench_top}.rst_n === 1'b1) begin",
        "        armed = 1;",
        f"      end else if ({bench_top}.rst_n === 1'b0) begin",
        "        bench_reset_seen = 1;",
        "      end",
        "    end",
        "  end",
        "",
    ]

    lines += ["  task automatic compare_memories;"]
    for path in arrays:
        lines += [f"    foreach ({new}.{path}[index])",
                  f"      if ({new}.{path}[index] !== {old}.{path}[index])",
                  f"        differ($sformatf(\"{path}[%0d]\", index), $sformatf(\"%h\", {new}.{path}[index]),",
                  f"               $sformatf(\"%h\", {old}.{path}[index]));"]
    lines += ["  endtask", ""]

    lines += [
        "  final begin",
        "    if (differences == 0) begin",
        "      compare_memories();",
        "      if (differences > 0)",
        "        $display(\"side by side: %0d differences in the memories at the end, cycle %0d\", differences, cycle);",
        "    end",
        "    $display(\"side by side: checked %0d cycles, %0d differences\", cycle, differences);",
        "  end",
        "endmodule",
        "",
        f"bind {bench_top} side_by_side_check {CHECKER_INSTANCE} ();",
        "",
    ]
    return "\n".join(lines)


# runs

def simulate(command, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = None
    (folder / "sim.log").write_text(" ".join(command) + "\n" + output)
    return output, code, time.time() - start


def judge(run, output, code, seconds, timeout, log):
    lines = output.splitlines()
    result = {"name": run["name"], "seconds": seconds, "log": log, "differences": [], "problems": [],
              "bench": "none"}
    if code is None:
        result["problems"].append(f"timed out after {timeout} s")
    if not any(line.startswith("side by side: comparing") for line in lines):
        result["problems"].append("the run did not start")
    summary = [line for line in lines if line.startswith("side by side: checked")]
    if not summary and code is not None:
        result["problems"].append("no closing line from the comparison")
    result["differences"] = [line for line in lines if line.startswith("difference:")]
    result["closing"] = [line for line in lines if re.match(r"side by side: \d+ differences", line)]
    if summary:
        cycles = int(re.search(r"checked (\d+) cycles", summary[-1]).group(1))
        result["cycles"] = cycles
        if cycles == 0:
            result["problems"].append("no clk cycle checked")
    if "BENCH PASS" in lines:
        result["bench"] = "PASS"
    elif "BENCH FAIL" in lines:
        result["bench"] = "FAIL"
    if run["reset_state"] is not None:
        if not any(line.startswith("side by side: extra core reset in") for line in lines):
            result["problems"].append(f"MBIST never stayed {RESET_DEPTH[run['state_name']]} cycles in "
                                      f"{run['state_name']}, so no reset was injected")
        elif not any(line.startswith("side by side: extra core reset released") for line in lines) \
                and not result["differences"]:
            result["problems"].append("the extra reset was never released")
    elif not result["differences"]:
        if result["bench"] != "PASS":
            result["problems"].append(f"bench verdict {result['bench']}")
        # From a filled power-up the design's assertions fire before the first reset takes hold,
        # so only the plain runs are held to the simulator's exit code.
        if code not in (0, None) and run["power_up"] == "x":
            result["problems"].append(f"simulator exit code {code}")
    result["code"] = code
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="HEAD", help="commit or tree of the previous RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", help="simulator command line; default $SIMULATE_RTL")
    parser.add_argument("--bench-list", default="tb/fbist_tb.f", help="the bench's file list")
    parser.add_argument("--out", default="build/side_by_side/compare")
    parser.add_argument("--patch", help="patch applied to the new copy of rtl/")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when a run reports a register difference")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once")
    parser.add_argument("--lanes", type=int, help="build both copies with this many lanes")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    parser.add_argument("--only", help="run only the runs whose name matches this regular expression")
    args = parser.parse_args()
    started = time.time()

    try:
        simulator = args.simulator or os.environ.get("SIMULATE_RTL")
        if not simulator:
            raise CheckError("no simulator command given")
        design_path = Path(args.design)
        if not design_path.is_file():
            raise CheckError(f"{design_path}: no such file")
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        bench_top = bench["top"]
        plusargs = bench["plusargs"]
        if not plusargs:
            raise CheckError(f"{design_path}: the run list is empty")
        out = Path(args.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        sources = out / "sources"
        sources.mkdir(exist_ok=True)

        # both copies
        previous_files, previous_top = previous_sources(args.reference, out)
        new_files = new_sources(design, out, args.patch)
        if previous_top != design["top"]:
            raise CheckError(f"top {previous_top} at {args.reference}, {design['top']} now")

        # bench files, with the working tree's RTL swapped for the new copy
        design_files = {str(Path(name)) for name in design["files"]}
        bench_files = {str(Path(name)) for name in bench["files"]}
        entries = file_list_entries(args.bench_list)
        listed = {entry for entry in entries if not entry.startswith(("-", "+"))}
        for name in sorted(design_files | bench_files):
            if name not in listed:
                raise CheckError(f"{args.bench_list} does not list {name}")
        options = []
        libraries = []
        bench_sources = []
        rtl_position = None
        for entry in entries:
            if entry.startswith(("-", "+")):
                options.append(entry)
            elif entry in design_files:
                rtl_position = len(bench_sources) if rtl_position is None else rtl_position
            elif entry in bench_files:
                bench_sources.append(Path(entry).resolve())
            else:
                if not Path(entry).is_file():
                    raise CheckError(f"{args.bench_list}: {entry}: no such file")
                libraries.append(Path(entry).resolve())
        if args.lanes:
            options.append(f"-DFBIST_LANES={args.lanes}")

        # modules of both copies and of the models
        modules = {}
        for path in list(previous_files) + list(new_files) + libraries:
            if Path(path).name.startswith(CELL_PREFIX):
                continue
            modules.update(parse_modules(path))
        design_paths = {str(path) for path in list(previous_files) + list(new_files)}
        for module in modules.values():
            if str(module.path) in design_paths:
                find_registers(module)
            find_ports(module)
            find_arrays(module, str(module.path) in design_paths)
        for module in modules.values():
            find_instances(module, modules)
        mbist = modules.get(MBIST_MODULE)
        if mbist is None:
            raise CheckError(f"no module {MBIST_MODULE} in the new RTL")
        state_register, states = state_names(mbist)
        state_values = dict(states)
        for name in RESET_DEPTH:
            if name not in state_values:
                raise CheckError(f"{MBIST_MODULE} has no state {name}")
        for name, _ in states:
            if name not in RESET_DEPTH:
                raise CheckError(f"{MBIST_MODULE} state {name} has no reset point here")

        # previous copy bound into the bench
        tops = [path for path in bench_sources
                if re.search(rf"^\s*module\s+{bench_top}\b", path.read_text(), re.M)]
        if len(tops) != 1:
            raise CheckError(f"expected one file that defines {bench_top}, found {len(tops)}")
        connections, header = bench_connections(tops[0])
        top = modules[PREFIX + design["top"]]
        (sources / "side_by_side_bind.sv").write_text(
            bind_text(bench_top, top.name, header, connections, top.inputs, top.outputs))

        def file_list(name, extra, defines=()):
            lines = options + list(defines) + [f"-v {path}" for path in libraries]
            lines += [str(path) for path in bench_sources[:rtl_position]]
            lines += [str(path) for path in new_files]
            lines += [str(path) for path in previous_files]
            lines += [str(path) for path in bench_sources[rtl_position:]]
            lines += [str(sources / "side_by_side_bind.sv"), str(extra)]
            path = sources / name
            path.write_text("\n".join(lines) + "\n")
            return path

        # elaboration probe
        probe_folder = out / "probe"
        shutil.rmtree(probe_folder, ignore_errors=True)
        vcd = probe_folder / "hierarchy.vcd"
        probe_source = sources / "side_by_side_probe.sv"
        probe_source.write_text(probe_text(bench_top, vcd))
        probe_list = file_list("probe.f", probe_source)
        command = shlex.split(simulator) + ["-f", str(probe_list)] + shlex.split(plusargs[0])
        output, code, _ = simulate(command, probe_folder, args.timeout)
        if code != 0 or not vcd.is_file():
            print("\n".join(output.splitlines()[-20:]))
            raise CheckError(f"the probe did not elaborate both copies (exit {code}), log in "
                             f"{probe_folder / 'sim.log'}")
        hierarchy = child(read_hierarchy(vcd), bench_top)
        inventories = {}
        for instance, top_name in ((BENCH_INSTANCE, design["top"]),
                                   (PREVIOUS_INSTANCE, PREFIX + design["top"])):
            inventory = Inventory()
            walk(child(hierarchy, instance), top_name, "", modules, inventory)
            inventories[instance] = inventory
        new_inventory = inventories[BENCH_INSTANCE]
        old_inventory = inventories[PREVIOUS_INSTANCE]

        # register lists
        problems = []
        if not new_inventory.registers:
            problems.append("the new copy has no registers")
        if not old_inventory.registers:
            problems.append("the previous copy has no registers")
        for name in sorted(set(new_inventory.registers) | set(old_inventory.registers)):
            new_width = new_inventory.registers.get(name)
            old_width = old_inventory.registers.get(name)
            if old_width is None:
                problems.append(f"register only in the new copy: {name} ({new_width} bits)")
            elif new_width is None:
                problems.append(f"register only in the previous copy: {name} ({old_width} bits)")
            elif new_width != old_width:
                problems.append(f"register {name}: {new_width} bits new, {old_width} bits previous")
        if sorted(new_inventory.outputs) != sorted(old_inventory.outputs):
            problems.append("the copies' outputs differ")
        if sorted(new_inventory.arrays) != sorted(old_inventory.arrays):
            problems.append("the copies' memory arrays differ")
        register_paths = sorted(new_inventory.registers)
        mbist_paths = [path + state_register for path, kind in new_inventory.paths
                       if kind == MBIST_MODULE and path + state_register in new_inventory.registers]
        if len(mbist_paths) != 1:
            problems.append(f"expected one {MBIST_MODULE} state register, found {len(mbist_paths)}")
        with open(sources / "registers.txt", "w") as listing:
            for name in register_paths:
                listing.write(f"{name} {new_inventory.registers[name]}\n")
            for name in sorted(new_inventory.outputs):
                listing.write(f"{name} {new_inventory.outputs[name]} output\n")
            for name in new_inventory.arrays:
                listing.write(f"{name} memory\n")
        for label, inventory in (("previous", old_inventory), ("new", new_inventory)):
            print(f"side_by_side: {label} copy: {len(inventory.registers)} registers "
                  f"({sum(inventory.registers.values())} bits), {len(inventory.outputs)} top and macro "
                  f"outputs, "
                  f"{len(inventory.arrays)} memory arrays")
        print(f"side_by_side: compared list in {sources / 'registers.txt'}")
        for module_name in sorted(new_inventory.modules):
            parsed = modules[module_name].registers
            missing = parsed - new_inventory.found.get(module_name, set())
            if missing:
                print(f"  {module_name}: not elaborated in any instance: {', '.join(sorted(missing))}")
        if problems:
            for problem in problems:
                print(f"side_by_side: FAIL: {problem}")
            return 1

        check_source = sources / "side_by_side_check.sv"
        check_source.write_text(checker_text(bench_top, register_paths, new_inventory.enums,
                                             sorted(new_inventory.outputs), new_inventory.arrays,
                                             mbist_paths[0], states))
        check_lists = {"x": file_list("check.f", check_source)}
        check_lists["ones"] = check_lists["zeros"] = file_list("check_filled.f", check_source,
                                                               ["-DSIDE_BY_SIDE_FILL"])

        # run list
        runs = []
        for line in plusargs:
            words = shlex.split(line)
            tests = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
            if len(tests) != 1:
                raise CheckError(f"{design_path}: no single +test= in '{line}'")
            for power_up in POWER_UPS:
                runs.append({"name": f"{tests[0]}-{power_up}", "words": words, "power_up": power_up,
                             "reset_state": None})
            if tests[0] == MBIST_TEST:
                for state_name, value in states:
                    for power_up in POWER_UPS:
                        runs.append({"name": f"{tests[0]}-reset_{state_name}-{power_up}", "words": words,
                                     "power_up": power_up, "reset_state": value, "state_name": state_name})
        if not any(run["reset_state"] is not None for run in runs):
            raise CheckError(f"no +test={MBIST_TEST} in the run list")
        if args.only:
            runs = [run for run in runs if re.search(args.only, run["name"])]
            if not runs:
                raise CheckError(f"no run matches {args.only}")

        def execute(run):
            command = shlex.split(simulator) + ["-f", str(check_lists[run["power_up"]])] + run["words"]
            command.append(f"+side_by_side_power_up={run['power_up']}")
            if run["reset_state"] is not None:
                command.append(f"+side_by_side_reset_state={run['reset_state']}")
                command.append(f"+side_by_side_reset_name={run['state_name']}")
                command.append(f"+side_by_side_reset_depth={RESET_DEPTH[run['state_name']]}")
            folder = out / "runs" / run["name"]
            shutil.rmtree(folder, ignore_errors=True)
            output, code, seconds = simulate(command, folder, args.timeout)
            result = judge(run, output, code, seconds, args.timeout, folder / "sim.log")
            state = "DIFFERENCE" if result["differences"] else ("FAIL" if result["problems"] else "pass")
            print(f"  {run['name']}: {state} in {seconds:.1f} s, {result.get('cycles', 0)} cycles, "
                  f"bench {result['bench']}", flush=True)
            return result

        print(f"side_by_side: {len(runs)} runs, {args.jobs} at once")
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(execute, runs))
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"side_by_side: FAIL: {error}")
        return 1

    # summary
    broken = [result for result in results if result["problems"] and not result["differences"]]
    differing = [result for result in results if result["differences"]]
    report = [f"reference {args.reference}, new from the working tree"
              + (f" with {args.patch}" if args.patch else "")]
    report.append(f"{'run':<32} {'result':<11} {'seconds':>8} {'cycles':>8}  {'bench':<5}  exit")
    for result in results:
        state = "DIFFERENCE" if result["differences"] else ("FAIL" if result["problems"] else "pass")
        report.append(f"{result['name']:<32} {state:<11} {result['seconds']:8.1f} "
                      f"{result.get('cycles', 0):8d}  {result['bench']:<5}  {result['code']}")
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    for result in differing:
        print(f"side_by_side: {result['name']}: registers differ, log in {result['log']}")
        for line in result["differences"][:10] + result["closing"]:
            print(f"    {line}")
    for result in broken:
        print(f"side_by_side: {result['name']}: {'; '.join(result['problems'])}, log in {result['log']}")
    print(f"side_by_side: {len(results)} runs in {time.time() - started:.0f} s, summary in {out / 'summary.txt'}")

    if args.expect_difference:
        if broken or not differing:
            print(f"side_by_side: FAIL: expected a register difference, found it in {len(differing)} runs, "
                  f"{len(broken)} runs broken")
            return 1
        print(f"side_by_side: the difference was found in {len(differing)} of {len(results)} runs")
        return 0
    passed = len(results) - len(broken) - len(differing)
    print(f"side_by_side: {passed} passed, {len(broken) + len(differing)} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
