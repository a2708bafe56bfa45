#!/usr/bin/env python3
"""Setup and hold of a whole hierarchy, flat in OpenSTA, at one corner and in one mode."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Masters without timing. They stay black boxes without pins when the netlist is linked.
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


class CannotRun(Exception):
    pass


def tcl_word(text):
    text = str(text)
    if re.search(r"[{}\\\s]", text):
        raise CannotRun(f"{text!r} holds a brace, backslash or blank, which the session can't quote")
    return "{" + text + "}"


def tcl_list(items):
    return "[list " + " ".join(tcl_word(item) for item in items) + "]"


def add_design_arguments(parser):
    parser.add_argument("--top", required=True, help="module linked as the top")
    parser.add_argument("--netlist", action="append", required=True,
                        help="routed netlist, the top's and one for each partition module")
    parser.add_argument("--spef", required=True, help="the top's parasitics at this corner")
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="a partition instance's own parasitics at this corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--liberty", action="append", default=[],
                        help="read these files instead of the platform's list for the corner, cells first")
    parser.add_argument("--out", required=True, help="folder for the session, its log and reports")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")


def design_inputs(args):
    """Every file that the session reads, checked before sta starts."""
    blocks = []
    for entry in args.block_spef:
        instance, _, path = entry.partition("=")
        if not instance or not path:
            raise CannotRun(f"--block-spef {entry!r} is not INSTANCE=FILE")
        blocks.append((instance, os.path.abspath(path)))
    args.netlist = [os.path.abspath(path) for path in args.netlist]
    args.liberty = [os.path.abspath(path) for path in args.liberty]
    args.spef = os.path.abspath(args.spef)
    args.sdc = os.path.abspath(args.sdc)
    files = args.netlist + [args.spef, args.sdc] + [path for _, path in blocks] + args.liberty
    missing = [path for path in files if not pathlib.Path(path).is_file()]
    if missing:
        raise CannotRun("missing input: " + ", ".join(missing))
    return blocks


def load_session(args, blocks):
    """Tcl that reads Liberty, netlists, parasitics and constraints, and stops on anything unread."""
    if args.liberty:
        libraries = f"set libraries {tcl_list(args.liberty)}"
    else:
        libraries = f"set libraries [concat [platform_libs {args.corner}] $macro_libs]"
    return f"""
suppress_msg 1212
set top {tcl_word(args.top)}
set physical_only {tcl_list(PHYSICAL_ONLY)}

# Liberty, the kit's cells first, so that the session works in ps and fF
source {tcl_word(ROOT / 'flow/lib/platform.tcl')}
{libraries}

# The kit's ICG cells put the condition (ENA) + (!ENA * SE) on their clock arcs.
# OpenSTA then passes no rising edge through a gate whose ENA or SE is held at 1,
# as in scan shift, and the registers behind it go untimed. Each file that holds
# the condition is read from a copy without it.
set unconditioned {tcl_word(pathlib.Path(os.path.abspath(args.out)) / "liberty")}
file mkdir $unconditioned
foreach library $libraries {{
    set channel [open $library rb]
    if {{[file extension $library] eq ".gz"}} {{
        zlib push gunzip $channel
    }}
    set text [read $channel]
    close $channel
    set count [regsub -all -line {{^[ \t]*when : "\\(ENA\\) \\+ \\(!ENA \\* SE\\)";[ \t]*$}} $text "" text]
    if {{$count}} {{
        set library [file join $unconditioned [file rootname [file tail $library]].lib]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
        puts "FLAT ICG_CONDITION $count [file tail $library]"
    }}
    read_liberty $library
}}

# netlists
puts "FLAT STAGE link"
foreach netlist {tcl_list(args.netlist)} {{
    read_verilog $netlist
}}
if {{![link_design $top]}} {{
    error "link_design $top failed"
}}

