#!/usr/bin/env python3
"""Clock skew of cqm: the spread of clock arrival over the register clock pins at each corner."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import rst_table, rst_title

SCRIPT = Path(__file__).resolve().parent / "clock_skew.tcl"


def run_corner(args, corner, libs, work):
    spef = args.fast_spef if corner == "fast" and args.fast_spef else args.spef
    arrivals = work / f"{corner}_arrivals.txt"
    log = work / f"{corner}.log"
    arrivals.unlink(missing_ok=True)
    environment = dict(os.environ,
                       SKEW_LEFS=" ".join(str(Path(path).resolve()) for path in args.lef),
                       SKEW_LIBS=" ".join(str(Path(path).resolve()) for path in libs),
                       SKEW_DEF=str(Path(args.def_file).resolve()),
                       SKEW_SDC=str(Path(args.sdc).resolve()),
                       SKEW_SPEF=str(Path(spef).resolve()) if spef else "",
                       SKEW_RC=str(Path(args.rc).resolve()),
                       SKEW_ARRIVALS=str(arrivals))
    command = args.openroad.split() + ["-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    with open(log, "w") as handle:
        process = subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    return process, arrivals, log


def read_arrivals(path, clocks):
    scale = None
    parasitics = None
    sinks = {}
    unreached = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "unit":
            scale = float(words[1]) / 1e-12
        elif words[0] == "parasitics":
            parasitics = " ".join(words[1:])
        elif words[0] == "pin":
            if len(words) < 4:
                unreached.append(words[1])
                continue
            names = set(words[2].split(","))
            if not names & set(clocks):
                continue
            try:
                sinks[words[1]] = float(words[3]) * scale
            except ValueError:
                unreached.append(words[1])
    if scale is None:
        raise ValueError(f"{path}: no time unit")
    return sinks, unreached, parasitics


def worst_pairs(sinks, count):
    ordered = sorted(sinks.items(), key=lambda item: item[1])
    count = min(count, len(ordered) // 2)
    early = ordered[:count]
    late = ordered[len(ordered) - count:][::-1]
    return list(zip(late, early))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-lib", nargs="+", required=True)
    parser.add_argument("--fast-lib", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance settings")
    parser.add_argument("--spef", help="extracted parasitics; placement estimate without it")
    parser.add_argument("--fast-spef", help="extracted parasitics of the fast corner, where they differ")
    parser.add_argument("--clock", nargs="+", default=["core_clk", "cfg_clk"],
                        help="clocks whose registers are counted, all from the core_clk tree")
    parser.add_argument("--target", type=float, default=80.0, help="ps")
    parser.add_argument("--pairs", type=int, default=5)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=1, help="per corner; the corners run side by side")
    parser.add_argument("--work", default="build/checks/skew")
    parser.add_argument("--out", help="reStructuredText report")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in [args.def_file, args.sdc, args.rc, args.spef, args.fast_spef] + args.lef + args.slow_lib + args.fast_lib
               if path and not Path(path).is_file()]
    if missing:
        print(f"FAIL clock skew: not measured, missing {', '.join(missing)}")
        return 1

    runs = {corner: run_corner(args, corner, libs, work)
            for corner, libs in (("slow", args.slow_lib), ("fast", args.fast_lib))}
    results = {}
    problems = []
    over = []
    for corner, (process, arrivals, log) in runs.items():
        code = process.wait()
        if code != 0 or not arrivals.is_file():
            tail = log.read_text(errors="replace").splitlines()[-5:]
            problems.append(f"{corner}: the timer stopped with exit {code}, see {log}: " + " | ".join(tail))
            continue
        try:
            sinks, unreached, parasitics = read_arrivals(arrivals, args.clock)
        except ValueError as error:
            problems.append(f"{corner}: {error}")
            continue
        if unreached:
            problems.append(f"{corner}: {len(unreached)} sinks without a clock arrival: {', '.join(unreached[:5])}")
        if len(sinks) < 2:
            problems.append(f"{corner}: {len(sinks)} clocked sinks of {', '.join(args.clock)}")
            continue
        spread = max(sinks.values()) - min(sinks.values())
        results[corner] = (spread, sinks, parasitics)
        if spread > args.target:
            over.append(corner)

    passed = not problems and not over and len(results) == 2
    lines = []
    for corner, (spread, sinks, parasitics) in results.items():
        lines.append(f"{corner}: skew {spread:.1f} ps over {len(sinks)} clock pins, latency "
                     f"{min(sinks.values()):.1f} to {max(sinks.values()):.1f} ps ({parasitics})")
    worst = max((result[0] for result in results.values()), default=None)
    figure = (f"{worst:.1f} ps worst of slow and fast, target {args.target:g} ps" if worst is not None
              else "not measured")
    print(f"{'PASS' if passed else 'FAIL'} clock skew: {figure}")
    for line in lines:
        print(f"    {line}")
    for problem in problems:
        print(f"    {problem}")
    for corner, (spread, sinks, _) in results.items():
        print(f"    worst pairs at {corner}:")
        for (late, late_time), (early, early_time) in worst_pairs(sinks, args.pairs):
            print(f"      {late_time - early_time:7.1f} ps  {late} ({late_time:.1f}) - {early} ({early_time:.1f})")

    if args.out:
        text = rst_title("Clock skew", "=")
        source = f"the parasitics in ``{args.spef}``" if args.spef else "parasitics estimated from the placement"
        if args.spef and args.fast_spef:
            source = f"the parasitics in ``{args.spef}`` (slow) and ``{args.fast_spef}`` (fast)"
        text.append(f"Measured on ``{args.def_file}`` with {source}. The result is "
                    f"**{'PASS' if passed else 'FAIL'}**: {figure}.")
        text.append("")
        text.append(f"The skew is the spread of the rising clock arrival over every flop, latch and macro clock pin "
                    f"of {', '.join(args.clock)}, without OCV derating.")
        text.append("")
        rows = [[corner, f"{spread:.1f}", str(len(sinks)), f"{min(sinks.values()):.1f}", f"{max(sinks.values()):.1f}"]
                for corner, (spread, sinks, _) in results.items()]
        text += rst_table(["corner", "skew ps", "clock pins", "earliest ps", "latest ps"], rows)
        for corner, (spread, sinks, _) in results.items():
            rows = [[f"{late_time - early_time:.1f}", f"``{late}``", f"``{early}``"]
                    for (late, late_time), (early, early_time) in worst_pairs(sinks, args.pairs)]
            text.append(f"Worst pairs at the {corner} corner:")
            text.append("")
            text += rst_table(["ps", "latest", "earliest"], rows)
        for problem in problems:
            text.append(f"* {problem}")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(text) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
