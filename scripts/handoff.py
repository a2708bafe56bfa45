#!/usr/bin/env python3
"""Hand-off views of one routed level, gathered into one folder with a list of their sources."""

import argparse
import hashlib
import json
import pathlib
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_spef(run, odb, corner):
    """Sign-off's parasitics of the corner, if the run judged this very database; else the reason not."""
    report = run / "report.json"
    if not report.exists():
        return None, f"no sign-off run in {run}"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except ValueError as error:
        sys.exit(f"handoff: {report}: {error}")
    if inputs.get(str(odb)) != sha256(odb):
        return None, f"{report} judged another {odb}"
    spef = run / "parasitics" / f"{corner}.spef"
    if not spef.exists():
        sys.exit(f"handoff: {spef} is missing from a run that judged {odb}")
    return spef, "sign-off's extraction"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", type=pathlib.Path, required=True, help="the revision's build folder")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the level's whole sign-off run")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    level = arguments.level
    routed = arguments.build / level
    views = routed / "views"

    # name in the hand-off, source, and what the source is
    files = [(f"{level}.gds", routed / "final.gds", "stream of the routed database"),
             (f"{level}.v", routed / "final.v", "netlist of the routed database"),
             (f"{level}.lef", views / f"{level}.lef", "abstract of the routed database")]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", views / f"{level}_{corner}.lib", f"timing model at {corner}"))
    for mode in MODES:
        files.append((f"{level}_{mode}.sdc", pathlib.Path("constraints") / level / f"{mode}.sdc", f"constraints of {mode}"))
    odb = routed / "final.odb"
    for corner in CORNERS:
        spef, why = signoff_spef(arguments.signoff, odb, corner) if odb.exists() else (None, "")
        if spef is None:
            spef, why = views / f"{level}_{corner}.spef", f"the flow's extraction at the views ({why})"
        files.append((f"{level}_{corner}.spef", spef, why))

    missing = [str(source) for name, source, why in files if not source.is_file()]
    if not odb.is_file():
        missing.insert(0, str(odb))
    if missing:
        sys.exit(f"handoff: {level}: missing {', '.join(missing)}")

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    arguments.out.mkdir(parents=True)
    lines = []
    for name, source, why in files:
        shutil.copyfile(source, arguments.out / name)
        lines.append(f"{name}  {source}  {sha256(source)[:16]}  {why}")
    lines.append(f"(routed database {odb}  {sha256(odb)[:16]})")
    (arguments.out / "SOURCES").write_text("\n".join(lines) + "\n")
    print(f"handoff: {level} into {arguments.out}, {len(files)} files")


if __name__ == "__main__":
    main()
