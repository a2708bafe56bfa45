#!/usr/bin/env python3
"""Partition port budgets from the top's own timing: the input and output delays that each partition port group sees."""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITIONS = ("pds_slice", "pds_pathmon")

# Interfaces as the partitions' constraints group them; a port joins the longest prefix that matches.
INTERFACES = ("tx_evt", "ack_evt", "rtx_req", "cpl", "rpt", "unreach", "ent", "cfg", "rst_n", "scan_in", "scan_out")


class CannotRun(Exception):
    pass


def session(args, corner, out):
    views = pathlib.Path(os.path.abspath(args.views))
    if args.spef:
        spef = os.path.abspath(args.spef.format(corner=corner))
        parasitics = f"""
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {{{spef}}}] 1]
read_spef {{{spef}}}
sta::set_path_divider /"""
    else:
        parasitics = """
source $platform_dir/setRC.tcl
estimate_parasitics -placement"""
    latency_reads = "\n".join(
        f"""set channel [open {{{views / part / f'{part}_{corner}.latency'}}}]
dict set internal {part} [lindex [read $channel] 0]
close $channel""" for part in PARTITIONS)
    return f"""
if {{[catch {{
suppress_message STA 1212
source {{{ROOT / 'flow/lib/platform.tcl'}}}
foreach lib [concat [platform_libs {corner}] $macro_libs] {{
    read_liberty $lib
}}
set views {{{views}}}
foreach part {{{' '.join(PARTITIONS)}}} {{
    read_liberty $views/$part/${{part}}_{corner}.lib
}}
read_db {{{os.path.abspath(args.odb)}}}
{parasitics}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc {{{os.path.abspath(args.sdc)}}}
set period [get_property [get_clocks core_clk] period]
set setup_uncertainty {args.setup_uncertainty}
set hold_uncertainty {args.hold_uncertainty}

# mean internal latency of each partition's registers, as its views were written
set internal {{}}
{latency_reads}

sta::worst_slack -max
sta::worst_slack -min
puts "BUDGET period $period"

# Each partition pin against its own instance's mean register arrival: the clock pin's
# arrival, midway between early and late, plus the view's mean internal latency.
foreach instance [get_cells *] {{
    set master [get_property $instance ref_name]
    if {{![dict exists $internal $master]}} continue
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/core_clk]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    set mean [expr {{($early + $late) / 2 + [dict get $internal $master]}}]
    puts "BUDGET clock $master $name $early $late $mean"
    foreach pin [get_pins $name/*] {{
        if {{$pin eq $clock_pin}} continue
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        set earliest [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        set slacks [list [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]]
        set hold_slacks [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]]
        set timed {{}}
        foreach arrival $arrivals slack $slacks early_arrival $earliest hold_slack $hold_slacks {{
            if {{![string is double -strict $arrival] || abs($arrival) > 1e9}} continue
            lappend timed [list $arrival $slack $early_arrival $hold_slack]
        }}
        if {{![llength $timed]}} {{
            puts "BUDGET untimed $master $name $port $direction"
            continue
        }}
        set slew [get_property $pin slew_max]
        if {{$direction eq "input"}} {{
            set late_in [tcl::mathfunc::max {{*}}[lmap entry $timed {{lindex $entry 0}}]]
            set early_in [tcl::mathfunc::min {{*}}[lmap entry $timed {{lindex $entry 2}}]]
            set in_max [expr {{$late_in - $mean}}]
            set in_min [expr {{$early_in - $mean}}]
            puts "BUDGET pin $master $name $port input $in_max $in_min $slew"
        }} else {{
            # required times at the pin, from the top's capturing registers
            set required_max [tcl::mathfunc::min {{*}}[lmap entry $timed {{expr {{[lindex $entry 0] + [lindex $entry 1]}}}}]]
            set required_min [tcl::mathfunc::max {{*}}[lmap entry $timed {{expr {{[lindex $entry 2] - [lindex $entry 3]}}}}]]
            set out_max [expr {{$mean + $period - $setup_uncertainty - $required_max}}]
            set out_min [expr {{$mean + $hold_uncertainty - $required_min}}]
            puts "BUDGET pin $master $name $port output $out_max $out_min $slew"
        }}
    }}
}}
puts "BUDGET end"
}} message]}} {{
    puts "BUDGET error [string map {{\\n {{ }}}} $message]"
    exit 2
}}
"""