# Black boxes. Fill, decap and taps have no Liberty and no pins. Any other
# master without a view would cut paths, so it stops the run.
set physical 0
set unknown {{}}
foreach instance [get_cells -hierarchical *] {{
    if {{[$instance liberty_cell] ne "NULL" || ![$instance is_leaf]}} continue
    set master [[$instance cell] name]
    if {{[regexp "^([join $physical_only |])" $master]}} {{
        incr physical
    }} else {{
        dict lappend unknown $master [get_full_name $instance]
    }}
}}
puts "FLAT BLACKBOX physical $physical other [dict size $unknown]"
dict for {{master instances}} $unknown {{
    puts "FLAT MISSING_VIEW $master [llength $instances] [lindex $instances 0]"
}}
if {{[dict size $unknown]}} {{
    error "masters without Liberty or netlist: [dict keys $unknown]"
}}

# Parasitics. The top's file goes first: a top-level read replaces a net's
# whole network, while a partition's file read under its instance extends the
# network of the top's net through the boundary pin.
puts "FLAT STAGE parasitics"
read_spef {tcl_word(args.spef)}
foreach {{instance file}} {tcl_list([item for pair in blocks for item in pair])} {{
    set found [get_cells -quiet $instance]
    if {{$found eq "" || [$found is_leaf]}} {{
        error "$instance is not a linked partition instance of $top"
    }}
    read_spef -path $instance $file
}}

# Annotation. A driver may go without parasitics only where nothing loads it.
proc find_driver {{name}} {{
    set pin [sta::find_pin $name]
    if {{$pin eq "NULL"}} {{
        set port [get_ports -quiet $name]
        set pin [expr {{$port eq "" ? "" : [sta::get_port_pin $port]}}]
    }}
    return $pin
}}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {{}}
set unloaded 0
foreach line [split $annotation "\n"] {{
    if {{[regexp {{^Found (\\d+) (partially )?unannotated drivers}} $line -> count part]}} {{
        set section [expr {{$part eq "" ? "none" : "partly"}}]
        continue
    }}
    set name [string trim $line]
    if {{$name eq ""}} continue
    if {{$section eq ""}} {{
        error "unread line in the annotation report: $line"
    }}
    set pin [find_driver $name]
    if {{$section eq "none" && $pin ne ""}} {{
        set loads 0
        set pins [$pin connected_pin_iterator]
        while {{[$pins has_next]}} {{
            set other [$pins next]
            if {{[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])}} {{
                incr loads
            }}
        }}
        $pins finish
        if {{!$loads}} {{
            incr unloaded
            continue
        }}
    }}
    lappend unannotated [list $section $name]
}}
if {{$section eq ""}} {{
    error "the annotation report is empty"
}}

# constraints, with the tree built
puts "FLAT STAGE constraints"
set ::clock_tree_built 1
read_sdc {tcl_word(args.sdc)}
set clocks [all_clocks]
if {{![llength $clocks]}} {{
    error "the constraints define no clock"
}}
foreach clock $clocks {{
    if {{![get_property $clock is_virtual]}} {{
        set_propagated_clock $clock
    }}
}}

# A net that holds a constant carries no path, so it may go without parasitics.
# One tie cell inside a partition that drives several of its ports (unused read
# data) is one such net, and the reader annotates it through one port only.
set constant 0
set missing {{}}
foreach entry $unannotated {{
    lassign $entry kind name
    set pin [find_driver $name]
    if {{$pin ne "" && [sta::pin_sim_logic_value $pin] in {{0 1}}}} {{
        incr constant
    }} else {{
        lappend missing $entry
    }}
}}
puts "FLAT ANNOTATION unloaded $unloaded constant $constant missing [llength $missing]"
foreach entry [lrange $missing 0 9] {{
    lassign $entry kind name
    puts "FLAT UNANNOTATED [expr {{$kind eq "none" ? "no parasitics" : "partial parasitics"}}] at $name"
}}
if {{[llength $missing]}} {{
    error "[llength $missing] loaded drivers without parasitics or with partial parasitics"
}}

