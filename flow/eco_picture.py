# ----------------------------------------------------------------------
# eco_picture.py   Picture of the ECO's patch area
# ----------------------------------------------------------------------
"""Usage: eco_picture.py FINAL.def NETS OUT.svg LEF...

Draws the cells around the guard cells (grey), the guard cells (red) and the
wires of the changed nets (one colour per layer) as SVG."""

import re
import sys

LAYER_COLOURS = {"M1": "#3060ff", "M2": "#20a020", "M3": "#e08000", "M4": "#b000b0",
                 "M5": "#00a0a0", "M6": "#806000", "M7": "#000000"}
MARGIN = 3000


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_path, nets_path, out_path = sys.argv[1:4]
    sizes = cell_sizes(sys.argv[4:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    changed = set(open(nets_path).read().split())

    cells = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, int(x), int(y), int(width * units), int(height * units)))

    # The area spans the guards; feed buffers beside far drivers lie outside it
    guards = [cell for cell in cells if re.match(r"eco_.*_guard(_\d+)?$", cell[0])]
    if not guards:
        raise SystemExit("eco picture: no guard cells in " + def_path)
    x_low = min(cell[1] for cell in guards) - MARGIN
    y_low = min(cell[2] for cell in guards) - MARGIN
    x_high = max(cell[1] + cell[3] for cell in guards) + MARGIN
    y_high = max(cell[2] + cell[4] for cell in guards) + MARGIN

    wires = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in changed:
            continue
        for route in re.findall(r"(?:ROUTED|NEW) (M\d) ([^\n]*)", entry):
            layer, points = route
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                if last is None:
                    point = (int(x), int(y))
                else:
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    wires.append((layer, last, point))
                last = point

    scale = 900.0 / (x_high - x_low)
    height = (y_high - y_low) * scale
    def sx(x):
        return (x - x_low) * scale
    def sy(y):
        return height - (y - y_low) * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="900" height="{height:.0f}">',
           '<rect width="100%" height="100%" fill="white"/>']
    for name, x, y, width, cell_height in cells:
        if x + width < x_low or x > x_high or y + cell_height < y_low or y > y_high:
            continue
        fill = "#ff4040" if re.match(r"eco_.*_guard", name) else "#d8d8d8"
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + cell_height):.1f}" width="{width * scale:.1f}" '
                   f'height="{cell_height * scale:.1f}" fill="{fill}" stroke="#808080" stroke-width="0.5"/>')
    # Wires as thin rectangles, which every SVG reader fills in their colour
    for layer, start, end in wires:
        left, right = sorted((sx(start[0]), sx(end[0])))
        top, bottom = sorted((sy(start[1]), sy(end[1])))
        out.append(f'<rect x="{left - 1.5:.1f}" y="{top - 1.5:.1f}" width="{right - left + 3:.1f}" '
                   f'height="{bottom - top + 3:.1f}" fill="{LAYER_COLOURS.get(layer, "#000000")}"/>')
    out.append("</svg>")
    with open(out_path, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"eco picture: {len(guards)} guard cells, {len(wires)} wire segments of {len(changed)} nets")


if __name__ == "__main__":
    main()
