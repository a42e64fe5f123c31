import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(
    usage="$PYTHON_EXE scripts/gds_layer_diff.py --before GDS --after GDS --top CELL --report FILE [options]",
    description="Lists the GDS layers whose flattened geometry under the top cell differs between two GDS files, "
                "by an XOR per layer/datatype, and the standard cell instances whose cell or placement "
                "differs. Exits 2 when a file, the top cell or a layer cannot be read or compared, and 1 when "
                "--expect-layers is given and the differing layers are not exactly that set.")
parser.add_argument("--before", required=True, metavar="GDS")
parser.add_argument("--after", required=True, metavar="GDS")
parser.add_argument("--top", required=True, metavar="CELL")
parser.add_argument("--report", required=True, metavar="FILE")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--mode", choices=("deep", "tiled"), default="deep",
                    help="XOR hierarchically in KLayout's deep mode, one worker process per layer, or flat in tiles "
                         "with threads, as a cross-check")
parser.add_argument("--tile-size", type=float, default=40.0, metavar="UM", help="tile edge of the tiled XOR")
parser.add_argument("--expect-layers", metavar="L1,L2,...",
                    help="layers expected to differ, as layer/datatype or kit names such as M2 or M2.pin")
parser.add_argument("--layer-properties", metavar="LYP",
                    default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                         "platforms/asap7/KLayout/asap7.lyp"),
                    help="layer properties file that names the kit's layers")
parser.add_argument("--listed-instances", type=int, default=10, metavar="N",
                    help="differing instances listed by name for each file")
arguments = parser.parse_args()

ROUTING_NAME = re.compile(r"^(M|V)[1-9]$")  # metal and via levels that a metal re-spin may change


def fail(message):
    print("FAIL  gds-diff: %s" % message, file=sys.stderr)
    sys.exit(2)


if arguments.threads < 1:
    fail("--threads must be at least 1")
if arguments.tile_size <= 0:
    fail("--tile-size must be positive")

# KIT LAYER NAMES
# Each entry of the kit's layer properties reads "19 / 0 M1 drawing" with a source of "19/0@1".
layer_names = {}
try:
    for entry in ElementTree.parse(arguments.layer_properties).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source and words:
            layer_names[(int(source.group(1)), int(source.group(2)))] = " ".join(words)
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read layer properties %s: %s" % (arguments.layer_properties, error))
if not layer_names:
    fail("no layer names in %s" % arguments.layer_properties)


def layer_label(key):
    return "%d/%d" % key


def layer_title(key):
    return layer_names.get(key, "-")


def is_routing(key):
    words = layer_names.get(key, "").split()
    return bool(words) and ROUTING_NAME.match(words[0]) is not None


def parse_layer(token):
    numbers = re.match(r"^(\d+)/(\d+)$", token)
    if numbers:
        return int(numbers.group(1)), int(numbers.group(2))
    words = token.lower().split(".")
    if len(words) == 1:
        words.append("drawing")
    matches = [key for key, name in layer_names.items() if name.lower().split() == words]
    if len(matches) != 1:
        fail("--expect-layers: %s is not a layer/datatype nor a single kit layer name" % token)
    return matches[0]


expected = None
if arguments.expect_layers is not None:
    expected = {parse_layer(token.strip()) for token in arguments.expect_layers.split(",") if token.strip()}

# READ BOTH FILES


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    cell = layout.cell(arguments.top)
    if cell is None:
        fail("%s has no cell %s" % (path, arguments.top))
    return layout, cell


started = time.time()
before, before_top = read(arguments.before)
after, after_top = read(arguments.after)
read_seconds = time.time() - started

if abs(before.dbu - after.dbu) > 1e-12:
    fail("database units differ: %g um against %g um" % (before.dbu, after.dbu))
dbu = before.dbu

keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
if not keys:
    fail("no layers in either file")

# XOR PER LAYER
# Results of both modes come in pieces, cut at tile or cell edges, so they are merged flat before polygons are
# counted. Texts are compared as 2 dbu squares that carry their string, so that only texts of the same string cancel.
store = db.DeepShapeStore()
store.threads = 1 if arguments.mode == "deep" else arguments.threads
SAME_STRING = db.PropertyConstraint.SamePropertiesConstraint


def tiled_xor(info):
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = dbu
    processor.tile_size(arguments.tile_size, arguments.tile_size)
    processor.input("before", before, before_top.cell_index(), before.layer(info))
    processor.input("after", after, after_top.cell_index(), after.layer(info))
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, before ^ after)")
    processor.execute("XOR %d/%d" % (info.layer, info.datatype))
    return result


def deep_xor(info):
    regions = [db.Region(cell.begin_shapes_rec(layout.layer(info)), store)
               for layout, cell in ((before, before_top), (after, after_top))]
    result = regions[0] ^ regions[1]
    result.flatten()
    return result


def text_layers(layout, cell):
    found = set()
    for index in [cell.cell_index()] + list(cell.called_cells()):
        for layer in layout.layer_indexes():
            if layer not in found and next(layout.cell(index).shapes(layer).each(db.Shapes.STexts), None):
                found.add(layer)
    return {(layout.get_info(layer).layer, layout.get_info(layer).datatype) for layer in found}


