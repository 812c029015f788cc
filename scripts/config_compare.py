#!/usr/bin/env python3
"""Check that a sign-off configuration repeats the base configuration but for the keys it may change.

Both files are read as TOML. The keys named by --drop are taken off both (name, vars, goal at the top
level, or a dotted key such as files.def), --mode-vars takes each mode's vars off, --power-sources
keeps only the supply sources of [power] and --drop-sources takes them off. What is left must be
equal; any other difference fails, and is printed. With --outline, the sources of every file named
must be the power_sources list of that outline file, taps on TopMetal1; the other file may then be
left out.
"""
import argparse
import copy
import sys
import tomllib
from collections import Counter
from pathlib import Path

TAP_LAYER = "TopMetal1"


class ReadError(Exception):
    pass


def drop_key(config, dotted):
    *parents, leaf = dotted.split(".")
    table = config
    for key in parents:
        table = table.get(key)
        if not isinstance(table, dict):
            return
    table.pop(leaf, None)


def reduce(config, drop, mode_vars, power_sources_only, drop_sources):
    config = copy.deepcopy(config)
    for key in drop:
        drop_key(config, key)
    if mode_vars:
        config["mode"] = [{key: value for key, value in mode.items() if key != "vars"} for mode in config.get("mode", [])]
    if "power" in config:
        if power_sources_only:
            config["power"] = {"sources": config["power"].get("sources")}
        if drop_sources:
            config["power"].pop("sources", None)
    return config


def differences(base, other, path=""):
    if isinstance(base, dict) and isinstance(other, dict):
        for key in sorted(set(base) | set(other)):
            if key not in base or key not in other:
                yield f"{path}{key}: only in {'the base' if key in base else 'the other'}"
            else:
                yield from differences(base[key], other[key], f"{path}{key}.")
    elif isinstance(base, list) and isinstance(other, list) and len(base) == len(other):
        for index, (left, right) in enumerate(zip(base, other)):
            yield from differences(left, right, f"{path}{index}.")
    elif base != other:
        yield f"{path.rstrip('.')}: {base!r} against {other!r}"


# Tcl list reading
def braced(text, start, where):
    """The text inside the braces that open at start, and the index after the closing one."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "\\":
            raise ReadError(f"{where}: a backslash in a list is not read here")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ReadError(f"{where}: unbalanced braces")


def tcl_words(text, where):
    """Words of a plain Tcl list: braces group, and substitutions or quotes are not read."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            word, index = braced(text, index, where)
            if index < len(text) and not text[index].isspace():
                raise ReadError(f"{where}: text after a closing brace: {text[index:index + 20]!r}")
            words.append(word)
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            word = text[index:end]
            if any(mark in word for mark in '{}[]$";\\'):
                raise ReadError(f"{where}: unparsed word {word!r}")
            words.append(word)
            index = end
    return words


def read_outline(path):
    """The power_sources list of an outline file: {net: [(x, y), ...]} in um."""
    text = Path(path).read_text()
    starts = [index for index, line in enumerate(text.splitlines(keepends=True))
              if line.split() and line.split()[:2] == ["set", "power_sources"]]
    if len(starts) != 1:
        raise ReadError(f"{path}: {len(starts)} 'set power_sources' lines, not one")
    offset = sum(len(line) for line in text.splitlines(keepends=True)[:starts[0]])
    opening = text.index("power_sources", offset) + len("power_sources")
    while opening < len(text) and text[opening] in " \t":
        opening += 1
    if opening >= len(text) or text[opening] != "{":
        raise ReadError(f"{path}: power_sources is not a braced list")
    body, end = braced(text, opening, path)
    if text[end:].split("\n", 1)[0].strip():
        raise ReadError(f"{path}: text after the power_sources list")

    words = tcl_words(body, path)
    if not words or len(words) % 2:
        raise ReadError(f"{path}: power_sources is not a list of net and points")
    sources = {}
    for net, points in zip(words[0::2], words[1::2]):
        if net in sources:
            raise ReadError(f"{path}: net {net} twice in power_sources")
        sources[net] = []
        for point in tcl_words(points, path):
            values = tcl_words(point, path)
            try:
                x, y = (float(value) for value in values)
            except ValueError:
                raise ReadError(f"{path}: net {net}: point {{{point}}} is not two numbers")
            sources[net].append((x, y))
        if not sources[net]:
            raise ReadError(f"{path}: net {net} has no point")
    return sources


