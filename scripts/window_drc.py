#!/usr/bin/env python3
# ============================================================================
# window_drc.py : DRC of changed windows against the base GDS
# ============================================================================

import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

FLOW_HOME = os.environ.get("FLOW_HOME", "")
DECK      = os.path.join(FLOW_HOME, "platforms/asap7/drc/asap7.lydrc")
SHOWN     = 10

# Layers that the clips keep with --metal: LIG, LISD and V0, which
# the deck's V0 rules read with M1, and every layer from M1 up. No rule of the
# deck reads a front-end layer together with a metal or via layer, and the
# front-end layers must be equal in both clips, so the dropped rules cannot
# give a new marker. Dropping them shortens the run of a clip.
KEPT_BELOW_M1 = {(16, 0), (17, 0), (18, 0)}
FIRST_METAL   = 19

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="base GDS")
parser.add_argument("--changed", required=True, help="changed GDS")
parser.add_argument("--windows", required=True, help="changed windows, as written by gds_layers.py compare")
parser.add_argument("--work", required=True, help="folder for the clips, reports and logs")
parser.add_argument("--deck", default=DECK)
parser.add_argument("--jobs", type=int, default=4, help="deck runs side by side, threads shared among them")
parser.add_argument("--metal", action="store_true", help="leave the front-end layers but LIG, LISD and V0 out of the clips")
arguments = parser.parse_args()


