# IR drop report at the stated load
import argparse
import csv
import os
import struct
import sys
import zlib

import numpy as np


class ReportError(Exception):
    pass


def say(message):
    print(f"ir_report: {message}", flush=True)


def open_table(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError(f"{path} is missing or empty")
    return open(path, newline="")


def read_rows(path, columns):
    with open_table(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != columns:
            raise ReportError(f"{path}: expected {columns} columns, found {header}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if len(row) != columns:
            raise ReportError(f"{path} line {number}: unparsed line {','.join(row)!r}")
    return header, rows


def numbers(rows, index, path):
    try:
        return np.array([float(row[index]) for row in rows])
    except ValueError as error:
        raise ReportError(f"{path}: {error}") from None


# Read the solver's summary of one rail
def read_summary(folder, rail):
    path = os.path.join(folder, f"{rail}.report.txt")
    fields = {}
    with open_table(path) as handle:
        for line in handle:
            if ":" in line:
                key, value = line.split(":", 1)
                fields[key.strip()] = value.strip()
    summary = {}
    for key in ("Database", "Power table"):
        if key not in fields:
            raise ReportError(f"{path} has no '{key}' line")
        summary[key] = fields[key]
    wanted = ["Load watts", "Table watts", "Pad watts", "Load scale", "Instances", "Total power", "Supply voltage",
              "Worstcase IR drop"]
    for key in wanted:
        if key not in fields:
            raise ReportError(f"{path} has no '{key}' line; the analysis did not finish")
        text = fields[key].split()[0]
        try:
            summary[key] = float(text)
        except ValueError:
            raise ReportError(f"{path}: unparsed '{key}: {fields[key]}'") from None
    return summary


# Find the worst instance terminal of one rail
def worst_point(folder, rail, ground):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    _, rows = read_rows(path, 6)
    volts = numbers(rows, 5, path)
    index = int(np.argmax(volts) if ground else np.argmin(volts))
    row = rows[index]
    points = np.column_stack([numbers(rows, 3, path), numbers(rows, 4, path)])
    return {"instance": row[0].replace("\\", ""), "terminal": row[1], "x": float(row[3]), "y": float(row[4]),
            "volts": volts, "points": points, "index": index}


def read_currents(folder, rail):
    path = os.path.join(folder, f"{rail}.current.csv")
    _, rows = read_rows(path, 7)
    layers = sorted({row[0] for row in rows} | {row[3] for row in rows})
    code = {name: number for number, name in enumerate(layers)}
    return {
        "layers": layers,
        "layer0": np.array([code[row[0]] for row in rows]),
        "layer1": np.array([code[row[3]] for row in rows]),
        "x0": numbers(rows, 1, path), "y0": numbers(rows, 2, path),
        "x1": numbers(rows, 4, path), "y1": numbers(rows, 5, path),
        "amps": numbers(rows, 6, path),
    }


# Sum the current leaving each bond pad
# Every source sits at the supply voltage, so every branch across a bond pad's edge carries
# current away from it on VDD and towards it on VSS.
def pad_currents(folder, rail, currents):
    path = os.path.join(folder, f"{rail}.sources.csv")
    _, rows = read_rows(path, 4)
    pads = []
    for row in rows:
        name, x, y, size = row[0], float(row[1]), float(row[2]), float(row[3])
        half = size / 2 + 1e-6
        inside0 = (abs(currents["x0"] - x) <= half) & (abs(currents["y0"] - y) <= half)
        inside1 = (abs(currents["x1"] - x) <= half) & (abs(currents["y1"] - y) <= half)
        crossing = inside0 ^ inside1
        pads.append({"name": name, "x": x, "y": y, "amps": float(currents["amps"][crossing].sum()),
                     "branches": int(crossing.sum())})
    return pads


def read_layers(folder):
    path = os.path.join(folder, "layers.csv")
    _, rows = read_rows(path, 5)
    layers = []
    for row in rows:
        layers.append({"name": row[0], "type": row[1], "database_ohm": float(row[2]), "lef_ohm": float(row[3]),
                       "limit": float(row[4]) if row[4] else None})
    return layers


# Find the highest current density on each metal layer of the rail's own wires
# The widest wire under a segment's midpoint sets its width. Segments are taken in falling
# current, and the search stops once the current over the layer's narrowest wire cannot beat
# the density found.
def metal_densities(folder, rail, currents, layers):
    _, rows = read_rows(os.path.join(folder, f"{rail}.shapes.csv"), 5)
    shapes = {}
    for row in rows:
        shapes.setdefault(row[0], []).append([float(value) for value in row[1:]])
    results = []
    for layer in layers:
        if layer["type"] != "ROUTING" or layer["name"] not in currents["layers"] or layer["name"] not in shapes:
            continue
        boxes = np.array(shapes[layer["name"]])
        narrowest = float(np.min(np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])))
        code = currents["layers"].index(layer["name"])
        on_layer = np.nonzero((currents["layer0"] == code) & (currents["layer1"] == code))[0]
        order = on_layer[np.argsort(-currents["amps"][on_layer])]
        best = None
        for index in order:
            amps_ma = 1e3 * currents["amps"][index]
            if best is not None and amps_ma / narrowest <= best["density"]:
                break
            x = (currents["x0"][index] + currents["x1"][index]) / 2
            y = (currents["y0"][index] + currents["y1"][index]) / 2
            under = (boxes[:, 0] <= x) & (x <= boxes[:, 2]) & (boxes[:, 1] <= y) & (y <= boxes[:, 3])
            if not under.any():
                continue
            along_x = (abs(currents["x1"][index] - currents["x0"][index])
                       >= abs(currents["y1"][index] - currents["y0"][index]))
            widths = (boxes[under, 3] - boxes[under, 1]) if along_x else (boxes[under, 2] - boxes[under, 0])
            width = float(widths.max())
            density = amps_ma / width
            if best is None or density > best["density"]:
                best = {"layer": layer["name"], "density": density, "amps_ma": amps_ma, "width": width,
                        "x": x, "y": y, "limit": layer["limit"]}
        if best is not None:
            results.append(best)
    return results


# Find the highest current per cut on each via layer of the rail's own vias
def via_densities(folder, rail, currents, layers):
    _, rows = read_rows(os.path.join(folder, f"{rail}.vias.csv"), 7)
    vias = {}
    for row in rows:
        vias.setdefault(row[0], []).append([float(value) for value in row[1:]])
    results = []
    for layer in layers:
        if layer["type"] != "CUT" or layer["name"] not in vias:
            continue
        position = [item["name"] for item in layers].index(layer["name"])
        below = next((item["name"] for item in reversed(layers[:position]) if item["type"] == "ROUTING"), None)
        above = next((item["name"] for item in layers[position + 1:] if item["type"] == "ROUTING"), None)
        if below not in currents["layers"] or above not in currents["layers"]:
            continue
        low = currents["layers"].index(below)
        high = currents["layers"].index(above)
        pick = np.nonzero(((currents["layer0"] == low) & (currents["layer1"] == high))
                          | ((currents["layer0"] == high) & (currents["layer1"] == low)))[0]
        if len(pick) == 0:
            continue
        lower_first = currents["layer0"][pick] == low
        x = np.where(lower_first, currents["x0"][pick], currents["x1"][pick])
        y = np.where(lower_first, currents["y0"][pick], currents["y1"][pick])
        boxes = np.array(vias[layer["name"]])

        # Bin the vias on a coarse grid to find the one under each branch
        # The solver puts a via's nodes on the wires' own nodes, up to a few um outside the via.
        cell = 20.0
        reach = 5.0
        bins = {}
        for number, box in enumerate(boxes):
            for column in range(int(box[0] // cell), int(box[2] // cell) + 1):
                for line in range(int(box[1] // cell), int(box[3] // cell) + 1):
                    bins.setdefault((column, line), []).append(number)
        total = np.zeros(len(boxes))
        unmatched = 0
        for branch, px, py in zip(pick, x, y):
            found = None
            nearest = reach
            for column in range(int(px // cell) - 1, int(px // cell) + 2):
                for line in range(int(py // cell) - 1, int(py // cell) + 2):
                    for number in bins.get((column, line), []):
                        box = boxes[number]
                        distance = np.hypot(max(box[0] - px, 0.0, px - box[2]), max(box[1] - py, 0.0, py - box[3]))
                        if distance <= nearest:
                            found = number
                            nearest = distance
            if found is None:
                unmatched += 1
                continue
            total[found] += currents["amps"][branch]
        per_cut = 1e3 * total / boxes[:, 4]
        worst = int(np.argmax(per_cut))
        area = float(boxes[worst, 5])
        results.append({"layer": layer["name"], "per_cut_ma": float(per_cut[worst]), "cuts": int(boxes[worst, 4]),
                        "x": float((boxes[worst, 0] + boxes[worst, 2]) / 2),
                        "y": float((boxes[worst, 1] + boxes[worst, 3]) / 2),
                        "limit": layer["limit"], "area": area, "unmatched": unmatched, "branches": len(pick)})
    return results


# Draw the drop maps
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111", " ": "000000000000000", ".": "000000000000010",
}


def text(image, x, y, string, colour, scale=2):
    for character in string:
        pattern = FONT.get(character, FONT[" "])
        for bit, value in enumerate(pattern):
            if value == "1":
                row, column = divmod(bit, 3)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 4 * scale


def colour_of(fraction):
    stops = np.array([[0.0, 20, 30, 140], [0.25, 30, 120, 230], [0.5, 40, 190, 120],
                      [0.75, 240, 210, 40], [1.0, 220, 30, 30]])
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_maps(path, folder, rails, limit_mv, scale_px):
    _, rows = read_rows(os.path.join(folder, "outline.csv"), 5)
    outline = {"macro": []}
    for row in rows:
        box = [float(value) for value in row[1:]]
        if row[0] == "macro":
            outline["macro"].append(box)
        else:
            outline[row[0]] = box
    die = outline["die"]
    panel_w = int(round((die[2] - die[0]) * scale_px))
    panel_h = int(round((die[3] - die[1]) * scale_px))
    margin = 12
    bar_h = 40
    image = np.full((panel_h + 2 * margin + bar_h, len(rails) * (panel_w + margin) + margin, 3), 255, dtype=float)

    for number, rail in enumerate(rails):
        left = margin + number * (panel_w + margin)
        top = margin
        panel = image[top:top + panel_h, left:left + panel_w]
        panel[:] = (90, 90, 90)

        def pixel_box(box):
            x0 = int((box[0] - die[0]) * scale_px)
            x1 = int((box[2] - die[0]) * scale_px)
            y0 = panel_h - int((box[3] - die[1]) * scale_px)
            y1 = panel_h - int((box[1] - die[1]) * scale_px)
            return max(x0, 0), min(x1, panel_w), max(y0, 0), min(y1, panel_h)

        x0, x1, y0, y1 = pixel_box(outline["core"])
        panel[y0:y1, x0:x1] = (235, 235, 235)

        # Keep the worst drop in each pixel
        drop = rail["pin_drop_mv"]
        columns = np.clip(((rail["points"][:, 0] - die[0]) * scale_px).astype(int), 0, panel_w - 1)
        lines = np.clip(panel_h - 1 - ((rail["points"][:, 1] - die[1]) * scale_px).astype(int), 0, panel_h - 1)
        worst = np.full((panel_h, panel_w), -1.0)
        np.maximum.at(worst, (lines, columns), drop)
        for box in outline["macro"]:
            x0, x1, y0, y1 = pixel_box(box)
            worst[y0:y1, x0:x1] = -1.0
            panel[y0:y1, x0:x1] = (190, 190, 190)
        filled = worst >= 0
        panel[filled] = colour_of(worst[filled] / limit_mv)

        # Mark the supply pads and the worst point
        for pad in rail["pads"]:
            px = int((pad["x"] - die[0]) * scale_px)
            py = panel_h - int((pad["y"] - die[1]) * scale_px)
            panel[max(py - 4, 0):py + 4, max(px - 4, 0):px + 4] = (255, 255, 255)
        px = int((rail["worst"]["x"] - die[0]) * scale_px)
        py = panel_h - int((rail["worst"]["y"] - die[1]) * scale_px)
        panel[max(py - 6, 0):py + 7, px] = (0, 0, 0)
        panel[py, max(px - 6, 0):px + 7] = (0, 0, 0)
        text(image, left + 4, top + 4, rail["name"], (255, 255, 255), scale=3)

    # Draw the colour bar from 0 to the limit
    bar_top = panel_h + 2 * margin
    bar_left = margin
    bar_w = image.shape[1] - 2 * margin
    ramp = colour_of(np.linspace(0.0, 1.0, bar_w))
    image[bar_top:bar_top + 12, bar_left:bar_left + bar_w] = ramp[np.newaxis, :, :]
    for step in range(5):
        value = limit_mv * step / 4
        x = bar_left + int((bar_w - 1) * step / 4)
        image[bar_top + 12:bar_top + 17, x] = (0, 0, 0)
        label = f"{value:g}"
        width = 8 * len(label)
        text(image, min(max(x - width // 2, 0), image.shape[1] - width), bar_top + 20, label, (0, 0, 0))
    write_png(path, image)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(path, image, args, rails, layers, verdict):
    limit_mv = 1e3 * args.voltage * args.limit_pct / 100
    summary = rails[0]["summary"]
    pad_share = 100 * summary["Pad watts"] / summary["Table watts"]
    lines = [
        ".. Generated by scripts/ir_report.py from the analysis of scripts/ir_report.tcl; do not edit.",
        f".. Run make {args.target} to write it again from {args.source}.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"The core grid of Ezhou-HIST must hold its static drop to {args.limit_pct:g}% ({limit_mv:.0f} mV) of "
        f"{args.voltage:g} V on VDD and on VSS at {args.scale:g} times the heavier load, the all-macro BIST run "
        "(Ezhou-HIST Requirements, Targets). This report is the project's own check of that target. "
        "Sign-off judges the drop at the BIST run's own power against the equivalent limit of "
        f"{args.limit_pct / args.scale:g}%.",
        "",
        "Method",
        "------",
        "",
        "The grid analysis (OpenROAD PDNSim, ``analyze_power_grid``) is solved at the scaled load on the final "
        f"database (``{summary['Database']}``) for each rail, so no figure is scaled from another solution. "
        f"Every core and macro instance draws {args.scale:g} times its own power in sign-off's power table "
        f"(``{summary['Power table']}``, the BIST run with typical Liberty at 1.2 V and 25 C), set per instance "
        f"with ``psm::set_inst_power``: {1e3 * summary['Load watts']:.1f} mW from "
        f"{1e3 * summary['Table watts']:.1f} mW. The pad ring cells ({1e3 * summary['Pad watts']:.1f} mW, "
        f"{pad_share:.1f}% of the table) draw from the pad ring and are left out.",
        "",
        "The rail's bond pads are the only voltage sources (``-vsrc``), so the current reaches the core "
        "through each supply pad cell, the pad ring rails and the core ring connections. "
        "The sheet and via resistances are those of the kit's tech LEF. The script sets them because the "
        "finished database carries other layer resistances (see the last table).",
        "",
        f"You can run the analysis and this report with ``make {args.target}``. The two rails are solved one "
        f"after the other, in about 15 minutes together and up to 5 GB. ``make {args.target}-selftest`` shows "
        "the report failing at a limit of 0.1% and without the VSS voltage file.",
        "",
        "Results",
        "-------",
        "",
    ]
    rows = []
    for rail in rails:
        worst = rail["worst"]
        rows.append([rail["name"], f"{1e3 * rail['summary']['Load watts']:.1f}",
                     f"{rail['drop_mv']:.2f}", f"{rail['percent']:.2f}",
                     f"({worst['x']:.1f}, {worst['y']:.1f})", f"{limit_mv:.1f}",
                     "pass" if rail["pass"] else "FAIL"])
    lines += table(["rail", "load (mW)", "worst drop (mV)", "drop (%)", "worst point (um)", "limit (mV)", "result"],
                   rows)
    lines += [
        "",
        "The worst drop is that of the rail's worst node in the solution. The worst point is the instance "
        "supply pin with the largest drop: "
        + ", ".join(f"``{rail['worst']['instance']}`` pin ``{rail['worst']['terminal']}`` on {rail['name']} "
                    f"({rail['worst_pin_mv']:.2f} mV)" for rail in rails) + ".",
        "",
        f".. figure:: {os.path.basename(image)}",
        "",
        f"   Drop at the instance supply pins, from 0 (blue) to the {limit_mv:.0f} mV limit (red), with the "
        "worst point crossed. White squares are the rail's supply pads. Grey boxes are the SRAM macros, "
        "whose inner drop the map does not resolve.",
        "",
        "Supply pads",
        "-----------",
        "",
        "A pad's current is the current crossing the edge of its bond pad in the solution.",
        "",
    ]
    rows = []
    for rail in rails:
        total = sum(pad["amps"] for pad in rail["pads"])
        for pad in rail["pads"]:
            rows.append([rail["name"], f"``{pad['name']}``", f"({pad['x']:.0f}, {pad['y']:.0f})",
                         f"{1e3 * pad['amps']:.1f}", f"{100 * pad['amps'] / total:.1f}"])
        rows.append([rail["name"], "total", "", f"{1e3 * total:.1f}",
                     f"{100 * total / rail['expected_amps']:.1f} of P/V"])
    lines += table(["rail", "bond pad", "centre (um)", "current (mA)", "share (%)"], rows)

    # Describe the density table from its own contents
    metal_layers = {item["layer"] for rail in rails for item in rail["metal"]}
    bare = [layer["name"] for layer in layers if layer["type"] == "ROUTING"
            and layer["name"] not in metal_layers and any(layer["name"] in rail["layers"] for rail in rails)]
    over = [f"{item['layer']} on {rail['name']} at ({item['x']:.0f}, {item['y']:.0f}) um, "
            f"{item['density'] / item['limit']:.2f} times the figure"
            for rail in rails for item in rail["metal"] if item["limit"] and item["density"] > item["limit"]]
    lines += [
        "",
        "Current density",
        "---------------",
        "",
        "This table is information and not a sign-off item. It gives the highest average current density "
        "on the grid's own wires and vias at this load, against the DCCURRENTDENSITY AVERAGE figures of the "
        "kit's tech LEF. Metal is given in mA per um of drawn width"
        + (f". {' and '.join([', '.join(bare[:-1]), bare[-1]] if len(bare) > 1 else bare)} carry the rail "
           "only in via stacks and macro pins and are not listed"
           if bare else "")
        + ", nor is the metal inside the pad cells.",
        "",
        "The LEF gives the cut layers' figure without a cut area. The ratio reads it as mA per cut, which is "
        "in line with the metal figures. Read as mA per um2 of cut area, the LEF/DEF meaning for a cut layer, "
        "the limit is the figure times the cut area, and the column after the ratio gives that reading.",
        "",
    ]
    if over:
        lines += ["Above its LEF figure: " + "; ".join(over) + ".", ""]
    rows = []
    for rail in rails:
        for item in rail["metal"]:
            ratio = f"{item['density'] / item['limit']:.2f}" if item["limit"] else "-"
            rows.append([rail["name"], item["layer"], f"{item['amps_ma']:.3f} mA over {item['width']:.2f} um",
                         f"{item['density']:.3f} mA/um", f"{item['limit']:g}" if item["limit"] else "-",
                         ratio, "", f"({item['x']:.0f}, {item['y']:.0f})"])
        for item in rail["vias"]:
            limit = item["limit"]
            cuts = f"{item['cuts']} cut{'s' if item['cuts'] != 1 else ''}"
            rows.append([rail["name"], item["layer"], f"{item['per_cut_ma'] * item['cuts']:.3f} mA over {cuts}",
                         f"{item['per_cut_ma']:.4f} mA/cut", f"{limit:g}" if limit else "-",
                         f"{item['per_cut_ma'] / limit:.2f}" if limit else "-",
                         f"{item['per_cut_ma'] / (limit * item['area']):.2f}" if limit else "-",
                         f"({item['x']:.0f}, {item['y']:.0f})"])
    lines += table(["rail", "layer", "highest current", "density", "LEF figure", "ratio", "per um2",
                    "at (um)"], rows)
    lines += [
        "",
        "Layer resistances",
        "-----------------",
        "",
    ]
    rows = [[layer["name"], "ohm/sq" if layer["type"] == "ROUTING" else "ohm/cut", f"{layer['lef_ohm']:g}",
             f"{layer['database_ohm']:.4g}"] for layer in layers]
    lines += table(["layer", "unit", "used (tech LEF)", "in the final database"], rows)
    lines += [
        "",
        "Not covered",
        "-----------",
        "",
        "The load is sign-off's typical-corner power of the BIST run. The SRAM power rests on the kit's "
        "typical Liberty model, so the drop figures are estimates. The bond wires and the package are not "
        "modelled, and the sources are ideal. The drop inside the SRAM macros is not analysed. "
        "The current densities are not checked against the LEF figures.",
        "",
        f"Result: {verdict}.",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def analyse(args):
    limit_mv = 1e3 * args.voltage * args.limit_pct / 100
    layers = read_layers(args.dir)
    rails = []
    for name in args.rails:
        say(f"{name}: reading the solution in {args.dir}")
        summary = read_summary(args.dir, name)
        ground = summary["Supply voltage"] == 0.0
        if not ground and abs(summary["Supply voltage"] - args.voltage) > 0.005:
            raise ReportError(f"{name}: the analysis ran at {summary['Supply voltage']:g} V, the report "
                              f"is for {args.voltage:g} V")
        worst = worst_point(args.dir, name, ground)
        volts = worst["volts"]
        drop_mv = 1e3 * summary["Worstcase IR drop"]
        pin_drop = 1e3 * (volts if ground else summary["Supply voltage"] - volts)
        currents = read_currents(args.dir, name)
        pads = pad_currents(args.dir, name, currents)
        expected = summary["Load watts"] / args.voltage
        total = sum(pad["amps"] for pad in pads)
        say(f"{name}: {summary['Instances']:.0f} instances, {1e3 * summary['Load watts']:.2f} mW, "
            f"{len(pads)} supply pads carry {1e3 * total:.2f} mA against {1e3 * expected:.2f} mA from P/V")
        if abs(total - expected) > 0.01 * expected:
            raise ReportError(f"{name}: the supply pads carry {1e3 * total:.2f} mA, not the "
                              f"{1e3 * expected:.2f} mA of the load; the sources were not found on the bond pads")
        if abs(summary["Load scale"] - args.scale) > 1e-9:
            raise ReportError(f"{name}: the analysis ran at {summary['Load scale']:g} times, the report "
                              f"is for {args.scale:g} times")
        say(f"{name}: current densities")
        rail = {
            "name": name, "summary": summary, "worst": worst, "points": worst["points"],
            "pin_drop_mv": pin_drop, "worst_pin_mv": float(pin_drop[worst["index"]]),
            "pads": pads, "expected_amps": expected, "layers": currents["layers"],
            "metal": metal_densities(args.dir, name, currents, layers),
            "vias": via_densities(args.dir, name, currents, layers),
        }
        rail["drop_mv"] = max(drop_mv, rail["worst_pin_mv"])
        rail["percent"] = 100 * rail["drop_mv"] / (1e3 * args.voltage)
        rail["pass"] = rail["drop_mv"] <= limit_mv
        rails.append(rail)
        say(f"{name}: worst drop {rail['drop_mv']:.2f} mV ({rail['percent']:.2f}%) at "
            f"({worst['x']:.1f}, {worst['y']:.1f}) um, {worst['instance']}/{worst['terminal']}, "
            f"limit {limit_mv:.2f} mV: {'pass' if rail['pass'] else 'FAIL'}")
        for pad in pads:
            say(f"{name}:   {pad['name']} ({pad['x']:.0f}, {pad['y']:.0f}) {1e3 * pad['amps']:.2f} mA "
                f"{100 * pad['amps'] / total:.1f}%")
        for item in rail["metal"]:
            say(f"{name}:   {item['layer']} {item['density']:.3f} mA/um (limit {item['limit']:g})")
        for item in rail["vias"]:
            say(f"{name}:   {item['layer']} {item['per_cut_ma']:.4f} mA per cut, "
                f"{item['unmatched']} of {item['branches']} branches with no via within 5 um")
    return rails, layers


def main():
    parser = argparse.ArgumentParser(description="IR drop report at the stated load")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--image", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--target", default="ir-report")
    parser.add_argument("--source", default="the final database")
    parser.add_argument("--title", default="Static IR drop at the stated load")
    args = parser.parse_args()

    try:
        rails, layers = analyse(args)
    except ReportError as error:
        say(f"FAIL: {error}")
        return 1
    failed = [rail["name"] for rail in rails if not rail["pass"]]
    limit_mv = 1e3 * args.voltage * args.limit_pct / 100
    verdict = (f"FAIL, {' and '.join(failed)} over {limit_mv:.1f} mV" if failed
               else f"pass, both rails within {limit_mv:.1f} mV")
    draw_maps(args.image, args.dir, rails, limit_mv, 0.1)
    say(f"wrote {args.image}")
    write_report(args.rst, args.image, args, rails, layers, verdict)
    say(f"wrote {args.rst}")
    if failed:
        say(f"FAIL: {' and '.join(failed)} over the {args.limit_pct:g}% limit of {limit_mv:.1f} mV")
        return 1
    say(f"PASS: both rails within the {args.limit_pct:g}% limit of {limit_mv:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
