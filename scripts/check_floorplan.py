#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

    openroad -python scripts/check_floorplan.py LEVEL build/LEVEL/place.odb [--facts OUT.json]
    python3 scripts/check_floorplan.py LEVEL FACTS.json
    openroad -python scripts/check_floorplan.py LEVEL build/LEVEL/cts.odb --stitched

With --stitched the scan chains must be there, besides the floorplan targets.

The database is first reduced to facts (outline, macros, pins, cells near macros,
flops, layers), which --facts writes out; the checks then run on the facts alone.
Exit status 1 lists every miss, 2 means the check could not run.
"""

import fnmatch
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

SLVT_MAX_PCT = 32.0
PLAIN_CHANNEL_MAX_UM = 12.0

# A chain ordered by location steps a few um from flop to flop; one in netlist order
# crosses the partition at nearly every step.
CHAIN_MEAN_HOP_MAX_UM = 5.0

# Per level: utilization target (percent), macro keep-out (um), scan chains, macros
# (name pattern, orientation, the core edge it stands against), and the die edge of
# every port (the first matching pattern wins). "middle" puts a pin within 2 um of the
# middle of its edge.
TARGETS = {
    "pds_slice": {
        "util_pct": 54.0,
        "keep_out_um": 2.0,
        "chains": 4,
        "macros": [
            ("u_bitmap_lo_ram*", "MY", "north"),
            ("u_bitmap_hi_ram*", "R0", "north"),
            ("u_ctx_ram*", "MY", "north"),
            ("u_tracker_ram*", "R0", "north"),
        ],
        "pins": [("core_clk", "south", "middle"), ("*", "south", None)],
    },
    "pds_pathmon": {
        "util_pct": 52.0,
        "keep_out_um": 2.0,
        "chains": 4,
        "macros": [
            ("u_fail_ram0*", "MY", "south"),
            ("u_fail_ram1*", "R0", "south"),
            ("u_fail_ram2*", "MY", "south"),
            ("u_fail_ram3*", "R0", "south"),
        ],
        "pins": [
            ("core_clk", "west", None),
            ("ent_*", "north", None),
            ("*", "east", None),
        ],
    },
    "pds_top": {
        "util_pct": None,
        "keep_out_um": 1.0,
        "chains": 4,
        "macros": [
            ("u_slice0*", "R0", None),
            ("u_slice1*", "MY", None),
            ("u_slice2*", "MX", None),
            ("u_slice3*", "R180", None),
            ("u_pathmon*", "R0", None),
        ],
        "pins": [
            ("tx_evt_*", "north", None),
            ("rtx_req_*", "north", None),
            ("ent_*", "north", None),
            ("ack_evt_*", "south", None),
            ("cpl_*", "west", None),
            ("ahb_*", "west", None),
            ("hclk", "west", None),
            ("hresetn", "west", None),
            ("core_clk", "south", "west_end"),
            ("core_rst_n", "south", "west_end"),
            ("scan_*", "east", None),
            ("test_mode", "east", None),
        ],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def um(value, units):
    return value / units


def box_of(rect, units):
    return [um(rect.xMin(), units), um(rect.yMin(), units), um(rect.xMax(), units), um(rect.yMax(), units)]


def is_filler(name):
    return name.startswith(("FILLER", "DECAP"))


def trace_to_port(iterm, limit=12):
    """Port name reached from an input pin back through buffers, or None."""
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return None
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return None


def through_buffers(net, limit=256):
    """Input pins and output ports that a net reaches, through buffers and inverter pairs."""
    pins, ports, seen = [], [], set()
    pending = [net]
    while pending and len(seen) < limit:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if master.startswith(("BUF", "INV")):
                pending += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal()]
            else:
                pins.append(term)
    return pins, ports


def clock_root(iterm, limit=64):
    """Port that a clock pin is driven from, back through buffers, inverters and gates."""
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or next((t for t in inst.getITerms() if t.isInputSignal()), None)
        if source is None:
            return None
        net = source.getNet()
    return None


def trace_chains(block):
    """Each scan chain from its scan_in port, flop by flop over SI and QN, to a port."""
    units = block.getDbUnitsPerMicron()
    chains = []
    visits = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        chain = {"scan_in": bterm.getName(), "scan_out": None, "length": 0, "clocks": [],
                 "last": None, "fault": None, "hops_um": []}
        net = bterm.getNet()
        previous = None
        while True:
            pins, ports = through_buffers(net)
            scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
            if ports and not scan_pins:
                scan_ports = [port for port in ports if port.startswith("scan_out")]
                chain["scan_out"] = (scan_ports or ports)[0]
                break
            if len(scan_pins) != 1:
                chain["fault"] = f"{len(scan_pins)} scan inputs after {chain['last'] or bterm.getName()}"
                break
            flop = scan_pins[0].getInst()
            name = flop.getName()
            visits[name] = visits.get(name, 0) + 1
            if visits[name] > 1:
                chain["fault"] = f"loops back to {name}"
                break
            chain["length"] += 1
            chain["last"] = name
            box = flop.getBBox()
            centre = ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)
            if previous:
                chain["hops_um"].append(round(abs(centre[0] - previous[0]) + abs(centre[1] - previous[1]), 3))
            previous = centre
            root = clock_root(flop.findITerm("CLK"))
            if root not in chain["clocks"]:
                chain["clocks"].append(root)
            net = flop.findITerm("QN").getNet()
        if chain["length"]:
            chains.append(chain)
    return chains, sum(count - 1 for count in visits.values() if count > 1)


def find_channels(macros, cells):
    """Gaps between facing macros, with the standard cells whose centre lies in each."""
    channels = []
    for first in macros:
        for second in macros:
            low, high = first["box"], second["box"]
            for axis in (0, 1):
                other = 1 - axis
                if not low[axis + 2] <= high[axis]:
                    continue
                start, end = max(low[other], high[other]), min(low[other + 2], high[other + 2])
                if end - start <= 0:
                    continue
                gap = [0, 0, 0, 0]
                gap[axis], gap[axis + 2] = low[axis + 2], high[axis]
                gap[other], gap[other + 2] = start, end
                between = [m for m in macros if m not in (first, second)
                           and m["box"][0] < gap[2] and m["box"][2] > gap[0]
                           and m["box"][1] < gap[3] and m["box"][3] > gap[1]]
                if between:
                    continue
                inside = sum(1 for _, box in cells
                             if gap[0] <= (box[0] + box[2]) / 2 <= gap[2] and gap[1] <= (box[1] + box[3]) / 2 <= gap[3])
                channels.append({"between": [first["name"], second["name"]], "width": round(gap[axis + 2] - gap[axis], 3),
                                 "cells": inside})
    return channels


def extract(db_path):
    """Facts of a placed database, read in openroad -python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(db_path))
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), units)
    core = box_of(block.getCoreArea(), units)

    macros = []
    cells = []
    cell_area = 0.0
    counts = {"cells": 0, "slvt": 0, "scan_flops": 0, "plain_flops": 0, "async_flops": 0,
              "scan_enable_traced": 0, "unplaced": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        box = box_of(inst.getBBox(), units)
        if not inst.isPlaced():
            counts["unplaced"] += 1
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": name, "orient": inst.getOrient(), "box": box})
            continue
        if is_filler(name):
            continue
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
        if name.startswith("TAPCELL"):
            continue
        cells.append((inst.getName(), box))
        counts["cells"] += 1
        if name.endswith("_SL"):
            counts["slvt"] += 1
        if name.startswith("SDFH"):
            counts["scan_flops"] += 1
            if trace_to_port(inst.findITerm("SE")) == "scan_en":
                counts["scan_enable_traced"] += 1
        elif name.startswith("DFFASR"):
            counts["async_flops"] += 1
        elif name.startswith(("DFF", "SDFL")):
            counts["plain_flops"] += 1

    near = []
    for cell_name, box in cells:
        for macro in macros:
            low_x, low_y, high_x, high_y = macro["box"]
            if box[0] < high_x + 5 and box[2] > low_x - 5 and box[1] < high_y + 5 and box[3] > low_y - 5:
                near.append({"name": cell_name, "box": box})
                break

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "layer": shape.getTechLayer().getName(),
                             "supply": bterm.getSigType() in ("POWER", "GROUND"), "box": box_of(shape, units)})

    # Supply grid layers; signal routes are held to the top layer by sign-off's routing check.
    layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    layers.add(layer.getName())

    chains, repeated = trace_chains(block)
    counts["chained_twice"] = repeated

    return {
        "generated_by": "scripts/check_floorplan.py from " + str(db_path),
        "die": die,
        "core": core,
        "cell_area_um2": cell_area,
        "macros": macros,
        "cells_near_macros": near,
        "pins": pins,
        "channels": find_channels(macros, cells),
        "chains": chains,
        "counts": counts,
        "grid_layers": sorted(layers),
    }


