#!/usr/bin/env python3
"""Design description of a level's final revision, on the patched copies of rtl/ and tb/."""

import argparse
import json
import pathlib
import sys

# The final bench plays the final revision's vector cases in a run of their own
# (vec_final, after vec), and its edges run takes in the window checks, so that
# the runs stay within the twelve that the sign-off bench allows.
VECTOR_RUN = "+test=vec"
FINAL_VECTOR_RUN = "+test=vec_final"
WINDOW_RUN = "+test=window"
EDGES_RUN = "+test=edges"


def moved(path, copies):
    """A source path moved into its patched copy, or None if the patch deleted it."""
    for folder, copy in copies.items():
        if path.startswith(folder + "/"):
            target = copy / path[len(folder) + 1:]
            return str(target) if target.exists() else None
    return path


def insert_before(lists, anchor, path):
    """Put path in front of anchor in whichever list holds anchor; False if none does."""
    for files in lists:
        if anchor in files:
            files.insert(files.index(anchor), path)
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="the first revision's design description")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="patched copy of rtl/")
    parser.add_argument("--tb", type=pathlib.Path, required=True, help="patched copy of tb/")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    copies = {"rtl": arguments.rtl, "tb": arguments.tb}
    bench = design["bench"]
    design["files"] = [path for path in (moved(path, copies) for path in design["files"]) if path]
    bench["files"] = [path for path in (moved(path, copies) for path in bench["files"]) if path]

    # A module file that the drop adds goes in front of its level's top module
    # (pds_slice_fastq.sv before pds_slice.sv).
    faults = []
    lists = [design["files"], bench["files"]]
    for added in sorted(copies["rtl"].glob("*.sv")):
        if (pathlib.Path("rtl") / added.name).exists():
            continue
        anchor = str(copies["rtl"] / ("_".join(added.stem.split("_")[:2]) + ".sv"))
        if not insert_before(lists, anchor, str(added)):
            faults.append(f"{added}: no {anchor} to put it before")

    # A bench file that the first revision's bench does not list goes in front of
    # its first bench file, since it may hold a package that the others import
    # (pds_tb_final_sizes.sv).
    bench_copies = [path for path in bench["files"] if path.startswith(str(copies["tb"]) + "/")]
    if not bench_copies:
        faults.append(f"the bench lists no file of {copies['tb']}")
    else:
        position = bench["files"].index(bench_copies[0])
        for added in sorted(copies["tb"].glob("*.sv")):
            if str(added) not in bench["files"]:
                bench["files"].insert(position, str(added))
                position += 1
    # runs of the final bench
    plusargs = bench["plusargs"]
    missing = [run for run in (VECTOR_RUN, WINDOW_RUN, EDGES_RUN) if run not in plusargs]
    if missing:
        faults.append("the first revision's bench has no run " + ", ".join(missing))
    else:
        plusargs.remove(WINDOW_RUN)
        plusargs.insert(plusargs.index(VECTOR_RUN) + 1, FINAL_VECTOR_RUN)
    if faults:
        sys.exit("final_design: " + "; ".join(faults))

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
