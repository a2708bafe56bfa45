#!/usr/bin/env python3
"""Four-state reset check: runs tests/xprop/pds_xprop_tb.sv on the RTL in Icarus.

Exits 0 only when the bench prints XPROP PASS and nothing else of its own fails.
--replace FILE=COPY runs the check with COPY in place of one RTL file; --design names
another design description (the final revision's, on its patched RTL).
"""
import argparse
import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tests/xprop/pds_xprop_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--design", default="design.json", help="design description, from the checkout's root")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    files = list(design["files"])
    for item in args.replace:
        original, copy = item.split("=", 1)
        if original not in files:
            print(f"xprop: {original} is not a design file")
            return 2
        files[files.index(original)] = copy
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim/models").glob("*.sv"))

    with tempfile.TemporaryDirectory() as scratch:
        image = pathlib.Path(scratch) / "xprop.vvp"
        build = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "pds_xprop_tb",
                                *files, *models, BENCH],
                               cwd=ROOT, capture_output=True, text=True, timeout=600)
        if build.returncode != 0:
            print(build.stdout + build.stderr)
            print("xprop: the Icarus build failed")
            return 1
        run = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=600)

    lines = [line for line in run.stdout.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(line)
    if run.returncode != 0 or not lines or lines[-1] != "XPROP PASS" or any("FAIL" in line for line in lines):
        print("xprop: FAIL")
        return 1
    print("xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
