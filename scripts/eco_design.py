#!/usr/bin/env python3
"""Write an ECO's design file: the patched copy's design.json with its source paths taken from the
project's root, since sign-off resolves every path of a design file from there."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")

    def moved(name):
        path = f"{prefix}/{name}"
        if not Path(path).is_file():
            sys.exit(f"eco_design: {path} is not in the patched copy")
        return path

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench.get(key, [])]
    design["model"] = moved(design["model"])
    if "spec" in design:
        design["spec"] = moved(design["spec"])

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {args.out} names {len(design['files'])} RTL and {len(bench['files'])} bench files "
          f"under {prefix}")


if __name__ == "__main__":
    main()