labelled = text_layers(before, before_top) | text_layers(after, after_top)


def xor_layer(key):
    info = db.LayerInfo(*key)
    shapes = tiled_xor(info) if arguments.mode == "tiled" else deep_xor(info)
    shapes.merge()
    if key not in labelled:
        return shapes.count(), shapes.area() * dbu * dbu, 0
    labels = [db.Texts(cell.begin_shapes_rec(layout.layer(info)), store).polygons(1, "text")
              for layout, cell in ((before, before_top), (after, after_top))]
    texts = labels[0].not_(labels[1], SAME_STRING) + labels[1].not_(labels[0], SAME_STRING)
    texts.flatten()
    return shapes.count(), shapes.area() * dbu * dbu, texts.count()


# STANDARD CELL PLACEMENT
# Standard cells are the leaf cells, less those drawn on routing layers only, which are the router's vias. Empty leaf
# cells stay in, since the kit's RAMs are placed as empty cells.


def placements(layout, cell):
    routing = {layout.layer(db.LayerInfo(*key)) for key in keys if is_routing(key)}
    leaves = []
    for candidate in layout.each_cell():
        if candidate.child_cells() > 0:
            continue
        drawn = [index for index in layout.layer_indexes() if not candidate.shapes(index).is_empty()]
        if drawn and all(index in routing for index in drawn):
            continue
        leaves.append(candidate.cell_index())
    names = {index: layout.cell(index).name for index in leaves}
    found = collections.Counter()
    if not leaves:
        return found
    iterator = db.RecursiveInstanceIterator(layout, cell)
    iterator.targets = leaves
    while not iterator.at_end():
        element = iterator.current_inst_element()
        placement = iterator.trans() * element.specific_cplx_trans()
        found[(names[element.inst().cell_index], placement.to_s())] += 1
        iterator.next()
    return found


def compare_layer(key):
    try:
        return (key,) + xor_layer(key), None
    except RuntimeError as error:
        return None, "cannot compare layer %s: %s" % (layer_label(key), error)


def compare_placements():
    before_cells = placements(before, before_top)
    after_cells = placements(after, after_top)
    return (sum(before_cells.values()), sum(after_cells.values()), before_cells - after_cells,
            after_cells - before_cells)


# COMPARE
# A deep XOR runs on one core, so in deep mode the layers and the instance lists are shared out among worker
# processes, forked once both files are read so that they share the layouts.
started = time.time()
try:
    if arguments.mode == "deep":
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(arguments.threads, mp_context=context) as pool:
            cells = pool.submit(compare_placements)
            results = list(pool.map(compare_layer, keys))
            before_count, after_count, only_before, only_after = cells.result()
    else:
        results = [compare_layer(key) for key in keys]
        before_count, after_count, only_before, only_after = compare_placements()
except Exception as error:
    fail("comparison did not run: %s: %s" % (type(error).__name__, error))
compare_seconds = time.time() - started

for row, error in results:
    if error:
        fail(error)
rows = [row for row, error in results]
differing = [row[0] for row in rows if row[1] > 0 or row[3] > 0]

# REPORT
lines = [
    "before   %s" % os.path.abspath(arguments.before),
    "after    %s" % os.path.abspath(arguments.after),
    "top      %s" % arguments.top,
    "xor      %s, %d threads" % (arguments.mode, arguments.threads),
    "",
    "%-8s %-20s %10s %14s %8s" % ("layer", "name", "xor_polys", "xor_area_um2", "text_xor"),
]
for key, count, area, text_count in rows:
    lines.append("%-8s %-20s %10d %14.6f %8d" % (layer_label(key), layer_title(key), count, area, text_count))

lines += [
    "",
    "standard cell instances  before %d  after %d" % (before_count, after_count),
    "instances whose cell or placement differs  before %d  after %d"
    % (sum(only_before.values()), sum(only_after.values())),
]
for side, instances in (("before", only_before), ("after", only_after)):
    for (name, placement), count in sorted(instances.items())[:arguments.listed_instances]:
        lines.append("  %-6s %-28s %s%s" % (side, name, db.ICplxTrans.from_s(placement).to_s(True, dbu),
                                            "  x%d" % count if count > 1 else ""))

lines += [
    "",
    "time  read %.1f s  compare %.1f s" % (read_seconds, compare_seconds),
]
if differing:
    lines.append("differing layers (%d): %s" % (len(differing), ", ".join(
        "%s %s" % (layer_label(key), layer_title(key)) for key in differing)))
else:
    lines.append("differing layers: none")

status = 0
if expected is not None:
    unexpected = sorted(set(differing) - expected)
    missing = sorted(expected - set(differing))
    if unexpected or missing:
        status = 1
        lines.append("FAIL  differing layers are not the expected set:%s%s" % (
            " unexpected %s" % " ".join(layer_label(key) for key in unexpected) if unexpected else "",
            " missing %s" % " ".join(layer_label(key) for key in missing) if missing else ""))
    else:
        lines.append("PASS  differing layers are the expected set")

report = "\n".join(lines) + "\n"
try:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write(report)
except OSError as error:
    fail("cannot write %s: %s" % (arguments.report, error))
print(report, end="")
sys.exit(status)
