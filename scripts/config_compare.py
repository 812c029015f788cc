#!/usr/bin/env python3
"""Check that a sign-off configuration repeats the base configuration but for the keys it may change.

Both files are read as TOML. The keys named by --drop are taken off both at the top level (name,
vars, goal), --mode-vars takes each mode's vars off, and --power-workload keeps only the supply
sources of [power]. What is left must be equal; any other difference fails, and is printed.
"""
import argparse
import sys
import tomllib


def reduce(config, drop, mode_vars, power_sources_only):
    config = dict(config)
    for key in drop:
        config.pop(key, None)
    if mode_vars:
        config["mode"] = [{key: value for key, value in mode.items() if key != "vars"} for mode in config.get("mode", [])]
    if power_sources_only and "power" in config:
        config["power"] = config["power"].get("sources")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--drop", nargs="*", default=["name", "vars"])
    parser.add_argument("--mode-vars", action="store_true", help="leave each mode's vars out")
    parser.add_argument("--power-sources", action="store_true", help="compare only the supply sources of [power]")
    args = parser.parse_args()
    with open(args.base, "rb") as handle:
        base = reduce(tomllib.load(handle), args.drop, args.mode_vars, args.power_sources)
    with open(args.other, "rb") as handle:
        other = reduce(tomllib.load(handle), args.drop, args.mode_vars, args.power_sources)
    found = list(differences(base, other))
    for line in found:
        print(f"config_compare: {args.other} differs from {args.base}: {line}")
    if found:
        return 1
    print(f"config_compare: {args.other} repeats {args.base} but for {', '.join(args.drop)}"
          f"{', the modes vars' if args.mode_vars else ''}{' and the power workload' if args.power_sources else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
