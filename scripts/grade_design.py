#!/usr/bin/env python3
"""Write a speed grade's design description from the released one: the grade's period on one clock, the RTL
and testbench files taken from the folders that the grade's build makes (specification, section Speed grade g15).
Fails if a clock, file or folder it is told to change is not there."""
import argparse
import json
import sys


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--design", required=True, help="released design description")
    ap.add_argument("--out", required=True)
    ap.add_argument("--clock", required=True, help="port of the clock whose period the grade sets")
    ap.add_argument("--period-ns", type=float, required=True)
    ap.add_argument("--rtl-dir", help="folder that replaces rtl/ in the design and bench files")
    ap.add_argument("--tb-dir", help="folder that replaces tb/ in the bench files")
    ap.add_argument("--sdc", nargs="+", help="the grade's flow constraints")
    args = ap.parse_args()

    with open(args.design) as f:
        design = json.load(f)

    clocks = [c for c in design["clocks"] if c["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: clock {args.clock} appears {len(clocks)} times in {args.design}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    def move(files, old, new):
        if not any(f.startswith(old) for f in files):
            sys.exit(f"grade_design: no file under {old} to move to {new}")
        return [new.rstrip("/") + "/" + f[len(old):] if f.startswith(old) else f for f in files]

    if args.rtl_dir:
        design["files"] = move(design["files"], "rtl/", args.rtl_dir)
        design["bench"]["files"] = move(design["bench"]["files"], "rtl/", args.rtl_dir)
    if args.tb_dir:
        design["bench"]["files"] = move(design["bench"]["files"], "tb/", args.tb_dir)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    with open(args.out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    main()
