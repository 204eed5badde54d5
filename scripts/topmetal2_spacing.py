# Spacing of wide TopMetal2 lines on a GDS (the kit's TM2.bR), run by klayout -b -r with -rd gds=FILE -rd top=CELL
import os
import sys

import klayout.db as db

# TopMetal2 drawing is GDS layer 134/0 in the kit's layer properties (libs.tech/klayout/tech/sg13g2.lyp)
TOPMETAL2 = (134, 0)

# Lines wider than 5 um keep 5 um apart where they run side by side for over 50 um
WIDE = 5.0
GAP = 5.0
RUN = 50.0

# Neighbours up to this far apart are listed by spacing, as in the database check
NEIGHBOURS = 20.0 * GAP


def fail(message):
    print(f"FAIL  TopMetal2 spacing: {message}")
    sys.exit(1)


# One site per gap between two lines, with its spacing, parallel run and centre
def parallel_run(pair):
    first = pair.first
    second = pair.second
    along = sorted((point - first.p1).sprod(first.d()) / first.length() for point in (second.p1, second.p2))
    return min(first.length(), along[1]) - max(0.0, along[0])


def gap_sites(pairs, dbu):
    areas = db.Region()
    for pair in pairs.each():
        areas.insert(pair.normalized().polygon(0))
    sites = []
    for area in areas.merged().each():
        box = area.bbox()
        members = [pair for pair in pairs.each() if box.contains(pair.bbox().center())]
        spacing = min(pair.distance() for pair in members) * dbu
        length = max(parallel_run(pair) for pair in members) * dbu
        sites.append((spacing, length, box.center().to_dtype(dbu)))
    return sites


# Layout and top cell
gds = globals().get("gds")
top = globals().get("top")
if not gds or not top:
    fail("give the layout and its top cell with -rd gds=FILE -rd top=CELL")
if not os.path.isfile(gds):
    fail(f"{gds} is missing")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} is unreadable: {error}")
cell = layout.cell(top)
if cell is None:
    fail(f"{gds} has no cell {top}")

# Flat TopMetal2 shapes of the whole hierarchy, merged
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail(f"{gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
shapes = db.Region(cell.begin_shapes_rec(layer))
if shapes.is_empty():
    fail(f"{top} in {gds} has no TopMetal2 shape")
merged = shapes.merged()

# Wide parts survive an opening by half the width limit. A part exactly 5 um
# wide shrinks to nothing, so only parts wider than the limit are kept.
dbu = layout.dbu
half = round(WIDE / 2 / dbu)
wide = merged.sized(-half).sized(half).merged()
print(f"TopMetal2 of {top} in {gds}: {shapes.count()} shapes, {merged.count()} merged polygons")

# Drawn shapes are counted one by one, because a grid merges into a few polygons
drawn = shapes.dup()
drawn.merged_semantics = False
wide_drawn = drawn.sized(-half).count()
print(f"  wide lines (over {WIDE:.3f} um): {wide_drawn} drawn shapes, {wide.count()} merged polygons")

# Wide lines against each other, notches of one wide line included
run = round(RUN / dbu) + 1
wide_pairs = wide.space_check(round(NEIGHBOURS / dbu), metrics=db.Metrics.Projection, min_projection=run)
wide_sites = gap_sites(wide_pairs, dbu)
spacings = sorted({round(spacing, 3) for spacing, _, _ in wide_sites})
for spacing in spacings:
    count = sum(1 for site in wide_sites if round(site[0], 3) == spacing)
    print(f"  spacing {spacing:.3f} um between wide lines running over {RUN:.0f} um: {count} pairs")

# Wide lines against the narrow parts of TopMetal2. The wide parts are not
# checked against the whole layer in one call, because their own edges in
# the other input shield the gap and two wide lines 3 um apart go unseen.
# The opening cuts a wide line from narrow stubs of its own polygon, and the
# cut edges touch, so zero distances are left out.
narrow = merged - wide
narrow_pairs = wide.separation_check(narrow, round(GAP / dbu), metrics=db.Metrics.Projection, min_projection=run,
                                     zero_distance_mode=db.ZeroDistanceMode.NeverIncludeZeroDistance)
narrow_sites = gap_sites(narrow_pairs, dbu)

# Verdict
violations = [("wide lines", site) for site in wide_sites if site[0] < GAP]
violations += [("a wide and a narrow line", site) for site in narrow_sites]
for lines, (spacing, length, centre) in sorted(violations, key=lambda item: item[1][0]):
    print(f"FAIL  TM2.bR {spacing:.3f} um apart over {length:.3f} um between {lines} at ({centre.x:.3f}, {centre.y:.3f})")
print(f"TM2.bR violations: {len(violations)}")
if violations:
    fail(f"{len(violations)} pairs of TopMetal2 lines closer than {GAP:.0f} um beside a wide line over {RUN:.0f} um")
print(f"PASS  TopMetal2 spacing: {wide_drawn} wide lines, none closer than {GAP:.0f} um to a line over {RUN:.0f} um")
