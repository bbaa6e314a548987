#!/usr/bin/env python3
"""Floorplan review figures of the placed or globally routed top.

Reads the dump of flow/ibar_icf/review_dump.tcl for the stage under review and,
for the fence members' displacement, the dump of the global placement
(3_3_place_gp). Prints, for the design review's items:

  D11  each fence's members, their largest and mean displacement from global
       placement, and cells of other groups inside the fence
  D12  each channel's cell density outside its fences (cells over free row
       area), and each fence's density
  D15  die area, the L's area, and the band's density
  D14  vertical track use on M3, M5 and M7 in the east channel
  D16  M7 track use over u_partition2 and over its east 20 um (E7)

Track use is estimated from the routing guides: at cut lines 5 um apart, the
nets whose guide on the layer runs across the line, against the tracks of the
window less those under power straps. It is the global router's plan, not the
detailed route. Densities count standard cells (taps and fill left out) by
their centres. This is a report; it passes or fails nothing.

Usage: review_figures.py [--no-guides] STAGE_DUMP [GLOBAL_PLACEMENT_DUMP]

--no-guides is for a stage before global route: track use is then not
measured, and the report says so. Without it, a dump with no guides fails.
"""
import collections
import math
import sys

PITCH = {"M3": 0.036, "M5": 0.048, "M7": 0.064}


def read_dump(path):
    d = {"row": [], "blockage": [], "region": collections.defaultdict(list), "inst": {},
         "guide": [], "strap": []}
    with open(path) as f:
        for line in f:
            w = line.split()
            if not w:
                continue
            k = w[0]
            if k in ("die", "core"):
                d[k] = tuple(map(float, w[1:5]))
            elif k == "row":
                d["row"].append(tuple(map(float, w[1:5])))
            elif k == "blockage":
                d["blockage"].append((w[1], float(w[2]), tuple(map(float, w[3:7]))))
            elif k == "region":
                d["region"][w[1]].append(tuple(map(float, w[2:6])))
            elif k == "inst":
                d["inst"][w[2]] = (w[1], w[3], w[4], tuple(map(float, w[5:9])))
            elif k == "guide":
                d["guide"].append((w[1], w[3], tuple(map(float, w[4:8]))))
            elif k == "strap":
                d["strap"].append((w[1], w[2], tuple(map(float, w[3:7]))))
            elif k == "guides":
                d["guides"] = int(w[1])
            else:
                raise SystemExit(f"review_figures: unparsed line in {path}: {line.strip()}")
    for key in ("die", "core"):
        if key not in d:
            raise SystemExit(f"review_figures: no {key} line in {path}")
    if "guides" not in d:
        raise SystemExit(f"review_figures: {path} ends before its guide count")
    return d


def area(b):
    return max(0.0, b[2] - b[0]) * max(0.0, b[3] - b[1])