# The fakerams have only a typical view, which the partitions' own constraints
# derate by 10%. The top's constraints see the partitions whole and can't, so
# the same derate is set here.
foreach master $macro_masters {{
    set cells [get_lib_cells -quiet */$master]
    if {{[llength $cells]}} {{
        set_timing_derate -cell_delay -early 0.90 $cells
        set_timing_derate -cell_delay -late 1.10 $cells
        puts "FLAT DERATE $master 10%"
    }}
}}
"""


def run_session(args, body):
    """Runs one sta session; returns its log. Raises CannotRun on a crash, a time-out or no end mark."""
    out = pathlib.Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    session = out / "session.tcl"
    session.write_text("if {[catch {\n" + body + "\nputs \"FLAT END\"\n} message]} {\n"
                       "    puts \"FLAT ERROR [string map {\\n { }} $message]\"\n    exit 2\n}\n")
    log_path = out / "sta.log"
    command = ["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(session)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        raise CannotRun("sta is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"sta ran past {args.timeout} s; see {log_path}")
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("FLAT MISSING_VIEW", "FLAT UNANNOTATED")):
            print(line[len("FLAT "):])
    errors = [line[len("FLAT ERROR "):] for line in text.splitlines() if line.startswith("FLAT ERROR")]
    if errors:
        raise CannotRun(errors[0])
    if result.returncode != 0 or "FLAT END" not in text.splitlines():
        raise CannotRun(f"sta stopped early (exit {result.returncode}); see {log_path}")
    return text


def unread_warnings(text):
    """Warnings that something named in the parasitics or constraints is not in the design."""
    found = []
    for line in text.splitlines():
        if re.match(r"Warning \d+:", line) and "not found" in line and not line.startswith("Warning 198:"):
            found.append(line)
    return found


def figures(text, prefix):
    """{key: value} from the lines 'PREFIX key value'."""
    found = {}
    for line in text.splitlines():
        if line.startswith(prefix + " "):
            words = line[len(prefix):].split()
            if len(words) != 2:
                raise CannotRun(f"unparsed line: {line}")
            found[words[0]] = words[1]
    return found


def number(found, key):
    if key not in found:
        raise CannotRun(f"the session gave no {key}")
    value = found[key]
    # The timer's infinity is 1e30 s, which prints as a number.
    if not re.fullmatch(r"-?\d+(\.\d+)?(e[-+]?\d+)?", value) or abs(float(value)) >= 1e9:
        raise CannotRun(f"{key} is {value}, so nothing was timed")
    return float(value)


def timing_body(args):
    return f"""
set paths {args.paths}
set out {tcl_word(pathlib.Path(os.path.abspath(args.out)))}
puts "FLAT STAGE timing"

# A register that no clock reaches has none of its paths timed. The timer
# searches arrivals only when slack is asked for.
sta::worst_slack -max
sta::worst_slack -min
set unclocked {{}}
foreach pin [all_registers -clock_pins] {{
    if {{![llength [get_property $pin clocks]]
        || ([get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF")}} {{
        lappend unclocked [get_full_name $pin]
    }}
}}
puts "FLAT FIGURE unclocked_registers [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {{
    puts "FLAT UNCLOCKED $name"
}}

# worst slack, total negative slack and failing endpoints, in ps
foreach {{check side}} {{setup max hold min}} {{
    puts "FLAT FIGURE ${{check}}_wns_ps [format %.2f [sta::worst_slack -$side]]"
    puts "FLAT FIGURE ${{check}}_tns_ps [format %.2f [sta::total_negative_slack -$side]]"
    puts "FLAT FIGURE ${{check}}_failing [sta::endpoint_violation_count $side]"
}}

# worst slack by partition instance, and in the top's own logic
proc leaf_cells {{instance}} {{
    set found {{}}
    set children [$instance child_iterator]
    while {{[$children has_next]}} {{
        set child [$children next]
        if {{[$child is_leaf]}} {{
            lappend found $child
        }} else {{
            lappend found {{*}}[leaf_cells $child]
        }}
    }}
    $children finish
    return $found
}}
set regions {{}}
set own {{}}
foreach cell [get_cells *] {{
    if {{[$cell is_leaf]}} {{
        lappend own $cell
    }} else {{
        lappend regions $cell
    }}
}}
foreach region [concat $regions [list $top]] {{
    if {{$region eq $top}} {{
        set ends [concat [get_pins -quiet -of_objects $own -filter "direction==input"] [all_outputs]]
        set name $top
    }} else {{
        set ends [get_pins -quiet -of_objects [leaf_cells $region] -filter "direction==input"]
        set name [get_full_name $region]
    }}
    foreach {{check side}} {{setup max hold min}} {{
        set slack INF
        if {{[llength $ends]}} {{
            set worst [find_timing_paths -path_delay $side -to $ends -group_path_count 1 -endpoint_path_count 1]
            if {{[llength $worst]}} {{
                set slack [format %.2f [sta::time_sta_ui [[lindex $worst 0] slack]]]
            }}
        }}
        puts "FLAT REGION $name $check $slack"
    }}
}}

