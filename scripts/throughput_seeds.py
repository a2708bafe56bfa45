#!/usr/bin/env python3
"""The testbench's sustained workload at many seeds, held to the specification's throughput targets."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODELS = ["fakeram_256x128.sv", "fakeram_256x64.sv", "ICGx1_ASAP7_75t_R.sv"]
PROBE = ROOT / "scripts" / "throughput_probe.sv"

FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$", re.M)
WINDOW = re.compile(r"workload window (\d+) cycles, events per slice (\d+) (\d+) (\d+) (\d+)")
SLICE_PROBE = re.compile(r"^PROBE \S*u_slice(\d)\.u_throughput_probe slots (\d+) events (\d+) .* lost_starved (\d+) "
                         r"lost_arriving (\d+) lost_blocked (\d+) dry_cycles (\d+) (\d+)$", re.M)


class Missed(Exception):
    pass


def build(design, out, probe):
    if shutil.which("verilator") is None:
        raise Missed("Verilator is needed to build the testbench")
    bench = design["bench"]
    sources = [ROOT / "sim" / "models" / name for name in MODELS]
    sources += [ROOT / name for name in design["files"] + bench["files"]]
    if probe:
        sources.append(PROBE)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "4",
               "--Mdir", str(out / "obj"), "--top-module", bench["top"], "-o", "bench"] + [str(s) for s in sources]
    print(" ".join(command[:2]), "...", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Missed(f"the bench did not build, see {out / 'build.log'}")
    return out / "obj" / "bench"


def run_seed(bench, seed, plusargs, period, out):
    command = [str(bench), "+test=workload", f"+seed={seed}"] + plusargs + [f"+period_ns={period}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = out / f"seed{seed}.log"
    log.write_text(result.stdout + result.stderr)
    found = {"seed": seed, "log": log, "errors": []}
    figures = dict((name, int(value)) for name, value in FIGURE.findall(result.stdout))
    window = WINDOW.search(result.stdout)
    if "events_per_kcycle" not in figures or window is None:
        found["errors"].append("no throughput figures")
        return found
    cycles = int(window.group(1))
    found["total"] = figures["events_per_kcycle"]
    found["slices"] = [int(window.group(2 + s)) * 1000 // cycles for s in range(4)]
    failed = re.search(r"^BENCH FAIL (.*)$", result.stdout, re.M)
    found["verdict"] = "PASS" if re.search(r"^BENCH PASS$", result.stdout, re.M) and not failed else "FAIL"
    if found["verdict"] == "FAIL":
        found["errors"].append(f"bench failed: {failed.group(1) if failed else 'no verdict'}")
    found["probe"] = {int(m[0]): [int(x) for x in m[1:]] for m in SLICE_PROBE.findall(result.stdout)}
    return found


def judge(found, min_total, min_slice, probe):
    if "total" not in found:
        return found["errors"]
    errors = list(found["errors"])
    if found["total"] < min_total:
        errors.append(f"{found['total']} events per kcycle in all, below {min_total}")
    for s, value in enumerate(found["slices"]):
        if value < min_slice:
            errors.append(f"slice {s} took {value} events per kcycle, below {min_slice}")
    if probe and len(found["probe"]) != 4:
        errors.append("probe counters missing")
    return errors


def table(results, probe):
    head = "seed  total  slice0  slice1  slice2  slice3  lowest  bench"
    if probe:
        head += "  lost slots (starved, arriving, blocked) per slice"
    lines = [head]
    for found in results:
        if "total" not in found:
            lines.append(f"{found['seed']:>4}  no figures")
            continue
        row = f"{found['seed']:>4}  {found['total']:>5}  " + "  ".join(f"{v:>6}" for v in found["slices"])
        row += f"  {min(found['slices']):>6}  {found['verdict']:>5}"
        if probe:
            row += "  " + " ".join("{}/{}/{}".format(*found["probe"][s][2:5]) for s in sorted(found["probe"]))
        lines.append(row)
    measured = [found for found in results if "total" in found]
    if measured:
        for name, pick in (("min", min), ("median", statistics.median), ("max", max)):
            values = [pick([found["total"] for found in measured])]
            values += [pick([found["slices"][s] for found in measured]) for s in range(4)]
            values.append(pick([min(found["slices"]) for found in measured]))
            lines.append(f"{name:>6}  " + "  ".join(f"{v:>6g}" for v in values))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=20, help="run seeds 1 to this")
    parser.add_argument("--min-total", type=int, default=1600, help="events per kcycle at both ports")
    parser.add_argument("--min-slice", type=int, default=400, help="events per kcycle of every slice")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs for every run, e.g. +burst=4")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json",
                        help="design description whose RTL and bench are built, e.g. the final revision's "
                             "build/final/designs/pds_top.json")
    parser.add_argument("--bench", type=pathlib.Path, help="a bench already built, instead of building one")
    parser.add_argument("--probe", action="store_true", help="bind the slot and queue counters into the design")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "throughput")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        if not args.design.is_file():
            raise Missed(f"no design description at {args.design}")
        design = json.loads(args.design.read_text())
        period = design["clocks"][0]["period_ns"]
        bench = args.bench.resolve() if args.bench else build(design, args.out, args.probe)
        if not os.access(bench, os.X_OK):
            raise Missed(f"no bench at {bench}")
    except Missed as error:
        print(f"THROUGHPUT FAIL {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_seed, bench, seed, args.plusarg, period, args.out) for seed in range(1, args.seeds + 1)]
        results = [job.result() for job in jobs]

    print(table(results, args.probe))
    misses = 0
    for found in results:
        for error in judge(found, args.min_total, args.min_slice, args.probe):
            print(f"MISS seed {found['seed']}: {error} ({found['log']})")
            misses += 1
    if misses:
        print(f"THROUGHPUT FAIL {misses} misses over {len(results)} seeds")
        return 1
    print(f"THROUGHPUT PASS {len(results)} seeds, at least {args.min_total} in all and {args.min_slice} per slice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
