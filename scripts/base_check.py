#!/usr/bin/env python3
"""Check that a rebuilt layout is release 1.4's: the final DEF's MD5 and every GDS layer's digest."""

import argparse
import hashlib
import os
import sys

from gds_layer_digest import digest_layout, format_digest, read_digest

# the final DEF of release 1.4, as taped out
RELEASE_DEF_MD5 = "bc69d597bfcf155b476f33d7d0c4a3d7"


def main():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the rebuilt base")
    parser.add_argument("--gds", required=True, help="final GDS of the rebuilt base")
    parser.add_argument("--digest", default="eco/base_1_4_layers.txt", help="layer digest of the release")
    parser.add_argument("--def-md5", default=RELEASE_DEF_MD5)
    parser.add_argument("--out", help="layer digest of the rebuilt GDS, written for a diff")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--map", default=flow_home and f"{flow_home}/platforms/ihp-sg13g2/sg13g2.map")
    parser.add_argument("--properties",
                        default=pdk_root and f"{pdk_root}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    args = parser.parse_args()

    failures = []
    for path in (args.def_file, args.gds, args.digest):
        if not os.path.isfile(path):
            failures.append(f"{path}: no such file")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # DEF
    md5 = hashlib.md5()
    with open(args.def_file, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            md5.update(block)
    if md5.hexdigest() == args.def_md5:
        print(f"DEF {args.def_file}: MD5 {md5.hexdigest()}, same")
    else:
        failures.append(f"DEF {args.def_file} has MD5 {md5.hexdigest()}, not {args.def_md5}")
        print(f"DEF {args.def_file}: MD5 {md5.hexdigest()}, differs from {args.def_md5}")

    # GDS layers
    expected, unparsed = read_digest(args.digest)
    failures += [f"unparsed line {line}" for line in unparsed]
    if not expected:
        failures.append(f"{args.digest} holds no layer")
    top_name, rows = digest_layout(args.gds, None, args.threads, args.map, args.properties)
    if args.out:
        command = f"scripts/base_check.py --gds {args.gds}"
        with open(args.out, "w") as out:
            out.write(format_digest(rows, command, top_name))
    found = {(row[0], row[1]): row[2:] for row in rows}
    print(f"{'layer':<8} {'name':<22} {'shapes':>10} {'polygons':>10} {'texts':>9}  result")
    for key in sorted(set(expected) | set(found)):
        layer = f"{key[0]}/{key[1]}"
        if key not in found:
            name = expected[key][0]
            result = "missing in the GDS"
            counts = ("-", "-", "-")
        elif key not in expected:
            name = found[key][0]
            result = "not in the release"
            counts = found[key][1:4]
        else:
            name, shapes, polygons, texts, sha = found[key]
            differences = [label for label, value, reference in
                           (("shapes", shapes, expected[key][1]), ("polygons", polygons, expected[key][2]),
                            ("texts", texts, expected[key][3]), ("hash", sha, expected[key][4]))
                           if value != reference]
            result = "same" if not differences else "differs in " + ", ".join(differences)
            counts = (shapes, polygons, texts)
        print(f"{layer:<8} {name:<22} {counts[0]:>10} {counts[1]:>10} {counts[2]:>9}  {result}")
        if result != "same":
            failures.append(f"layer {layer} {name}: {result}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS base_check: DEF MD5 and {len(expected)} layers of {args.gds} equal release 1.4's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
