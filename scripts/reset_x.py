#!/usr/bin/env python3
"""Four-state reset simulation of a final netlist in Icarus, from power-up and in mid-traffic."""

import argparse
import os
import re
import sys

from scan_shift import CheckError, simulate, strip_netlist

CASES = {
    "fgx_lane": ["power_up", "lane_reset"],
    "fgx_top": ["power_up", "axi_reset", "core_reset", "both_resets"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CASES), required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cells", required=True, help="cell models from the Liberty files")
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--last-case", help="end the run after this case")
    parser.add_argument("--plusarg", action="append", default=[], help="bench option, such as no_traffic")
    args = parser.parse_args()

    cases = CASES[args.level]
    plusargs = list(args.plusarg)
    if args.last_case:
        if args.last_case not in cases:
            print(f"FAIL reset_x {args.level}: no case {args.last_case}, the cases are {' '.join(cases)}")
            return 1
        cases = cases[:cases.index(args.last_case) + 1]
        plusargs.append(f"last_case={args.last_case}")

    os.makedirs(args.work, exist_ok=True)
    try:
        lane_netlist = os.path.join(args.work, "fgx_lane.v")
        strip_netlist(args.lane_netlist, lane_netlist)
        sources = [args.cells] + args.models + [lane_netlist]
        defines = []
        if args.level == "fgx_top":
            top_netlist = os.path.join(args.work, "fgx_top.v")
            strip_netlist(args.top_netlist, top_netlist)
            sources.append(top_netlist)
            defines.append("GATESIM_TOP")
        lines = simulate(sources + [args.bench], "reset_x_tb", args.work, defines, plusargs, args.timeout,
                         f"reset_x {args.level}")
    except CheckError as error:
        print(f"FAIL reset_x {args.level}: {error}")
        return 1

    for line in lines:
        if line.startswith(("PASS reset_x", "FAIL reset_x", f"reset_x {args.level}:", f"reset_x {args.level} ")):
            print(line)

    # Every case reports its data judgement and ends in a PASS line or has
    # printed its failures
    status = 0
    for case in cases:
        prefix = f"reset_x {args.level} {case}:"
        if not any(line.startswith(prefix + " data judged behind ") for line in lines):
            print(f"FAIL {prefix} the bench printed no data judgement (log {args.work}/sim.log)")
            status = 1
        if any(line.startswith("FAIL " + prefix) for line in lines):
            status = 1
        elif not any(line.startswith("PASS " + prefix) for line in lines):
            print(f"FAIL {prefix} the bench printed no result (log {args.work}/sim.log)")
            status = 1
    if any(line.startswith("FAIL") for line in lines):
        status = 1
    if not any(re.match(rf"reset_x {args.level}: \d+ failures", line) for line in lines):
        print(f"FAIL reset_x {args.level}: the bench stopped before its summary (log {args.work}/sim.log)")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
