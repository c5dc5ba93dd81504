import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# fill, tap and row-end cells draw no current
PHYSICAL = ("FILLER_", "TAP_", "PHY_EDGE_ROW_")

# blue to red, lowest drop first
COLOURS = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8,
           0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]


def read_nodes(path, rail, supply):
    # (instance, terminal, layer, x, y, drop in volts) for every node of the rail
    nodes = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            nodes.append((row["Instance"].replace("\\", ""), row["Terminal"], row["Layer"],
                          float(row["X location"]), float(row["Y location"]), drop))
    if not nodes:
        raise ValueError(f"{path} holds no nodes")
    return nodes


def write_report(path, run, supply, rails, count):
    lines = [f"Static IR drop of iecc, run {run}",
             f"Drop from the supply pins to the cell and macro pins, {supply:.3f} V nominal, "
             "as the sign-off ir check computed it at the typical corner.", ""]
    lines.append(f"{'rail':6}{'nodes':>9}{'worst (mV)':>12}{'worst (%)':>11}{'mean (mV)':>11}")
    for rail, (source, nodes) in rails.items():
        drops = [node[5] for node in nodes]
        worst = max(drops)
        lines.append(f"{rail:6}{len(nodes):>9}{worst * 1e3:>12.2f}{worst / supply * 100:>11.2f}"
                     f"{sum(drops) / len(drops) * 1e3:>11.2f}")
    for rail, (source, nodes) in rails.items():
        side = "lowest" if rail == "VDD" else "highest"
        cells = [node for node in nodes if not node[0].startswith(PHYSICAL)]
        worst = sorted(cells, key=lambda node: -node[5])[:count]
        column = max(len(node[0]) for node in worst) + 2
        lines += ["", f"{rail}: the {count} instances with the {side} voltage, from {source}",
                  "(fill, tap and row-end cells are left out)", "",
                  f"{'instance':{column}}{'pin':>5}{'x (um)':>10}{'y (um)':>10}{'voltage (V)':>13}{'drop (mV)':>11}{'drop (%)':>10}"]
        for name, terminal, layer, x, y, drop in worst:
            voltage = supply - drop if rail == "VDD" else drop
            lines.append(f"{name:{column}}{terminal:>5}{x:>10.3f}{y:>10.3f}{voltage:>13.6f}"
                         f"{drop * 1e3:>11.3f}{drop / supply * 100:>10.3f}")
    Path(path).write_text("\n".join(lines) + "\n")


def draw_map(path, run, rails, width, height, step):
    # worst drop in each bin of step um, both rails on one colour scale
    columns = int(width / step) + 1
    rows = int(height / step) + 1
    bins = {}
    for rail, (source, nodes) in rails.items():
        worst = {}
        for node in nodes:
            key = (min(int(node[3] / step), columns - 1), min(int(node[4] / step), rows - 1))
            worst[key] = max(worst.get(key, 0.0), node[5])
        bins[rail] = worst
    top_mv = max(max(worst.values()) for worst in bins.values()) * 1e3
    scale = max(1, int(top_mv) + 1)
    band_mv = scale / len(COLOURS)

    view = lay.LayoutView()
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    view.cellview(0).cell = cell
    for band, colour in enumerate(COLOURS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{band + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0@1"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    outline = cell.shapes(layout.layer(100, 0))

    gap = 0.25 * width
    for panel, (rail, worst) in enumerate(bins.items()):
        left = panel * (width + gap)
        for (column, row), drop in worst.items():
            band = min(int(drop * 1e3 / band_mv), len(COLOURS) - 1)
            cell.shapes(layout.layer(band + 1, 0)).insert(
                db.DBox(left + column * step, row * step, left + (column + 1) * step, (row + 1) * step))
        outline.insert(db.DPath([db.DPoint(left, 0), db.DPoint(left + width, 0), db.DPoint(left + width, height),
                                 db.DPoint(left, height), db.DPoint(left, 0)], 0.3))
        outline.insert(db.DText(f"{rail}, worst {max(worst.values()) * 1e3:.2f} mV", left, -8))

    # colour scale
    left = 2 * width + 2 * gap
    bar = height / len(COLOURS)
    for band in range(len(COLOURS)):
        cell.shapes(layout.layer(band + 1, 0)).insert(db.DBox(left, band * bar, left + 12, (band + 1) * bar))
        outline.insert(db.DText(f"{band * band_mv:.1f}", left + 16, band * bar))
    outline.insert(db.DText(f"{scale:.1f} mV", left + 16, height - 4))
    outline.insert(db.DText(f"Static IR drop of iecc, run {run}, worst drop per {step:g} um bin (mV)", 0, height + 12))

    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    frame = db.DBox(-10, -20, left + 60, height + 24)
    pixels = 4
    view.save_image_with_options(path, int(frame.width() * pixels), int(frame.height() * pixels),
                                 0, 0, 0, frame, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--width", type=float, default=134.73)
    parser.add_argument("--height", type=float, default=267.3)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    rails = {}
    try:
        for rail in ("VDD", "VSS"):
            source = Path(args.ir) / f"{rail}.voltage.csv"
            rails[rail] = (source, read_nodes(source, rail, args.supply))
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    write_report(args.report, args.run, args.supply, rails, args.count)
    draw_map(args.picture, args.run, rails, args.width, args.height, args.step)
    print(Path(args.report).read_text(), end="")
    print(f"drop map: {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
