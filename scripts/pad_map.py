# Pad map from the final database
import os
import re
import subprocess
import sys
import tempfile

import odb

# Pad edges of the Ezhou-HIST Requirements (Targets) and of the plan's pad table
EDGE_PORTS = {
    "west": [f"ev_data[{bit}]" for bit in range(27)] + ["ev_valid", "ev_clk", "ev_afull"],
    "east": [f"ro_data[{bit}]" for bit in range(16)] + ["ro_valid", "ro_ready", "ro_clk"],
    "north": ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
    "south": ["jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n", "test_mode"],
}
EDGE_SUPPLIES = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "north": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    "south": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
}
CORE_SUPPLY_PADS = 5
EDGES = ["west", "north", "east", "south"]
SIGNAL_PAD_TYPES = {"PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT"}


def say(message):
    print(f"pad_map: {message}", flush=True)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def nearest_edge(block, box):
    die = block.getDieArea()
    x, y = centre(box)
    distance = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distance, key=distance.get)


def pad_function(master):
    names = {term.getName() for term in master.getMTerms()}
    if "p2c" in names and "c2p" in names:
        return "bidirectional"
    if "p2c" in names:
        return "input"
    if "c2p_en" in names:
        return "tri-state output"
    if "c2p" in names:
        return "output"
    return "supply"


def pad_drive(master):
    match = re.search(r"(\d+)mA", master.getName())
    return f"{match.group(1)} mA" if match else ""


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"pad_map: FAIL: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"pad_map: FAIL: cannot read {path}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"pad_map: FAIL: {path} holds no design")
    return db, chip.getBlock()


def collect_pads(block):
    dbu = block.getDbUnitsPerMicron()
    bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getType() == "COVER"]
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind not in SIGNAL_PAD_TYPES and kind != "PAD_POWER":
            continue
        edge = nearest_edge(block, inst.getBBox())

        # Find the bond pad in front of the cell, on the die side
        x, y = centre(inst.getBBox())
        bond = min(bond_pads, key=lambda other: (centre(other.getBBox())[0] - x) ** 2
                   + (centre(other.getBBox())[1] - y) ** 2)
        bond_x, bond_y = centre(bond.getBBox())
        bond_net = None
        for iterm in bond.getITerms():
            if iterm.getNet() is not None:
                bond_net = iterm.getNet().getName()

        # Name the port or supply by the net on the pad pin
        if kind == "PAD_POWER":
            name = bond_net
            direction = "supply"
        else:
            pad_pin = inst.findITerm("pad")
            net = pad_pin.getNet() if pad_pin is not None else None
            name = net.getName() if net is not None else None
            direction = pad_function(master)
        pads.append({
            "instance": inst.getName(),
            "name": name,
            "bond_net": bond_net,
            "edge": edge,
            "along": bond_y if edge in ("west", "east") else bond_x,
            "x": bond_x / dbu,
            "y": bond_y / dbu,
            "cell": master.getName(),
            "type": kind,
            "direction": direction,
            "drive": pad_drive(master),
        })

    # Number each edge bottom to top (west, east) or west to east (north, south)
    for edge in EDGES:
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["along"])
        for order, pad in enumerate(on_edge, start=1):
            pad["order"] = order
    return pads


