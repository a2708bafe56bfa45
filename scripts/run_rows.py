#!/usr/bin/env python3
"""Rows of runs/runs.csv for one build of a level: the flow's stage figures.

Each flow stage writes build/LEVEL/STAGE.figures (flow/lib/report.tcl). This
script turns them into rows of the run table, with the run's name and commit,
and counts the router's markers from the stage's DRC report where there is one.
It prints the rows; append them to runs/runs.csv by hand with the run's record.

    scripts/run_rows.py BUILD LEVEL RUN COMMIT

A stage whose figures or DRC report can't be read stops the script with an error.
"""
import argparse
import pathlib
import re
import sys

# the stages of the run table, and the name of each one's row: the ECO's last pass
# writes eco.figures and its row is named final, as in the table's earlier runs
STAGES = [("place", "place"), ("cts", "cts"), ("grt", "grt"), ("grt_repair", "grt_repair"),
          ("route", "route"), ("eco1", "eco1"), ("eco", "final"), ("fix", "fix")]
# the DRC report that each routed stage leaves: the top's fix stage moves the ECO's
# into eco_out/ and writes its own as final.drc.rpt; the first found wins
DRC_REPORTS = {
    "route": ["route.drc.rpt"],
    "eco1": ["eco1.drc.rpt"],
    "eco": ["eco_out/final.drc.rpt", "final.drc.rpt"],
    "fix": ["final.drc.rpt"],
}
COLUMNS = ["stage", "level", "run", "commit", "wns_ns", "tns_ns", "hold_ns", "overflow",
           "drc", "area_um2", "cells", "utilization"]
KEYS = ["stage", "level", "wns_ns", "tns_ns", "hold_ns", "overflow", "cell_area_um2",
        "util_pct", "cells", "slvt_pct", "flops"]


def read_figures(path):
    """The Tcl list of one .figures file as a dict; {} is an empty value."""
    tokens = path.read_text().split()
    if len(tokens) % 2:
        raise ValueError(f"{path}: odd number of words")
    figures = {}
    for key, value in zip(tokens[0::2], tokens[1::2]):
        figures[key] = "" if value == "{}" else value
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def count_markers(path):
    text = path.read_text()
    count = len(re.findall(r"^violation type:", text, re.M))
    if count == 0 and text.strip():
        raise ValueError(f"{path}: text without a violation entry")
    return count


def rows(build, level, run, commit):
    folder = pathlib.Path(build) / level
    if not folder.is_dir():
        raise ValueError(f"{folder}: no such build folder")
    result = []
    for stage, row_name in STAGES:
        path = folder / f"{stage}.figures"
        if not path.exists():
            continue
        figures = read_figures(path)
        drc = ""
        if stage in DRC_REPORTS:
            reports = [folder / name for name in DRC_REPORTS[stage] if (folder / name).exists()]
            if not reports:
                raise ValueError(f"{folder}: stage {stage} has figures but no DRC report")
            drc = str(count_markers(reports[0]))
        result.append([row_name, level, run, commit, figures["wns_ns"], figures["tns_ns"],
                       figures["hold_ns"], figures["overflow"], drc, figures["cell_area_um2"],
                       figures["cells"], figures["util_pct"]])
    if not result:
        raise ValueError(f"{folder}: no stage figures")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build")
    parser.add_argument("level")
    parser.add_argument("run")
    parser.add_argument("commit")
    args = parser.parse_args(argv)
    try:
        table = rows(args.build, args.level, args.run, args.commit)
    except (OSError, ValueError) as error:
        print(f"run_rows: {error}", file=sys.stderr)
        return 1
    for row in table:
        print(",".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
