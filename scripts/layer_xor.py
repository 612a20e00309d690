import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree

import klayout.db as kdb

DIFFERENCE = 1
ERROR = 2

Row = collections.namedtuple("Row", "key name area labels box filled")

# Layers are told apart by the stem of their name in the kit's layer map, the part
# before the purpose (li1 of li1.pin). Above li1 are mcon, the metals and vias
# (met1 to met5, via, via2 to via4) and the layers over the top metal (capm, capm2,
# rdl, pad, ubm, bump). Every other layer is through li1: the wells, diffusions,
# implants, poly, licon1, li1 with all its purposes, the markers and any layer
# that the map does not name.
ABOVE_LI1 = re.compile(r"(mcon|met[1-9]|via[1-9]?|capm2?|rdl|pad|ubm|bump)")


def default_layer_map():
    if "PDK_ROOT" not in os.environ:
        raise RuntimeError("PDK_ROOT is not set, so the kit's layer map can't be found: give --layer-map")
    return os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")


# LAYER MAP
def read_layer_map(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"layer map {path} not found")
    names = {}
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    stems = {stem(name) for name in names.values()}
    if not {"li1", "mcon", "met1"} <= stems:
        raise RuntimeError(f"{path} names no li1, mcon or met1 layer, so it is not the kit's layer map")
    return names


def stem(name):
    return re.split(r"[.\s]", name)[0]


def above_li1(name):
    return name is not None and ABOVE_LI1.fullmatch(stem(name)) is not None


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise RuntimeError(f"layout {path} not found")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path} has no cell {top_name}")
    return layout, top


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def shapes(layout, top, key, flags):
    index = layout.find_layer(*key)
    if index is None:
        return None
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


def polygons(layout, top, key, store):
    iterator = shapes(layout, top, key, kdb.Shapes.SAll & ~kdb.Shapes.STexts)
    return kdb.Region() if iterator is None else kdb.Region(iterator, store)


# Each label becomes a small box that carries its text, so a label that moves or
# changes its text shows up as two marks.
def labels(layout, top, key, store):
    iterator = shapes(layout, top, key, kdb.Shapes.STexts)
    if iterator is None or iterator.at_end():
        return None
    return kdb.Texts(iterator, store).polygons(1, "text")