def inter(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def centre_in(b, box):
    x = (b[0] + b[2]) / 2
    y = (b[1] + b[3]) / 2
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def free_row_area(d, box, minus):
    """Row area inside box, less the boxes in minus (which must not overlap each other)."""
    total = 0.0
    for r in d["row"]:
        part = inter(r, box)
        if area(part) <= 0:
            continue
        a = area(part)
        for m in minus:
            a -= area(inter(part, m))
        total += max(0.0, a)
    return total


def main():
    args = sys.argv[1:]
    no_guides = "--no-guides" in args
    args = [a for a in args if a != "--no-guides"]
    if len(args) not in (1, 2):
        raise SystemExit(__doc__)
    d = read_dump(args[0])
    gp = read_dump(args[1]) if len(args) == 2 else None
    inst = d["inst"]
    part = {n: v[3] for n, v in inst.items() if v[0] == "partition"}
    if sorted(part) != ["u_partition0", "u_partition1", "u_partition2", "u_partition3"]:
        raise SystemExit(f"review_figures: partitions found: {sorted(part)}")
    macros = [v[3] for v in inst.values() if v[0] in ("partition", "memory")]
    hard = [b for kind, _, b in d["blockage"] if kind == "hard"]
    fences = {name: boxes for name, boxes in d["region"].items()}
    fence_boxes = [b for boxes in fences.values() for b in boxes]
    cells = {n: v for n, v in inst.items() if v[0] == "cell"}
    die, core = d["die"], d["core"]

    print("D15 outline")
    notch = [b for kind, _, b in d["blockage"] if kind == "hard" and b[2] == die[2] and b[3] == die[3]]
    print(f"  die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um = {area(die):,.0f} um2")
    for b in notch:
        print(f"  notch x > {b[0]:.2f}, y > {b[1]:.2f} um; the L is {area(die) - area(b):,.0f} um2")

    # fences
    print("D11/D12 fences")
    for name, boxes in sorted(fences.items()):
        members = [n for n, v in inst.items() if v[1] == name]
        marea = sum(area(inst[n][3]) for n in members)
        rows = sum(free_row_area(d, b, [m for m in macros + hard if area(inter(m, b)) > 0]) for b in boxes)
        others = [n for n, v in cells.items() if v[1] != name and any(centre_in(v[3], b) for b in boxes)]
        line = (f"  {name}: {len(boxes)} box(es), {len(members)} members, {marea:.1f} um2 on {rows:.1f} um2 of rows"
                f" ({100 * marea / rows if rows else float('nan'):.1f}%); {len(others)} other cells inside")
        if gp is not None:
            moves = []
            for n in members:
                if n in gp["inst"]:
                    a = gp["inst"][n][3]
                    b = inst[n][3]
                    moves.append(math.hypot((a[0] + a[2]) / 2 - (b[0] + b[2]) / 2, (a[1] + a[3]) / 2 - (b[1] + b[3]) / 2))
            if moves:
                line += f"; displacement from global placement: largest {max(moves):.1f} um, mean {sum(moves) / len(moves):.1f} um ({len(moves)} found there)"
        print(line)

    # channels and regions
    p0, p1, p2, p3 = (part[f"u_partition{i}"] for i in range(4))
    windows = {
        "ch01": (core[0], p1[3], p0[2], p0[1]),
        "ch12": (core[0], p2[3], p1[2], p1[1]),
        "east channel": (p2[2], p3[1], p3[0], core[3]),
        "under the notch": (p3[0], p3[3], core[2], notch[0][1] if notch else core[3]),
        "east strip": (p3[2], p3[1], core[2], p3[3]),
        "band": (core[0], core[1], core[2], p2[1]),
    }
    print("D12/D15 cell density by region (standard cells over free rows)")
    for name, w in windows.items():
        if notch and name == "east channel":
            # beside the notch the channel ends at the notch's edge
            w = (w[0], w[1], min(w[2], notch[0][0]), w[3])
        minus = [inter(m, w) for m in macros + hard + fence_boxes if area(inter(m, w)) > 0]
        rows_all = free_row_area(d, w, [inter(m, w) for m in macros + hard if area(inter(m, w)) > 0])
        rows_out = free_row_area(d, w, minus)
        inside = [v for v in cells.values() if centre_in(v[3], w)]
        out = [v for v in inside if not any(centre_in(v[3], b) for b in fence_boxes)]
        a_all = sum(area(v[3]) for v in inside)
        a_out = sum(area(v[3]) for v in out)
        print(f"  {name}: x {w[0]:.2f}-{w[2]:.2f}, y {w[1]:.2f}-{w[3]:.2f}: {len(inside)} cells, {a_all:.0f} um2 on "
              f"{rows_all:.0f} um2 ({100 * a_all / rows_all if rows_all else float('nan'):.1f}%); outside fences "
              f"{len(out)} cells, {a_out:.0f} um2 on {rows_out:.0f} um2 ({100 * a_out / rows_out if rows_out else float('nan'):.1f}%)")

    # guides
    if no_guides:
        print("D14/D16/E7 track use: not measured (a stage before global route)")
        return
    if d["guides"] == 0:
        raise SystemExit("review_figures: no routing guides in the stage's database (not globally routed)")
    sizes = collections.Counter(round(min(g[2][2] - g[2][0], g[2][3] - g[2][1]), 3) for g in d["guide"])
    gcell = sizes.most_common(1)[0][0]

    def track_use(layer, w, label):
        pitch = PITCH[layer]
        straps = [s[2] for s in d["strap"] if s[1] == layer]
        worst = None
        y = w[1] + 2.5
        while y < w[3]:
            nets = {g[0] for g in d["guide"] if g[1] == layer and g[2][1] < y < g[2][3]
                    and g[2][3] - g[2][1] > gcell * 1.5 and g[2][0] < w[2] and g[2][2] > w[0]}
            blocked = sum(max(0.0, min(s[2], w[2]) - max(s[0], w[0])) for s in straps if s[1] < y < s[3])
            tracks = int((w[2] - w[0] - blocked) / pitch)
            use = len(nets) / tracks if tracks else float("inf")
            if worst is None or use > worst[0]:
                worst = (use, y, len(nets), tracks)
            y += 5.0
        use, y, n, t = worst
        print(f"  {label} {layer}: worst at y = {y:.1f} um: {n} nets on {t} tracks ({100 * use:.0f}%)")

    print(f"D14/D16/E7 track use from the routing guides (gcell {gcell} um)")
    ec = windows["east channel"]
    for layer in ("M3", "M5", "M7"):
        track_use(layer, (ec[0], ec[1], ec[2], min(ec[3], notch[0][1]) if notch else ec[3]), "east channel beside u_partition3 and the notch region,")
        track_use(layer, (ec[0], notch[0][1] if notch else ec[1], min(ec[2], notch[0][0]) if notch else ec[2], ec[3]), "east channel beside u_partition0 and u_partition1,")
    track_use("M7", p2, "over u_partition2,")
    track_use("M7", (p2[2] - 20.0, p2[1], p2[2], p2[3]), "over u_partition2's east 20 um,")


if __name__ == "__main__":
    main()
