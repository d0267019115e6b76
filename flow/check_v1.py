"""Corner-to-corner spacing of V1 cuts over the whole die, on a DEF of the routed block.

The sign-off deck's V1.S.2 wants 23 nm between the corners of two V1 cuts that face each other
in neither direction, a rule that the router's technology lacks, and sign-off runs its deck on
a sample of the die's windows. This check judges every routed V1 cut of the DEF's nets against
every other routed cut and against the V1 cuts of the cells' own pins and obstructions (from
the kit's cell LEFs), all over the die. It counts pairs closer than 23 nm whatever their M2
end-caps, so it is stricter than V1.S.2 alone.

usage: check_v1.py DEF LEF...
"""
import collections
import math
import re
import sys

LIMIT = 23  # nm, the deck's V1.S.2
BUCKET = 500  # nm
# The router's vias: VIA12 has the one V1 cut of 18 by 18 nm centred on its point; the others
# have no V1 cut.
OTHER_VIAS = {"VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}


def fail(message):
    print(f"check-v1: FAIL, {message}")
    sys.exit(1)


def read_lefs(paths):
    """V1 rectangles (nm, cell coordinates) and sizes of each cell master."""
    cuts, sizes = {}, {}
    for path in paths:
        macro = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cuts[macro] = []
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == "V1":
                    cuts[macro].append(tuple(round(float(v) * 1000) for v in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cuts, sizes


def place(rect, x, y, width, height, orient):
    a, b, c, d = rect
    if orient == "N":
        return (x + a, y + b, x + c, y + d)
    if orient == "FS":
        return (x + a, y + height - d, x + c, y + height - b)
    if orient == "S":
        return (x + width - c, y + height - d, x + width - a, y + height - b)
    if orient == "FN":
        return (x + width - c, y + b, x + width - a, y + d)
    return None


def main():
    if len(sys.argv) < 3:
        fail("usage: check_v1.py DEF LEF...")
    def_path, lef_paths = sys.argv[1], sys.argv[2:]
    cell_cuts, sizes = read_lefs(lef_paths)
    if not cell_cuts:
        fail("no cell masters in the LEFs")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")
    component = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    components, routed, via_cut = [], [], {}
    units = None
    section = net = via = None
    with open(def_path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("VIAS "):
                section = "vias"
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                match = component.match(text)
                if not match:
                    fail(f"unparsed component line: {text[:80]}")
                components.append((match.group(1), match.group(2), int(match.group(3)),
                                   int(match.group(4)), match.group(5)))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                x = y = None
                for a, b, word in point.findall(text):
                    if a:
                        x = x if a == "*" else int(a)
                        y = y if b == "*" else int(b)
                    elif word == "VIA12" and x is not None:
                        routed.append((net, (x - 9, y - 9, x + 9, y + 9)))
                    elif word.upper().startswith("VIA") and word not in OTHER_VIAS:
                        fail(f"net {net} uses via {word}, whose cuts this check does not know")
    if units != 1000:
        fail(f"the DEF's units are {units}, not 1000 per micron")
    if not components or not routed:
        fail(f"{len(components)} components and {len(routed)} routed V1 cuts in {def_path}")
    grid = collections.defaultdict(list)

    def add(owner, rect):
        for gx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for gy in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                grid[(gx, gy)].append((owner, rect))

    unknown = set()
    for name, master, x, y, orient in components:
        if master not in cell_cuts:
            unknown.add(master)
            continue
        width, height = sizes[master]
        for rect in cell_cuts[master]:
            placed = place(rect, x, y, width, height, orient)
            if placed is None:
                fail(f"{name} has orientation {orient}")
            add(f"cell {name} ({master})", placed)
    for net, rect in routed:
        add(f"net {net}", rect)
    pairs = {}
    for net, rect in routed:
        for gx in range(rect[0] // BUCKET - 1, rect[2] // BUCKET + 2):
            for gy in range(rect[1] // BUCKET - 1, rect[3] // BUCKET + 2):
                for owner, other in grid.get((gx, gy), []):
                    if other == rect:
                        continue
                    dx = max(other[0] - rect[2], rect[0] - other[2])
                    dy = max(other[1] - rect[3], rect[1] - other[3])
                    if dx > 0 and dy > 0 and math.hypot(dx, dy) < LIMIT:
                        pairs[tuple(sorted([rect, other]))] = (net, owner, rect, math.hypot(dx, dy))
    macros = sorted(m for m in unknown)
    summary = (f"{len(routed)} routed V1 cuts, {len(components) - sum(1 for c in components if c[1] in unknown)}"
               f" cells from the LEFs ({len(macros)} masters without a cell LEF: {' '.join(macros)})")
    for net, owner, rect, distance in sorted(pairs.values(), key=lambda p: p[2]):
        print(f"check-v1: V1 of net {net} at ({rect[0] / 1000:.3f}, {rect[1] / 1000:.3f}) is "
              f"{distance:.1f} nm corner to corner from a V1 of {owner}")
    if pairs:
        fail(f"{len(pairs)} V1 pairs closer than {LIMIT} nm corner to corner; {summary}")
    print(f"check-v1: PASS, no V1 pair closer than {LIMIT} nm corner to corner; {summary}")


main()
