#!/usr/bin/env python3
# ============================================================================
# lane_wires.py
# Routed wire of the clock trunk nets by layer, from a routed DEF
# ============================================================================
# Usage: lane_wires.py DEF [REGEX]
# Lists, for each net whose name matches REGEX (default: the slice H-tree
# and the south strip's trunk rungs), the routed wire length on each layer
# in um, the number of vias and the share of the wire on M7. The trunk
# report (clock_trunk_report.tcl) gives the layers of the global-route
# guides; this reads the wires that detailed routing drew. It fails when
# no net matches, a matched net has no routed wire, or a routing statement
# cannot be parsed.
import re
import sys


def nets_section(path):
    """Yield (name, statement text) for each net of the NETS section."""
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                if name is not None:
                    yield name, " ".join(lines)
                return
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    yield name, " ".join(lines)
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
    raise SystemExit(f"lane_wires: no NETS section in {path}")


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
POINT_ANY = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+\d+)?\s+((?:" + POINT_ANY + r"\s*)+)(?:(?!NEW\b|ROUTED\b)(\w+))?")


def measure(text, dbu):
    lengths = {}
    vias = 0
    routed = False
    for match in SEGMENT.finditer(text):
        routed = True
        layer = match.group(1)
        points = re.findall(POINT, match.group(2))
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if nx is None or ny is None:
                raise SystemExit(f"lane_wires: unparsed point in: {match.group(0)[:80]}")
            if x is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / dbu
            x, y = nx, ny
        if match.group(3):
            vias += 1
    return routed, lengths, vias


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__ if __doc__ else "usage: lane_wires.py DEF [REGEX]")
    path = sys.argv[1]
    pattern = re.compile(sys.argv[2] if len(sys.argv) == 3 else r"^(slice_clk_(?!.*_leaf_clk$)|spine_clk_strip_trunk\d+_clk$)")
    dbu = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu = int(found.group(1))
                break
    if dbu is None:
        raise SystemExit(f"lane_wires: no UNITS in {path}")
    rows = []
    for name, text in nets_section(path):
        if not pattern.search(name):
            continue
        routed, lengths, vias = measure(text, dbu)
        if not routed:
            raise SystemExit(f"lane_wires: {name} has no routed wire in {path}")
        rows.append((name, lengths, vias))
    if not rows:
        raise SystemExit(f"lane_wires: no net matches {pattern.pattern} in {path}")
    print(f"# {path}")
    print(f"{'net':34s} {'M7_um':>7s} {'M7_share':>8s} {'vias':>5s}  other layers (um)")
    for name, lengths, vias in rows:
        total = sum(lengths.values())
        m7 = lengths.get("M7", 0.0)
        others = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items())
                          if layer != "M7" and length >= 0.5)
        print(f"{name:34s} {m7:7.1f} {100 * m7 / total if total else 0:7.1f}% {vias:5d}  {others}")


if __name__ == "__main__":
    main()