def give_up(message):
    print("window_drc: FAIL %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Changed windows and their clips
# ----------------------------------------------------------------------------

size = None
changed = []
try:
    with open(arguments.windows) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "window":
                size = float(fields[1])
            else:
                changed.append((int(fields[0]), int(fields[1])))
except (OSError, ValueError, IndexError) as error:
    give_up("cannot read %s (%s)" % (arguments.windows, error))
if size is None:
    give_up("no window size in %s" % arguments.windows)
if not changed:
    print("window_drc: PASS no changed window in %s" % arguments.windows)
    sys.exit(0)
if not os.path.isfile(arguments.deck):
    give_up("no DRC deck %s" % arguments.deck)

# Changed windows whose 3x3 blocks overlap share one clip, the bounding box
# of their blocks.
groups = []
for window in sorted(changed):
    joined = [group for group in groups
              if any(abs(window[0] - other[0]) <= 2 and abs(window[1] - other[1]) <= 2 for other in group)]
    merged = {window}
    for group in joined:
        merged |= group
        groups.remove(group)
    groups.append(merged)

clips = []
for group in groups:
    block = {(i + di, j + dj) for i, j in group for di in (-1, 0, 1) for dj in (-1, 0, 1)}
    left = min(i for i, _ in block)
    bottom = min(j for _, j in block)
    right = max(i for i, _ in block) + 1
    top = max(j for _, j in block) + 1
    clips.append({"windows": block, "changed": group,
                  "box": db.DBox(left * size, bottom * size, right * size, top * size)})

os.makedirs(arguments.work, exist_ok=True)
started = time.time()


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up("cannot read %s (%s)" % (path, error))
    if len(layout.top_cells()) != 1:
        give_up("%s has %d top cells" % (path, len(layout.top_cells())))
    return layout


def dropped(layout, index):
    info = layout.get_info(index)
    return arguments.metal and info.layer < FIRST_METAL and (info.layer, info.datatype) not in KEPT_BELOW_M1


layouts = {"base": read_layout(arguments.base), "changed": read_layout(arguments.changed)}
dbu = layouts["base"].dbu

# Dropped layers must be equal in both clips
for number, clip in enumerate(clips):
    box = clip["box"].to_itype(dbu)
    base = layouts["base"]
    other = layouts["changed"]
    for index in base.layer_indexes():
        if not dropped(base, index):
            continue
        info = base.get_info(index)
        other_index = other.find_layer(info.layer, info.datatype)
        before = db.Region(base.top_cells()[0].begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        after = db.Region() if other_index is None else \
            db.Region(other.top_cells()[0].begin_shapes_rec_overlapping(other_index, box)) & db.Region(box)
        if not (before ^ after).is_empty():
            give_up("layer %s differs in clip %d %s, so its rules cannot be left out" % (info, number, clip["box"]))

# Clips keep the hierarchy, and cells cut by the border become variants.
for side, layout in layouts.items():
    top_index = layout.top_cells()[0].cell_index()
    for number, clip in enumerate(clips):
        cell = layout.clip(top_index, clip["box"].to_itype(layout.dbu))
        clipped = db.Layout()
        clipped.dbu = layout.dbu
        target = clipped.create_cell(layout.top_cells()[0].name)
        target.copy_tree(layout.cell(cell))
        for index in clipped.layer_indexes():
            if dropped(clipped, index):
                clipped.clear_layer(index)
        options = db.SaveLayoutOptions()
        options.write_context_info = False
        clipped.write(os.path.join(arguments.work, "%s_%d.gds" % (side, number)), options)
        layout.prune_cell(cell, -1)
del layouts

# ----------------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------------

# The deck sets its own thread count and deep mode. It is therefore run from
# its installed place through a short script that caps every thread request,
# to keep the runs within the job count, and turns deep mode into flat mode.
# In deep mode the report keeps a marker in its cell with one example
# placement only, so markers in cells cut by the clip's border could not be
# placed, and a flat run of a clip also takes less time.
runs = [(side, number) for number in range(len(clips)) for side in ("base", "changed")]
threads = max(1, arguments.jobs // len(runs))
wrapper = os.path.abspath(os.path.join(arguments.work, "flat_deck.drc"))
with open(wrapper, "w") as handle:
    handle.write("def self.threads(count = nil)\n"
                 "  super(count && [count, %d].min)\n"
                 "end\n"
                 "def self.deep\n"
                 "  flat\n"
                 "end\n"
                 "deck = File.read($deck)[/<text>(.*)<\\/text>/m, 1]\n"
                 "deck = deck.gsub('&lt;', '<').gsub('&gt;', '>').gsub('&quot;', '\"').gsub('&apos;', \"'\").gsub('&amp;', '&')\n"
                 "instance_eval(deck, $deck)\n" % threads)


def run_deck(run):
    side, number = run
    name = os.path.abspath(os.path.join(arguments.work, "%s_%d" % run))
    for stale in (name + ".lyrdb",):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", wrapper, "-rd", "deck=%s" % os.path.abspath(arguments.deck),
               "-rd", "in_gds=%s.gds" % name, "-rd", "report_file=%s.lyrdb" % name]
    begun = time.time()
    with open(name + ".log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return run, result.returncode, time.time() - begun


with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, len(runs))) as pool:
    results = list(pool.map(run_deck, runs))
for (side, number), code, seconds in results:
    report = os.path.join(arguments.work, "%s_%d.lyrdb" % (side, number))
    if code or not os.path.isfile(report):
        give_up("deck run on the %s clip %d wrote no report (code %d), see %s" % (
            side, number, code, os.path.join(arguments.work, "%s_%d.log" % (side, number))))

# ----------------------------------------------------------------------------
# Markers in die coordinates
# ----------------------------------------------------------------------------

# Edge pairs are put in one order, so that a marker found from either side
# reads the same in both runs.
def marker_text(value, trans):
    if value.is_edge_pair():
        pair = value.edge_pair().to_itype(dbu).transformed(trans).normalized()
        return "edge pair " + " ".join(sorted((str(pair.first), str(pair.second)))), pair.bbox()
    if value.is_edge():
        edge = value.edge().to_itype(dbu).transformed(trans)
        return "edge %s" % edge, edge.bbox()
    if value.is_polygon():
        polygon = value.polygon().to_itype(dbu).transformed(trans)
        return "polygon %s" % polygon, polygon.bbox()
    if value.is_box():
        polygon = db.Polygon(value.box().to_itype(dbu)).transformed(trans)
        return "polygon %s" % polygon, polygon.bbox()
    return None, None


# A few rules still report in a via cell, even in flat mode, so such a
# marker is placed at every instance of its cell in the clip.
def placements(layout, cell, found):
    if cell.cell_index() not in found:
        if cell.is_top():
            found[cell.cell_index()] = [db.ICplxTrans()]
        else:
            found[cell.cell_index()] = [outer * member for parent in cell.each_parent_inst()
                                        for outer in placements(layout, layout.cell(parent.parent_cell_index()), found)
                                        for member in parent.inst().each_cplx_trans()]
    return found[cell.cell_index()]


def read_markers(path, clip_path):
    database = rdb.ReportDatabase("")
    database.load(path)
    layout = db.Layout()
    layout.read(clip_path)
    found = {}
    step = int(round(size / dbu))
    markers = collections.Counter()
    for item in database.each_item():
        name = database.cell_by_id(item.cell_id()).name()
        cell = layout.cell(name)
        if cell is None:
            give_up("marker in cell %s of %s, which the clip does not hold" % (name, path))
        rule = (database.category_by_id(item.category_id()).name().split() or ["unnamed"])[0]
        for value in item.each_value():
            for trans in placements(layout, cell, found):
                text, box = marker_text(value, trans)
                if text is None:
                    give_up("marker of %s in %s is no shape (%s)" % (rule, path, value))
                center = box.center()
                markers[(rule, text, (center.x // step, center.y // step))] += 1
    return markers


counts = collections.Counter()
rules = collections.Counter()
new_markers = []
for number, clip in enumerate(clips):
    base = read_markers(os.path.join(arguments.work, "base_%d.lyrdb" % number),
                        os.path.join(arguments.work, "base_%d.gds" % number))
    after = read_markers(os.path.join(arguments.work, "changed_%d.lyrdb" % number),
                         os.path.join(arguments.work, "changed_%d.gds" % number))

    # Markers that the clip's border makes stand in both clips and cancel, and
    # so do the stock cells' own markers. The deck flags rules that the
    # library's cells and macros break by design, so a changed window is held
    # to the base's markers at the same place, not to zero.
    base = collections.Counter({key: count for key, count in base.items() if key[2] in clip["windows"]})
    after = collections.Counter({key: count for key, count in after.items() if key[2] in clip["windows"]})
    added = after - base
    for (rule, geometry, window), count in base.items():
        counts[(window, "base")] += count
        rules[(rule, "base")] += count
    for (rule, geometry, window), count in after.items():
        counts[(window, "changed")] += count
        rules[(rule, "changed")] += count
    for (rule, geometry, window), count in added.items():
        counts[(window, "new")] += count
        rules[(rule, "new")] += count
        new_markers.append((rule, geometry, window, count))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print("Clips of %s against %s (%s, %d deck runs, %d threads each):" % (
    arguments.changed, arguments.base, "M1 and up with LIG, LISD and V0" if arguments.metal else "every layer",
    len(runs), threads))
for number, clip in enumerate(clips):
    print("  clip %d  %s  %d changed windows, %d windows" % (number, clip["box"], len(clip["changed"]),
                                                           len(clip["windows"])))
for (side, number), code, seconds in results:
    print("  %-8s clip %d  deck %.0f s" % (side, number, seconds))

print("Markers by window (* changed):")
print("  %4s %4s %1s %8s %8s %6s" % ("i", "j", "", "base", "changed", "new"))
for window in sorted(set().union(*(clip["windows"] for clip in clips))):
    print("  %4d %4d %1s %8d %8d %6d" % (window[0], window[1], "*" if window in changed else "",
                                         counts[(window, "base")], counts[(window, "changed")],
                                         counts[(window, "new")]))

print("Markers by rule:")
print("  %-22s %8s %8s %6s" % ("rule", "base", "changed", "new"))
for rule in sorted({rule for rule, _ in rules}):
    print("  %-22s %8d %8d %6d" % (rule, rules[(rule, "base")], rules[(rule, "changed")], rules[(rule, "new")]))

total_base = sum(count for (_, side), count in counts.items() if side == "base")
total_changed = sum(count for (_, side), count in counts.items() if side == "changed")
total_new = sum(count for (_, side), count in counts.items() if side == "new")
seconds = time.time() - started
if new_markers:
    print("New markers:")
    for rule, geometry, window, count in sorted(new_markers)[:SHOWN]:
        print("  %-12s window %d %d  %s%s" % (rule, window[0], window[1], geometry, " x%d" % count if count > 1 else ""))
    print("window_drc: FAIL %d new markers (%s) in %d windows of %d changed, %.0f s" % (
        total_new, ", ".join(sorted({rule for rule, _, _, _ in new_markers})),
        len({window for _, _, window, _ in new_markers}), len(changed), seconds))
    sys.exit(1)
print("window_drc: PASS no new marker in %d windows around %d changed (%d base, %d changed markers), %.0f s" % (
    len(set().union(*(clip["windows"] for clip in clips))), len(changed), total_base, total_changed, seconds))