def edge_of(box, die, tolerance=0.1):
    """Die edges that a pin shape touches."""
    edges = []
    if abs(box[1] - die[1]) <= tolerance:
        edges.append("south")
    if abs(box[3] - die[3]) <= tolerance:
        edges.append("north")
    if abs(box[0] - die[0]) <= tolerance:
        edges.append("west")
    if abs(box[2] - die[2]) <= tolerance:
        edges.append("east")
    return edges


def routing_top_layer(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    return limits["routing"]["top_layer"]


def flow_routing_layers(level):
    """Highest layer that the level's placement script lets the router use."""
    script = (ROOT / "flow" / level / "place.tcl").read_text()
    found = re.findall(r"set_routing_layers\b[^\n]*-signal\s+\S+-(M\d)", script)
    found += re.findall(r"set_routing_layers\b[^\n]*-clock\s+\S+-(M\d)", script)
    return found


def check(level, facts, flow_layers=None, stitched=False):
    """Every miss of the level's targets, as a list of sentences."""
    target = TARGETS[level]
    misses = []
    die = facts["die"]
    core = facts["core"]

    # utilization: standard cells with taps, over the core less the macros
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * facts["cell_area_um2"] / (core_area - macro_area)
    if target["util_pct"] is not None and utilization > target["util_pct"]:
        misses.append(f"utilization {utilization:.1f}% is over the target of {target['util_pct']}%")

    # macros: one for each pattern, in its orientation, against its edge, clear of cells
    for pattern, orientation, edge in target["macros"]:
        found = [m for m in facts["macros"] if fnmatch.fnmatchcase(m["name"], pattern)]
        if len(found) != 1:
            misses.append(f"{len(found)} macros match {pattern}, expected one")
            continue
        macro = found[0]
        if macro["orient"] != orientation:
            misses.append(f"{macro['name']} is {macro['orient']}, expected {orientation}")
        if edge == "north" and core[3] - macro["box"][3] > 0.5:
            misses.append(f"{macro['name']} does not stand against the north edge")
        if edge == "south" and macro["box"][1] - core[1] > 0.5:
            misses.append(f"{macro['name']} does not stand against the south edge")
    for macro in facts["macros"]:
        if macro["orient"] not in ("R0", "MY", "MX", "R180"):
            misses.append(f"{macro['name']} is {macro['orient']}, which turns its pins off a vertical edge")
    keep_out = target["keep_out_um"]
    for cell in facts["cells_near_macros"]:
        box = cell["box"]
        for macro in facts["macros"]:
            low_x, low_y, high_x, high_y = macro["box"]
            if (box[0] < high_x + keep_out - 0.01 and box[2] > low_x - keep_out + 0.01
                    and box[1] < high_y + keep_out - 0.01 and box[3] > low_y - keep_out + 0.01):
                misses.append(f"{cell['name']} lies in the keep-out of {macro['name']}")
    for channel in facts["channels"]:
        if channel["width"] > PLAIN_CHANNEL_MAX_UM + 0.01 and channel["cells"] == 0:
            first, second = channel["between"]
            misses.append(f"the channel between {first} and {second} is {channel['width']} um wide and holds no cells")

    # pins: each on the edge of its interface
    for pin in facts["pins"]:
        if pin.get("supply"):
            continue
        rule = next((r for r in target["pins"] if fnmatch.fnmatchcase(pin["name"], r[0])), None)
        if rule is None:
            continue
        _, edge, where = rule
        edges = edge_of(pin["box"], die)
        if edge not in edges:
            misses.append(f"pin {pin['name']} is on the {'/'.join(edges) or 'inside'} side, expected {edge}")
            continue
        centre_x = (pin["box"][0] + pin["box"][2]) / 2
        if where == "middle" and abs(centre_x - (die[0] + die[2]) / 2) > 2.0:
            misses.append(f"pin {pin['name']} is {centre_x:.1f} um along the edge, not at its middle")
        if where == "west_end" and centre_x - die[0] > 0.25 * (die[2] - die[0]):
            misses.append(f"pin {pin['name']} is {centre_x:.1f} um from the south-west corner")

    # routing layers: pins, grid and wires, and the flow's own setting
    top_layer = routing_top_layer(level)
    limit = LAYER_ORDER.index(top_layer)
    used = {pin["layer"] for pin in facts["pins"]} | set(facts["grid_layers"])
    for layer in sorted(used):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
            misses.append(f"layer {layer} is used, above the level's top layer {top_layer}")
    for layer in flow_layers or []:
        if LAYER_ORDER.index(layer) > limit:
            misses.append(f"the flow routes up to {layer}, above the level's top layer {top_layer}")

    # scan: every flop but the asynchronous-reset ones is a scan flop on scan_en
    counts = facts["counts"]
    if counts["scan_flops"] == 0:
        misses.append("no scan flops")
    if counts["plain_flops"]:
        misses.append(f"{counts['plain_flops']} flops are not scan flops")
    if counts["scan_enable_traced"] != counts["scan_flops"]:
        missing = counts["scan_flops"] - counts["scan_enable_traced"]
        misses.append(f"{missing} scan flops have SE off the scan_en port")
    if counts["unplaced"]:
        misses.append(f"{counts['unplaced']} instances are not placed")

    # chains, once stitched: the level's number, each on one clock from scan_in to
    # scan_out, every scan flop on exactly one, none ending on a synchronizer's first stage
    chains = facts["chains"]
    if stitched and not chains:
        misses.append("no scan chain is stitched")
    if chains:
        if len(chains) != target["chains"]:
            misses.append(f"{len(chains)} scan chains, expected {target['chains']}")
        for chain in chains:
            label = f"chain from {chain['scan_in']}"
            if chain["fault"]:
                misses.append(f"{label} breaks: {chain['fault']}")
            elif chain["scan_out"] is None:
                misses.append(f"{label} reaches no scan_out port")
            if len(chain["clocks"]) != 1:
                misses.append(f"{label} mixes clocks {', '.join(str(c) for c in chain['clocks'])}")
            if chain["last"] and re.search(r"sync\.stage1\b", chain["last"]):
                misses.append(f"{label} ends on the synchronizer first stage {chain['last']}")
            index = chain["scan_in"][len("scan_in"):]
            if chain["scan_out"] is not None and chain["scan_out"] != "scan_out" + index:
                misses.append(f"{label} ends at {chain['scan_out']}, expected scan_out{index}")
            hops = chain.get("hops_um", [])
            if hops and sum(hops) / len(hops) > CHAIN_MEAN_HOP_MAX_UM:
                misses.append(f"{label} steps {sum(hops) / len(hops):.1f} um from flop to flop on average, "
                              f"over {CHAIN_MEAN_HOP_MAX_UM} um, so it is not ordered by location")
        lengths = [chain["length"] for chain in chains]
        if max(lengths) - min(lengths) > 1:
            misses.append(f"chain lengths {lengths} are not balanced")
        chained = sum(chain["length"] for chain in chains)
        if chained - counts.get("chained_twice", 0) != counts["scan_flops"]:
            misses.append(f"{counts['scan_flops'] - chained} scan flops are on no chain")
        if counts.get("chained_twice"):
            misses.append(f"{counts['chained_twice']} scan flops are on two chains")

    # threshold voltage mix
    if counts["cells"]:
        slvt = 100.0 * counts["slvt"] / counts["cells"]
        if slvt > SLVT_MAX_PCT:
            misses.append(f"SLVT is {slvt:.1f}% of cells, over {SLVT_MAX_PCT}%")

    summary = (f"{level}: utilization {utilization:.1f}%, {len(facts['macros'])} macros, "
               f"{len(facts['pins'])} pin shapes, {counts['scan_flops']} scan flops "
               f"({sum(chain['length'] for chain in chains)} on {len(chains)} chains), "
               f"SLVT {counts['slvt']} of {counts['cells']} cells")
    return misses, summary


def main(argv):
    if len(argv) < 3 or argv[1] not in TARGETS:
        print(f"usage: {argv[0]} LEVEL DATABASE.odb|FACTS.json [--facts OUT.json]", file=sys.stderr)
        return 2
    level, source = argv[1], pathlib.Path(argv[2])
    if not source.is_file():
        print(f"check_floorplan: {source} does not exist", file=sys.stderr)
        return 2
    try:
        if source.suffix == ".json":
            facts = json.loads(source.read_text())
        else:
            facts = extract(source)
        if "--facts" in argv:
            pathlib.Path(argv[argv.index("--facts") + 1]).write_text(json.dumps(facts, indent=1) + "\n")
        misses, summary = check(level, facts, flow_routing_layers(level), "--stitched" in argv)
    except Exception as error:  # a check that cannot run fails
        print(f"check_floorplan: could not run: {error!r}", file=sys.stderr)
        return 2
    print(summary)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_floorplan {level}: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
