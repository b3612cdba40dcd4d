#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import textwrap

LEVELS = [("top", "sculptor"), ("lane", "sculptor_lane")]
CORNERS = ["SS", "TT", "FF"]
EDGE_TOLERANCE = 0.5
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class ViewError(Exception):
    pass


def read_lef(path):
    if not path.is_file():
        raise ViewError(f"no LEF at {path}")
    size = None
    pins = {}
    pin = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if size is None or not pins:
        raise ViewError(f"no SIZE or no PIN in {path}")
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if y1 >= height - EDGE_TOLERANCE:
        return "north", (x0 + x1) / 2
    if y0 <= EDGE_TOLERANCE:
        return "south", (x0 + x1) / 2
    if x0 <= EDGE_TOLERANCE:
        return "west", (y0 + y1) / 2
    if x1 >= width - EDGE_TOLERANCE:
        return "east", (y0 + y1) / 2
    return "inside", (x0 + x1) / 2


def signal_groups(size, pins):
    groups = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BIT.match(pin["name"])
        base = match.group(1) if match else pin["name"]
        if not pin["shapes"]:
            raise ViewError(f"pin {pin['name']} has no shape")
        edge, position = edge_of(pin["shapes"][0], size)
        group = groups.setdefault((base, edge), {"bits": [], "direction": pin["direction"], "layers": set(), "positions": []})
        if match:
            group["bits"].append(int(match.group(2)))
        group["layers"].add(pin["shapes"][0][0])
        group["positions"].append(position)
    return groups


def pin_table(size, pins, title):
    order = {"north": 0, "west": 1, "south": 2, "east": 3, "inside": 4}
    groups = signal_groups(size, pins)
    rows = []
    for (base, edge), group in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]["positions"]), item[0][0])):
        bits = group["bits"]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        along = "x" if edge in ("north", "south") else "y"
        low, high = min(group["positions"]), max(group["positions"])
        centres = f"{along} {low:.3f}" if high == low else f"{along} {low:.3f} to {high:.3f}"
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(group["direction"], group["direction"].lower())
        rows.append([f"``{name}``", direction, str(len(group["positions"])), edge,
                     " ".join(sorted(group["layers"])), centres])
    return list_table(title, ["Port", "Dir", "Pins", "Edge", "Layers", "Centres (um)"], rows, [26, 8, 7, 8, 10, 41])


def power_table(size, pins, title):
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            vertical = sum(1 for x0, y0, x1, y1 in boxes if y1 - y0 >= x1 - x0)
            widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes})
            if vertical * 2 >= len(boxes):
                centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in boxes)
                spans = f"vertical, x {centres[0]:.3f} to {centres[-1]:.3f}"
            else:
                centres = sorted((y0 + y1) / 2 for x0, y0, x1, y1 in boxes)
                spans = f"horizontal, y {centres[0]:.3f} to {centres[-1]:.3f}"
            steps = sorted(round(b - a, 3) for a, b in zip(centres, centres[1:]) if b - a > 0.001)
            pitch = f", pitch {steps[len(steps) // 2]:.3f}" if steps else ""
            rows.append([f"``{pin['name']}``", layer, str(len(boxes)), " ".join(f"{width:.3f}" for width in widths),
                         spans + pitch])
    return list_table(title, ["Net", "Layer", "Shapes", "Width (um)", "Direction, centres, middle pitch (um)"], rows, [10, 8, 8, 14, 60])


def clock_paths(path):
    if not path.is_file():
        raise ViewError(f"no Liberty at {path}")
    text = path.read_text()
    found = {}
    for match in re.finditer(r'pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        body = match.group(2)
        if "clock : true" not in body:
            continue
        values = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(kind + r';\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\)', body)
            if arc:
                values[kind] = (float(arc.group(1)), float(arc.group(2)))
        if values:
            found[match.group(1)] = values
    return found


def read_latency(path):
    if not path.is_file():
        raise ViewError(f"no clock latency file at {path}")
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        corner, clock, edge, earliest, latest, mean = line.split()
        found.setdefault(clock, {})[edge] = (float(earliest), float(latest), float(mean))
    return found


def clock_table(views, design, title):
    rows = []
    for corner in CORNERS:
        measured = read_latency(views / f"{design}_clocks_{corner}.txt")
        for clock, values in sorted(clock_paths(views / f"{design}_{corner}.lib").items()):
            low = values.get("min_clock_tree_path")
            high = values.get("max_clock_tree_path")
            if clock not in measured:
                raise ViewError(f"no measured latency of {clock} at {corner} under {views}")
            rise, fall = measured[clock]["rise"], measured[clock]["fall"]
            rows.append([corner, f"``{clock}``",
                         f"{rise[0]:.1f} to {rise[1]:.1f} / {fall[0]:.1f} to {fall[1]:.1f}",
                         f"{rise[2]:.1f}",
                         f"{low[0]:.1f} / {low[1]:.1f}" if low else "none",
                         f"{high[0]:.1f} / {high[1]:.1f}" if high else "none"])
    if not rows:
        raise ViewError(f"no clock tree path in the Liberty views under {views}")
    return list_table(title, ["Corner", "Clock pin", "Registers and macros, rise / fall (ps)", "Mean register arrival (ps)",
                              "Model earliest, rise / fall (ps)", "Model latest, rise / fall (ps)"],
                      rows, [8, 10, 28, 14, 20, 20])


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", action="append", required=True, metavar="REVISION=FOLDER",
                        help="a revision's hand-off folder, with top/ and lane/ under it")
    parser.add_argument("--run", required=True, help="the run that built the views, named in the output")
    arguments = parser.parse_args()

    header = textwrap.wrap(f"Generated by scripts/handoff_tables.py from the hand-off views of {arguments.run}. Do not edit.",
                           width=76, initial_indent=".. ", subsequent_indent="   ")
    out = header + [""]
    try:
        for entry in arguments.views:
            revision, _, folder = entry.partition("=")
            for level, design in LEVELS:
                views = pathlib.Path(folder) / level
                size, pins = read_lef(views / f"{design}.lef")
                heading = f"{design}, {revision} revision"
                out.append(heading)
                out.append("^" * len(heading))
                out.append("")
                out.append(f"The outline is {size[0]:.3f} x {size[1]:.3f} um.")
                out.append("")
                out.append(pin_table(size, pins, f"Signal pins of {design} ({revision})"))
                out.append(power_table(size, pins, f"Supply pins of {design} ({revision})"))
                out.append(clock_table(views, design, f"Clock latency of {design} ({revision}) and the clock tree paths of its Liberty views"))
    except (ViewError, OSError, ValueError) as error:
        sys.exit(f"handoff_tables: {error}")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