# worst paths
foreach {{check side}} {{setup max hold min}} {{
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -format full_clock_expanded \\
        -fields {{slew cap input_pins fanout}} -digits 2 > $out/$check.rpt
    puts "FLAT PATHS $check"
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -format end -digits 2
    puts "FLAT PATHS end"
}}
"""


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--mode", default="", help="label of the constraints' mode, for the output")
    parser.add_argument("--paths", type=int, default=5, help="worst paths printed for each check")
    args = parser.parse_args(argv[1:])
    label = f"flat_timing {args.top} {args.mode or pathlib.Path(args.sdc).stem} {args.corner}"
    try:
        blocks = design_inputs(args)
        text = run_session(args, load_session(args, blocks) + timing_body(args))
        warnings = unread_warnings(text)
        if warnings:
            raise CannotRun(f"{len(warnings)} names in the parasitics or constraints match nothing, first: {warnings[0]}")
        found = figures(text, "FLAT FIGURE")
        unclocked = int(number(found, "unclocked_registers"))
        if unclocked:
            first = next(line.split()[2] for line in text.splitlines() if line.startswith("FLAT UNCLOCKED "))
            raise CannotRun(f"{unclocked} register clock pins get no clock edge, first {first}, so their paths go untimed")
        results = {key: number(found, key) for key in
                   ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing")}
        regions = [line.split()[2:] for line in text.splitlines() if line.startswith("FLAT REGION ")]
        if not regions or any(len(words) != 3 for words in regions):
            raise CannotRun("the session gave no slack by region, or an unparsed one")
        lines = text.splitlines()
        worst = {}
        for check in ("setup", "hold"):
            if f"FLAT PATHS {check}" not in lines:
                raise CannotRun(f"the session printed no {check} paths")
            start = lines.index(f"FLAT PATHS {check}") + 1
            end = lines.index("FLAT PATHS end", start)
            worst[check] = [line for line in lines[start:end] if line.strip()]
            if not worst[check]:
                raise CannotRun(f"the {check} path report is empty")
        first_path = {}
        for check in ("setup", "hold"):
            report = pathlib.Path(os.path.abspath(args.out)) / f"{check}.rpt"
            path = []
            for line in (report.read_text().splitlines() if report.is_file() else []):
                path.append(line)
                if "slack (" in line:
                    break
            if not path or "slack (" not in path[-1]:
                raise CannotRun(f"{report} holds no whole path")
            first_path[check] = path
    except CannotRun as error:
        print(f"{label}: could not run: {error}")
        print(f"{label}: FAIL")
        return 2

    print(f"{label}: {len(blocks)} partition instances with their own parasitics")
    print(f"{'check':<6} {'WNS ps':>10} {'TNS ps':>12} {'failing':>8}")
    for check in ("setup", "hold"):
        print(f"{check:<6} {results[check + '_wns_ps']:>10.2f} {results[check + '_tns_ps']:>12.2f} "
              f"{int(results[check + '_failing']):>8}")
    print(f"{'region':<16} {'setup ps':>10} {'hold ps':>10}")
    by_region = {}
    for region, check, slack in regions:
        by_region.setdefault(region, {})[check] = slack
    for region, slacks in by_region.items():
        print(f"{region:<16} {slacks.get('setup', '-'):>10} {slacks.get('hold', '-'):>10}")

    for check in ("setup", "hold"):
        print(f"worst {check} endpoints (their paths in {args.out}/{check}.rpt):")
        for line in worst[check]:
            print("  " + line)
    for check in ("setup", "hold"):
        print(f"worst {check} path:")
        for line in first_path[check]:
            print("  " + line)

    misses = [f"{check} slack {results[check + '_wns_ps']:.2f} ps, {int(results[check + '_failing'])} failing endpoints"
              for check in ("setup", "hold") if results[check + "_wns_ps"] < 0]
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{label}: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