def has_labels(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(kdb.Shapes.STexts):
            return True
    return False


# COMPARISON
def compare(arguments):
    started = time.time()
    names = read_layer_map(arguments.layer_map)
    base, base_top = read_layout(arguments.base, arguments.top)
    revision, revision_top = read_layout(arguments.revision, arguments.top)
    if abs(base.dbu - revision.dbu) > 1e-9:
        raise RuntimeError(f"database units differ: {base.dbu} and {revision.dbu} um")
    square = base.dbu * base.dbu

    store = kdb.DeepShapeStore()
    store.threads = arguments.threads

    rows = []
    for key in sorted(layer_keys(base) | layer_keys(revision)):
        name = names.get(key)
        base_polygons = polygons(base, base_top, key, store)
        difference = base_polygons ^ polygons(revision, revision_top, key, store)
        area = difference.area() * square
        box = difference.bbox().to_dtype(base.dbu) if area > 0 else None

        marks = None
        if has_labels(base, key) or has_labels(revision, key):
            base_labels = labels(base, base_top, key, store) or kdb.Region()
            revision_labels = labels(revision, revision_top, key, store) or kdb.Region()
            same = kdb.Region.SamePropertiesConstraint
            marks = (base_labels.not_(revision_labels, same) + revision_labels.not_(base_labels, same)).count()

        rows.append(Row(key, name, area, marks, box, not base_polygons.is_empty()))

    through = [row for row in rows if not above_li1(row.name)]
    above = [row for row in rows if above_li1(row.name)]
    if not any(row.filled for row in through):
        raise RuntimeError(f"{arguments.base} has no shapes through li1 under {arguments.top}")

    def differs(row):
        return row.area > 0 or (row.labels or 0) > 0

    def title(row):
        return row.name or f"{row.key[0]}/{row.key[1]}"

    def line(row):
        labels_text = "-" if row.labels is None else str(row.labels)
        where = "" if row.box is None else f"  within {row.box}"
        name = row.name or "(not in the layer map)"
        return f"{row.key[0]:>3}/{row.key[1]:<3}  {name:<24} {row.area:14.6f} {labels_text:>8}{where}"

    lines = [
        f"base        {arguments.base}",
        f"revision B  {arguments.revision}",
        f"top cell    {arguments.top}",
        f"layer map   {arguments.layer_map} ({len(names)} layers)",
        "",
        "THROUGH LI1",
        f"{'layer':<8} {'name':<24} {'xor um2':>14} {'labels':>8}",
    ]
    lines += [line(row) for row in through]
    lines += ["", "ABOVE LI1, LAYERS THAT DIFFER"]
    lines += [line(row) for row in above if differs(row)] or ["none"]

    failed = [row for row in through if differs(row)]
    changed = [row for row in above if differs(row)]
    lines.append("")
    lines.append(f"{len(through)} layers through li1 and {len(above)} above compared in {time.time() - started:.0f} s")
    if changed:
        lines.append("changed above li1: " + ", ".join(title(row) for row in changed))
    if failed:
        lines.append("FAIL through li1: " + ", ".join(title(row) for row in failed))
    else:
        lines.append("PASS every layer through li1 is equal")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return DIFFERENCE if failed else 0


# TEST LAYOUTS
def library_instance(top):
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sky130_fd_sc_hd__") and not re.search(r"__(fill|decap|tap|diode)", name):
            return instance
    raise RuntimeError(f"{top.name} places no standard cell")


# The box goes where the layer is empty, so that its whole area shows in the XOR.
def add_box(layout, cell, key, window, width, height):
    index = layout.layer(*key)
    occupied = kdb.Region(cell.begin_shapes_rec_overlapping(index, window))
    for y in range(window.bottom, window.top - height, height // 2):
        for x in range(window.left, window.right - width, width // 2):
            box = kdb.Box(x, y, x + width, y + height)
            if occupied.interacting(kdb.Region(box)).is_empty():
                cell.shapes(index).insert(box)
                print(f"added {box.to_dtype(layout.dbu)} on {key[0]}/{key[1]} in {cell.name}")
                return
    raise RuntimeError(f"no room for a box on {key[0]}/{key[1]} in {cell.name}")


def write_variant(arguments):
    layout, top = read_layout(arguments.base, arguments.top)
    micron = round(1 / layout.dbu)
    middle = kdb.Box(top.bbox().center(), top.bbox().center()).enlarged(20 * micron)
    if arguments.kind == "moved_cell":
        instance = library_instance(top)
        before = instance.dcplx_trans
        instance.transform(kdb.Trans(round(0.46 * micron), 0))
        print(f"moved {instance.cell.name} from {before} to {instance.dcplx_trans}")
    elif arguments.kind == "li1_shape":
        add_box(layout, top, (67, 20), middle, micron // 2, micron // 2)
    elif arguments.kind == "li1_in_cell":
        cell = library_instance(top).cell
        add_box(layout, cell, (67, 20), cell.bbox().enlarged(-200), 170, 170)
    elif arguments.kind == "met2_shape":
        add_box(layout, top, (69, 20), middle, micron, 4 * micron)
    layout.write(arguments.output)
    print(f"wrote {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="layer_xor.py")
    commands = parser.add_subparsers(dest="command", required=True)

    xor = commands.add_parser("xor", help="compare revision B with the base layer by layer")
    xor.add_argument("base")
    xor.add_argument("revision")
    xor.add_argument("top")
    xor.add_argument("--layer-map", help="the kit's KLayout layer properties (.lyp)")
    xor.add_argument("--report")
    xor.add_argument("--threads", type=int, default=4)

    variant = commands.add_parser("variant", help="write a test copy of the base")
    variant.add_argument("kind", choices=["copy", "moved_cell", "li1_shape", "li1_in_cell", "met2_shape"])
    variant.add_argument("base")
    variant.add_argument("output")
    variant.add_argument("top")

    arguments = parser.parse_args()
    try:
        if arguments.command == "xor":
            arguments.layer_map = arguments.layer_map or default_layer_map()
            return compare(arguments)
        return write_variant(arguments)
    except Exception:
        traceback.print_exc()
        print(f"ERROR {arguments.command} stopped", file=sys.stderr)
        return ERROR


if __name__ == "__main__":
    sys.exit(main())