def check(block, pads):
    failures = []

    # Check each pad's bond pad and port
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
    seen = {}
    for pad in pads:
        if pad["name"] is None:
            failures.append(f"{pad['instance']} has no net on its pad pin")
            continue
        if pad["bond_net"] != pad["name"]:
            failures.append(f"{pad['instance']} ({pad['name']}) faces a bond pad on {pad['bond_net']}")
        if pad["type"] == "PAD_POWER":
            continue
        seen.setdefault(pad["name"], []).append(pad)
        bterm = ports.get(pad["name"])
        if bterm is None:
            failures.append(f"{pad['instance']} drives {pad['name']}, which is no port of the design")
            continue
        wanted = "input" if bterm.getIoType() == "INPUT" else "output"
        if wanted not in pad["direction"] and pad["direction"] != "bidirectional":
            failures.append(f"{pad['name']} is an {bterm.getIoType().lower()} port on a "
                            f"{pad['direction']} pad ({pad['cell']})")

    # Check every port against its edge
    planned = {port: edge for edge, names in EDGE_PORTS.items() for port in names}
    for port in sorted(set(planned) | set(ports) | set(seen)):
        found = seen.get(port, [])
        if port not in planned:
            failures.append(f"{port} has a pad but no edge in the requirements")
        elif len(found) != 1:
            failures.append(f"{port} has {len(found)} pads, one expected")
        elif found[0]["edge"] != planned[port]:
            failures.append(f"{port} is on the {found[0]['edge']} edge, the requirements place it "
                            f"on the {planned[port]} edge")

    # Check the supply rule and the plan's supply pads per edge
    count = {(edge, kind): 0 for edge in EDGES for kind in ("VDD", "VSS", "IOVDD", "IOVSS")}
    for pad in pads:
        if pad["type"] == "PAD_POWER":
            key = (pad["edge"], pad["name"])
            if key not in count:
                failures.append(f"{pad['instance']} is a supply pad on an unknown net {pad['name']}")
                continue
            count[key] += 1
    for kind in ("VDD", "VSS"):
        total = sum(count[(edge, kind)] for edge in EDGES)
        if total != CORE_SUPPLY_PADS:
            failures.append(f"{total} {kind} pads, the requirements ask for {CORE_SUPPLY_PADS}")
        for edge in EDGES:
            if count[(edge, kind)] < 1:
                failures.append(f"no {kind} pad on the {edge} edge")
    for edge in EDGES:
        for kind, wanted in EDGE_SUPPLIES[edge].items():
            if count[(edge, kind)] != wanted:
                failures.append(f"{count[(edge, kind)]} {kind} pads on the {edge} edge, "
                                f"the plan has {wanted}")
    return failures, count


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_map(path, database, block, pads, count, target, source):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    signal = sum(1 for pad in pads if pad["type"] != "PAD_POWER")
    lines = [
        f".. Generated by scripts/pad_map.py from {os.path.basename(database)}; do not edit.",
        f".. Run make {target} to write it again from {source}.",
        "",
        "Pad map",
        "=======",
        "",
        f"Ezhou-HIST has {len(pads)} pads in its ring: {signal} signal pads and "
        f"{len(pads) - signal} supply pads on a die of {die.dx() / dbu:.0f} x {die.dy() / dbu:.0f} um. "
        "The tables give each pad by edge, numbered bottom to top on the west and east edges "
        "and west to east on the north and south edges. "
        "The bond pad centre is in die coordinates, with the origin at the lower left corner of the die.",
        "",
        "Direction and drive are those of the pad cell. VDD and VSS feed the core, "
        "IOVDD and IOVSS the pad ring.",
        "",
        "You can write this page again with ``make pad-map``. It fails, and leaves the page as it was, "
        "when a port is not on the edge that the requirements give it or the supply pads break the rule "
        "at the end of this page.",
        "",
    ]
    for edge in EDGES:
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["order"])
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), ""]
        rows = [[pad["order"], f"``{pad['name']}``", f"{pad['x']:.1f}", f"{pad['y']:.1f}", pad["cell"],
                 pad["direction"], pad["drive"] or "-"] for pad in on_edge]
        lines += table(["order", "port or supply", "x (um)", "y (um)", "pad cell", "direction", "drive"], rows)
        lines.append("")

    lines += ["Supply pads", "-----------", "",
              "The core is fed from five VDD and five VSS pads, with at least one of each on every edge "
              "(Ezhou-HIST Requirements, Targets).", ""]
    rows = [[edge] + [count[(edge, kind)] for kind in ("VDD", "VSS", "IOVDD", "IOVSS")] for edge in EDGES]
    rows.append(["total"] + [sum(count[(edge, kind)] for edge in EDGES) for kind in ("VDD", "VSS", "IOVDD", "IOVSS")])
    lines += table(["edge", "VDD", "VSS", "IOVDD", "IOVSS"], rows)
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(database, output, target="pad-map", source="the final database"):
    say(f"reading {database}")
    _, block = load(database)
    pads = collect_pads(block)
    say(f"{len(pads)} pads, " + ", ".join(
        f"{sum(1 for pad in pads if pad['edge'] == edge)} {edge}" for edge in EDGES))
    failures, count = check(block, pads)
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        plural = "s" if len(failures) != 1 else ""
        say(f"FAIL: {len(failures)} disagreement{plural} with the requirements, {output} not written")
        return 1
    write_map(output, database, block, pads, count, target, source)
    say(f"PASS: every port on its edge, {CORE_SUPPLY_PADS} VDD and {CORE_SUPPLY_PADS} VSS pads, "
        f"each edge with both")
    say(f"wrote {output}")
    return 0


