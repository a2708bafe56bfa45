#!/usr/bin/env python3
"""Static drop of the top at each partition added to the partition's own drop, rail by rail."""

import argparse
import csv
import json
import pathlib
import re
import sys

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP_ITEM = re.compile(r"(?P<pct>\d+(?:\.\d+)?) % \(at most (?P<limit>\d+(?:\.\d+)?)\), (?P<mv>\d+(?:\.\d+)?) mV at (?P<where>.+)")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+) V\s*$", re.M)


class CannotRun(Exception):
    pass


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}") from None


def ir_check(run):
    """The design's name, {net: own drop in %} and the feed note of a sign-off run's ir check."""
    path = run / "report.json"
    report = read_json(path)
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise CannotRun(f"{path}: the run has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_ITEM.fullmatch(item.get("text", ""))
        if match is None:
            raise CannotRun(f"{path}: {name} reads {item.get('text')!r}")
        drops[name.removeprefix("drop/")] = (float(match["pct"]), float(match["limit"]))
    if not drops:
        raise CannotRun(f"{path}: the ir check has no drop items")
    fed = [note.removeprefix("static, with ideal supplies: ") for note in check.get("notes", [])
           if note.startswith("static, with ideal supplies: ")]
    if "top" not in report:
        raise CannotRun(f"{path}: no design named")
    return report["top"], drops, "; ".join(fed) or "feed not stated"


def supply_volts(run, net):
    path = run / "ir" / f"{net}.log"
    try:
        found = SUPPLY_LINE.findall(path.read_text())
    except OSError as error:
        raise CannotRun(f"{path}: {error}") from None
    if len(found) != 1:
        raise CannotRun(f"{path}: no single supply voltage line")
    try:
        return float(found[0])
    except ValueError:
        raise CannotRun(f"{path}: supply voltage {found[0]!r}") from None


def instance_volts(run, net, instances):
    """{(instance, terminal): volts} of the named instances in the solver's voltage file."""
    path = run / "ir" / f"{net}.voltage.csv"
    found = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != VOLTAGE_HEADER:
                raise CannotRun(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(VOLTAGE_HEADER):
                    raise CannotRun(f"{path}:{number}: {len(row)} fields")
                try:
                    volts = float(row[5])
                except ValueError:
                    raise CannotRun(f"{path}:{number}: voltage {row[5]!r}") from None
                instance = row[0].replace("\\", "")
                if instance in instances:
                    if (instance, row[1]) in found:
                        raise CannotRun(f"{path}:{number}: {instance}/{row[1]} a second time")
                    found[(instance, row[1])] = volts
    except OSError as error:
        raise CannotRun(f"{path}: {error}") from None
    return found


def placed_cells(run):
    """{instance: cell} from the power check's table of the top's run."""
    path = run / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error}") from None
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise CannotRun(f"{path}: no instance and cell columns")
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) < 2 or not fields[0]:
            raise CannotRun(f"{path}:{number}: {line!r}")
        cells[fields[0].replace("\\", "")] = fields[1]
    return cells


def add_up(top_run, partitions, max_pct):
    """Lines of the table, and whether every sum is within max_pct."""
    top_name, top_drops, top_fed = ir_check(top_run)
    lines = [f"{top_name}: worst {', '.join(f'{net} {pct:.3f} %' for net, (pct, _) in sorted(top_drops.items()))}; fed {top_fed}"]

    runs = {}
    for instance, run in partitions.items():
        runs[instance] = ir_check(run)
        name, _, fed = runs[instance]
        lines.append(f"{instance}: {name} from {run}; fed {fed}")

    cells = placed_cells(top_run)
    hardened = {name for name, _, _ in runs.values()}
    for instance, (name, _, _) in runs.items():
        if cells.get(instance) != name:
            raise CannotRun(f"{instance} is {cells.get(instance, 'not placed')} in {top_name}, and its run is of {name}")
    if missing := sorted(instance for instance, cell in cells.items() if cell in hardened and instance not in runs):
        raise CannotRun(f"no partition run for {', '.join(missing)}")

    volts = {net: supply_volts(top_run, net) for net in top_drops}
    supply = max(volts.values())
    if supply <= 0:
        raise CannotRun(f"{top_name}: no net with a positive supply")

    worst, passed = None, True
    for net in sorted(top_drops):
        at = instance_volts(top_run, net, runs.keys())
        for instance, (name, own_drops, _) in sorted(runs.items()):
            terminals = [terminal for where, terminal in at if where == instance]
            if len(terminals) != 1:
                raise CannotRun(f"{top_run}/ir/{net}.voltage.csv: {len(terminals)} rows of {instance}")
            terminal = terminals[0]
            if terminal not in own_drops:
                raise CannotRun(f"the run of {instance} has no drop on {terminal}")
            top_pct = 100 * abs(at[(instance, terminal)] - volts[net]) / supply
            own_pct, own_limit = own_drops[terminal]
            total = top_pct + own_pct
            verdict = "pass" if total <= max_pct else "FAIL"
            passed &= total <= max_pct
            lines.append(f"{instance:10} {terminal:4} top {top_pct:6.3f} % (share {top_drops[net][1]:g})  "
                         f"{name} {own_pct:6.3f} % (share {own_limit:g})  sum {total:6.3f} % (at most {max_pct:g})  {verdict}")
            if worst is None or total > worst[0]:
                worst = (total, terminal, instance)
    lines.append(f"worst {worst[0]:.3f} % on {worst[1]} at {worst[2]}")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=RUN",
                        help="the sign-off run folder that holds this instance's own drop")
    parser.add_argument("--max-pct", type=float, required=True, help="limit on each rail's sum, in % of the supply")
    args = parser.parse_args()

    try:
        partitions = {}
        for entry in args.partition:
            instance, _, run = entry.partition("=")
            if not instance or not run:
                raise CannotRun(f"--partition {entry}: INSTANCE=RUN")
            partitions[instance] = pathlib.Path(run)
        if not partitions:
            raise CannotRun("no --partition given")
        lines, passed = add_up(args.top, partitions, args.max_pct)
    except CannotRun as error:
        print(f"IR SUM FAIL: {error}")
        sys.exit(1)
    print("\n".join(lines))
    print("IR SUM PASS" if passed else "IR SUM FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
