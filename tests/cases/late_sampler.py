#!/usr/bin/env python3
"""Deliberate test model: a flop of fbist_reset_sync that samples rst_in_n within 1 ns after a change
of it keeps its old value, as a flop that goes metastable there and resolves the old way does.

It rewrites a copy of rtl/fbist_reset_sync.sv (never the project's own file) so that the plusarg
+late_sampler=stage1 or +late_sampler=notice makes that flop late; with neither, the copy behaves
as the RTL. Zero-delay simulation never makes two flops that sample one input disagree, and this
model lets the bench see both orders. It fails on any line that it does not find exactly once.
"""
import argparse
import sys

DECLARATION = "  logic notice_n;\n"
MODEL = """
  // deliberate test model from tests/cases/late_sampler.py
  realtime rst_change;
  bit late_stage1;
  bit late_notice;

  initial begin
    rst_change = -1.0e9;
    late_stage1 = $test$plusargs("late_sampler=stage1");
    late_notice = $test$plusargs("late_sampler=notice");
  end

  always @(rst_in_n)
    rst_change = $realtime;

  function automatic bit near_change();
    return $realtime - rst_change < 1.0;
  endfunction
"""
SAMPLERS = {
    "    stage1_n <= rst_in_n;\n": "    stage1_n <= late_stage1 && near_change() ? stage1_n : rst_in_n;\n",
    "    notice_n <= rst_in_n;\n": "    notice_n <= late_notice && near_change() ? notice_n : rst_in_n;\n",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--file", required=True, help="a copy of fbist_reset_sync.sv, rewritten in place")
    args = parser.parse_args()
    with open(args.file) as handle:
        text = handle.read()
    for old, new in [(DECLARATION, DECLARATION + MODEL)] + list(SAMPLERS.items()):
        count = text.count(old)
        if count != 1:
            sys.exit(f"late_sampler: {old.strip()!r} found {count} times in {args.file}, expected once")
        text = text.replace(old, new)
    with open(args.file, "w") as handle:
        handle.write(text)
    print(f"late_sampler: {args.file}: stage1_n and notice_n may take a close change of rst_in_n late")


if __name__ == "__main__":
    main()