# Mirror a pad cell and its bond pad onto the opposite edge
def move_across(block, pad):
    die = block.getDieArea()
    opposite = {"west": "east", "east": "west", "north": "south", "south": "north"}[pad["edge"]]
    reference = next(inst for inst in block.getInsts()
                     if inst.getMaster().getType() in SIGNAL_PAD_TYPES
                     and nearest_edge(block, inst.getBBox()) == opposite)
    cell = block.findInst(pad["instance"])
    bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getType() == "COVER"
                 and any(iterm.getNet() is not None and iterm.getNet().getName() == pad["bond_net"]
                         for iterm in inst.getITerms())]
    bond = min(bond_pads, key=lambda inst: abs(centre(inst.getBBox())[0] / block.getDbUnitsPerMicron() - pad["x"])
               + abs(centre(inst.getBBox())[1] / block.getDbUnitsPerMicron() - pad["y"]))
    for inst in (cell, bond):
        inst.setPlacementStatus("PLACED")
        if inst == cell:
            inst.setOrient(reference.getOrient())
        box = inst.getBBox()
        if pad["edge"] in ("west", "east"):
            inst.setLocation(die.xMin() + die.xMax() - box.xMax(), box.yMin())
        else:
            inst.setLocation(box.xMin(), die.yMin() + die.yMax() - box.yMax())
    return opposite


def selftest(database):
    cases = [
        ("clk", "north", "FAIL clk is on the south edge"),
        ("VSS", "west", "FAIL no VSS pad on the west edge"),
    ]
    failed = 0
    for name, edge, wanted in cases:
        say(f"self-test: reading {database}")
        db, block = load(database)
        pads = collect_pads(block)
        pad = next(pad for pad in pads if pad["name"] == name and pad["edge"] == edge)
        target = move_across(block, pad)
        say(f"self-test: moved the {name} pad {pad['instance']} from the {edge} edge to the {target} edge")

        # Run the map on a copy and require it to fail on the moved pad
        with tempfile.TemporaryDirectory(prefix="pad_map_selftest_") as folder:
            copy = os.path.join(folder, "moved_pad.odb")
            odb.write_db(db, copy)
            result = subprocess.run(
                ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__),
                 copy, os.path.join(folder, "pad_map.rst")],
                capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if " FAIL" in line:
                print(f"    {line}")
        if result.returncode != 0 and wanted in result.stdout:
            say(f"self-test: the map failed with exit {result.returncode} on the moved {name} pad, as it must")
        else:
            print(result.stdout[-2000:], result.stderr[-2000:])
            say(f"self-test: the map gave exit {result.returncode} without '{wanted}'")
            failed += 1
    if failed:
        say(f"self-test FAIL: {failed} of {len(cases)} moved pads went unreported")
        return 1
    say("self-test PASS: both moved pads made the map fail")
    return 0


def main(argv):
    if len(argv) == 3 and argv[1] == "--selftest":
        return selftest(argv[2])
    if len(argv) == 3 and not argv[1].startswith("-"):
        return run(argv[1], argv[2])
    if len(argv) == 7 and argv[1] == "--target" and argv[3] == "--source" and not argv[5].startswith("-"):
        return run(argv[5], argv[6], argv[2], argv[4])
    print("usage: openroad -python -exit scripts/pad_map.py [--target TARGET --source TEXT] DATABASE OUTPUT"
          " | --selftest DATABASE")
    return 2


sys.exit(main(sys.argv))