def config_sources(config, path):
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ReadError(f"{path}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        points[net] = []
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ReadError(f"{path}: power.sources.{net}: {entry!r} is not [layer, x, y]")
            points[net].append(tuple(entry))
    return points


def outline_differences(sources, outline):
    """Points are matched to the nanometre, in any order."""
    def key(x, y):
        return round(x * 1000), round(y * 1000)

    for net in sorted(set(sources) | set(outline)):
        if net not in sources:
            yield f"power.sources.{net}: missing, the outline lists {len(outline[net])} points"
            continue
        if net not in outline:
            yield f"power.sources.{net}: the outline lists no such net"
            continue
        for layer, x, y in sources[net]:
            if layer != TAP_LAYER:
                yield f"power.sources.{net}: ({x:.2f}, {y:.2f}) on {layer}, not {TAP_LAYER}"
        listed = Counter(key(x, y) for _, x, y in sources[net])
        drawn = Counter(key(x, y) for x, y in outline[net])
        for point in sorted((listed - drawn).elements()):
            yield f"power.sources.{net}: ({point[0] / 1000:.2f}, {point[1] / 1000:.2f}) is no tap of the outline"
        for point in sorted((drawn - listed).elements()):
            yield f"power.sources.{net}: the tap at ({point[0] / 1000:.2f}, {point[1] / 1000:.2f}) is missing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other", nargs="?")
    parser.add_argument("--drop", nargs="*", default=["name", "vars"])
    parser.add_argument("--mode-vars", action="store_true", help="leave each mode's vars out")
    sources = parser.add_mutually_exclusive_group()
    sources.add_argument("--power-sources", action="store_true", help="compare only the supply sources of [power]")
    sources.add_argument("--drop-sources", action="store_true", help="leave the supply sources of [power] out")
    parser.add_argument("--outline", help="outline file whose power_sources every file named must list")
    args = parser.parse_args()
    if args.other is None and args.outline is None:
        parser.error("name a second configuration, or an outline with --outline")

    try:
        configs = {}
        for path in filter(None, (args.base, args.other)):
            with open(path, "rb") as handle:
                configs[path] = tomllib.load(handle)
        found = False

        if args.outline:
            outline = read_outline(args.outline)
            for path, config in configs.items():
                lines = list(outline_differences(config_sources(config, path), outline))
                for line in lines:
                    print(f"config_compare: {path} differs from {args.outline}: {line}")
                if not lines:
                    print(f"config_compare: {path} lists the taps of {args.outline}")
                found |= bool(lines)

        if args.other:
            base = reduce(configs[args.base], args.drop, args.mode_vars, args.power_sources, args.drop_sources)
            other = reduce(configs[args.other], args.drop, args.mode_vars, args.power_sources, args.drop_sources)
            lines = list(differences(base, other))
            for line in lines:
                print(f"config_compare: {args.other} differs from {args.base}: {line}")
            if not lines:
                print(f"config_compare: {args.other} repeats {args.base} but for {', '.join(args.drop)}"
                      f"{', the modes vars' if args.mode_vars else ''}"
                      f"{' and the power workload' if args.power_sources else ''}"
                      f"{' and the power sources' if args.drop_sources else ''}")
            found |= bool(lines)
    except (ReadError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"config_compare: FAIL: cannot read: {error}")
        return 2
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