def run_corner(args, corner):
    out = pathlib.Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    script = out / f"budgets_{corner}.tcl"
    script.write_text(session(args, corner, out))
    log = out / f"budgets_{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    try:
        with open(log, "w") as handle:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{corner}: openroad ran past {args.timeout} s; see {log}")
    lines = [line.split() for line in log.read_text(errors="replace").splitlines() if line.startswith("BUDGET ")]
    errors = [" ".join(words[2:]) for words in lines if words[1] == "error"]
    if errors:
        raise CannotRun(f"{corner}: {errors[0]}")
    if not lines or lines[-1] != ["BUDGET", "end"]:
        raise CannotRun(f"{corner}: the session stopped early; see {log}")
    return lines


def interface(port):
    base = re.sub(r"\[\d+\]$", "", port)
    found = [name for name in INTERFACES if base == name or base.startswith(name + "_") or base.startswith(name)]
    if not found:
        raise CannotRun(f"port {port} belongs to no known interface")
    return max(found, key=len)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/pds_top/final.odb", help="the top's database")
    parser.add_argument("--spef", default="build/signoff/full-pds_top/parasitics/{corner}.spef",
                        help="the top's parasitics, {corner} replaced; empty to estimate them from placement")
    parser.add_argument("--sdc", default="constraints/pds_top/func.sdc")
    parser.add_argument("--views", default="build", help="folder holding PARTITION/PARTITION_CORNER.lib and .latency")
    parser.add_argument("--corner", action="append", choices=["SS", "TT", "FF"])
    parser.add_argument("--margin-ps", type=float, default=15.0, help="added to every budget before rounding")
    parser.add_argument("--setup-uncertainty", type=float, default=35.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    parser.add_argument("--out", default="build/port_budgets")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a corner")
    args = parser.parse_args(argv[1:])
    corners = args.corner or ["SS", "TT", "FF"]

    try:
        inputs = [args.odb, args.sdc] + ([args.spef.format(corner=corner) for corner in corners] if args.spef else [])
        inputs += [f"{args.views}/{part}/{part}_{corner}.{kind}" for part in PARTITIONS for corner in corners
                   for kind in ("lib", "latency")]
        missing = [path for path in inputs if not pathlib.Path(path).is_file()]
        if missing:
            raise CannotRun("missing input: " + ", ".join(missing))
        with ThreadPoolExecutor(max_workers=min(len(corners), 3)) as pool:
            results = dict(zip(corners, pool.map(lambda corner: run_corner(args, corner), corners)))

        # worst over instances, ports and corners: latest input and output delay, earliest of each for hold
        groups = {}
        untimed = []
        clocks = []
        for corner, lines in results.items():
            for words in lines:
                if words[1] == "clock":
                    clocks.append((corner, words[3], float(words[6])))
                elif words[1] == "untimed":
                    untimed.append((corner, words[3], words[4]))
                elif words[1] == "pin":
                    master, instance, port, direction = words[2:6]
                    late, early, slew = (float(value) for value in words[6:9])
                    key = (master, interface(port), direction)
                    group = groups.setdefault(key, {"max": (-math.inf, ""), "min": (math.inf, ""), "slew": 0.0})
                    where = f"{instance}/{port} {corner}"
                    if late > group["max"][0]:
                        group["max"] = (late, where)
                    if early < group["min"][0]:
                        group["min"] = (early, where)
                    group["slew"] = max(group["slew"], slew)
        if not groups:
            raise CannotRun("the session reported no partition pin")
    except CannotRun as error:
        print(f"port_budgets: could not run: {error}")
        return 2

    print("mean register arrival of each partition instance (ps):")
    for corner, instance, mean in sorted(clocks):
        print(f"  {corner} {instance:<12} {mean:8.1f}")
    print(f"\n{'partition':<12} {'interface':<9} {'dir':<6} {'max ps':>8} {'min ps':>8} {'slew ps':>8}  worst max at")
    proposal = {}
    for (master, name, direction), group in sorted(groups.items()):
        late, where = group["max"]
        early, _ = group["min"]
        print(f"{master:<12} {name:<9} {direction:<6} {late:8.1f} {early:8.1f} {group['slew']:8.1f}  {where}")
        budget_max = 10 * math.ceil((late + args.margin_ps) / 10)
        budget_min = min(0, 10 * math.floor((early - args.margin_ps) / 10))
        proposal[(master, name, direction)] = (budget_max, budget_min)
    if untimed:
        print(f"\n{len(untimed)} partition pins carry no timed path (constants, or scan controls held by case analysis)")

    print("\nproposed budgets (ps; the margin is in, rounded to 10 ps):")
    for (master, name, direction), (budget_max, budget_min) in sorted(proposal.items()):
        kind = "set_input_delay" if direction == "input" else "set_output_delay"
        print(f"  {master:<12} {name:<9} {kind:<16} -max {budget_max:5d} -min {budget_min:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
