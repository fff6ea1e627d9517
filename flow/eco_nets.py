import re
import sys

# Usage: eco_nets.py DEF BAND_UM
# Prints the nets that have Metal1 wire or via metal within BAND_UM of an SRAM's outline.

SRAM = re.compile(r"^\s*- (\S+) (RM_IHPSG13_1P_\w+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)")
SIZES = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78)}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
HALF_WIDTH = 0.08
VIA_ENCLOSURE = 0.19


def main():
    path, band = sys.argv[1], float(sys.argv[2])
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    boxes = []
    for line in text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")].splitlines():
        match = SRAM.match(line)
        if match:
            width, height = SIZES[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            boxes.append((x - band, y - band, x + width + band, y + height + band))
    if len(boxes) != 12:
        sys.exit(f"eco_nets: found {len(boxes)} SRAMs, expected 12")

    def near(x0, y0, x1, y1):
        return any(x0 < b[2] and x1 > b[0] and y0 < b[3] and y1 > b[1] for b in boxes)

    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    found = []
    for entry in nets.split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        if not name:
            continue
        for line in entry.splitlines():
            layer = re.search(r"(?:ROUTED|NEW)\s+Metal1\b(.*)", line)
            if not layer:
                continue
            points = POINT.findall(layer.group(1))
            if not points:
                continue
            x0, y0 = int(points[0][0]) / dbu, int(points[0][1]) / dbu
            x1 = x0 if len(points) < 2 or points[1][0] == "*" else int(points[1][0]) / dbu
            y1 = y0 if len(points) < 2 or points[1][1] == "*" else int(points[1][1]) / dbu
            grow = VIA_ENCLOSURE if "Via1" in layer.group(1) else HALF_WIDTH
            if near(min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow):
                found.append(name.group(1))
                break
    print("\n".join(found))


if __name__ == "__main__":
    main()
