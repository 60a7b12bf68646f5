#!/usr/bin/env python3
"""XOR of two GDS files through M1, with the cell placements."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# Layers from V1 and M2 up carry the routing that a metal-only change may
# redo. Every other layer of either file is compared.
ROUTING_LAYERS = re.compile(r"^(M[2-9]|V[1-9])$")
MAP_ENTRY = re.compile(r"'([A-Za-z0-9_]+)(?:\.[A-Za-z0-9_]+)?\s*:\s*(\d+)/(\d+)'")


class CannotRun(Exception):
    pass


class Report(list):
    """Lines of the report, shown as they come, since the top takes minutes."""

    def append(self, line):
        super().append(line)
        print(line, flush=True)

    def __iadd__(self, lines):
        for line in lines:
            self.append(line)
        return self


def routing_layer_numbers(layer_map_file):
    if not os.path.isfile(layer_map_file):
        raise CannotRun(f"no layer map {layer_map_file}")
    with open(layer_map_file) as stream:
        entries = MAP_ENTRY.findall(stream.read())
    names = {}
    for name, layer, _datatype in entries:
        names.setdefault(name, set()).add(int(layer))
    needed = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(0, 10)]
    missing = [name for name in needed if name not in names]
    if missing:
        raise CannotRun(f"{layer_map_file} does not map {', '.join(missing)}")
    numbers = set()
    for name, layers in names.items():
        if ROUTING_LAYERS.match(name):
            numbers |= layers
    kept = names["M1"] | names["V0"]
    if numbers & kept:
        raise CannotRun(f"{layer_map_file} puts M1 or V0 on a routing layer number")
    return numbers


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS file {path}")
    with open(path, "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            raise CannotRun(f"{path} does not start with a GDS header")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise CannotRun(f"{path} has top cells {tops}, expected {top_name} alone")
    return layout


def layers_in_use(layout):
    found = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def flat_texts(layout, index):
    texts = collections.Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def placements(layout, via_prefix):
    """Every instance of a cell other than a via, under each parent cell."""
    found = collections.Counter()
    top = layout.top_cell()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        parent = layout.cell(cell_index)
        for inst in parent.each_inst():
            child = inst.cell.name
            if child.startswith(via_prefix):
                continue
            array = inst.cell_inst
            steps = [(0, 0)]
            if array.is_regular_array():
                steps = [(i, j) for i in range(array.na) for j in range(array.nb)]
            for i, j in steps:
                trans = array.cplx_trans
                shift = array.a * i + array.b * j
                trans = db.ICplxTrans(shift) * trans
                found[(parent.name, child, placement_text(trans, layout.dbu))] += 1
    return found


def placement_text(trans, dbu):
    orientation = ("mirrored, " if trans.is_mirror() else "") + f"turned {trans.angle:g}"
    scale = "" if trans.mag == 1 else f", magnified {trans.mag:g}"
    return f"({trans.disp.x * dbu:.5f}, {trans.disp.y * dbu:.5f}) {orientation}{scale}"


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


def compare(args):
    above_m1 = routing_layer_numbers(args.layer_map)
    first = read_layout(args.first, args.top)
    second = read_layout(args.second, args.top)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {first.dbu} against {second.dbu}")
    dbu = first.dbu

    first_layers = layers_in_use(first)
    second_layers = layers_in_use(second)
    every_layer = sorted(set(first_layers) | set(second_layers))
    compared = [layer for layer in every_layer if layer[0] not in above_m1]
    left_out = [layer for layer in every_layer if layer[0] in above_m1]
    if not compared:
        raise CannotRun("no layer at or below M1 in either file")

    lines = Report()
    lines += [
        f"gds xor of {args.top}",
        f"  first   {args.first}",
        f"  second  {args.second}",
        "  compared   " + " ".join(f"{l}/{d}" for l, d in compared),
        "  left out   " + " ".join(f"{l}/{d}" for l, d in left_out) + " (V1, M2 and up)",
    ]
    differences = 0

    # Geometry through M1
    store = db.DeepShapeStore()
    store.threads = args.threads
    diff_layout = db.Layout()
    diff_layout.dbu = dbu
    diff_top = diff_layout.create_cell(f"{args.top}_xor")
    for layer in compared:
        start = time.time()
        regions = []
        for layout, found in ((first, first_layers), (second, second_layers)):
            if layer in found:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(found[layer]), store))
            else:
                regions.append(db.Region())
        xor = regions[0] ^ regions[1]
        only_first = 0 if layer in first_layers else 1
        only_second = 0 if layer in second_layers else 1
        texts = collections.Counter()
        if layer in first_layers:
            texts.update(flat_texts(first, first_layers[layer]))
        if layer in second_layers:
            texts.subtract(flat_texts(second, second_layers[layer]))
        text_changes = sum(abs(count) for count in texts.values())
        if xor.is_empty() and not text_changes:
            lines.append(f"  {layer[0]:>3}/{layer[1]:<4} same ({time.time() - start:.1f} s)")
            continue
        flat = xor.dup()
        flat.flatten()
        polygons = flat.count()
        differences += polygons + text_changes
        note = ""
        if only_first or only_second:
            note = " (layer missing from the " + ("second" if only_first == 0 else "first") + " file)"
        lines.append(f"  {layer[0]:>3}/{layer[1]:<4} DIFFERS: {polygons} polygons, {flat.area() * dbu * dbu:.4f} um2,"
                     f" {text_changes} labels{note}")
        for polygon in list(flat.each())[:args.show]:
            lines.append(f"      at {microns(polygon.bbox(), dbu)}")
        for (string, x, y), count in list((key, count) for key, count in texts.items() if count)[:args.show]:
            side = "first" if count > 0 else "second"
            lines.append(f"      label {string} at ({x * dbu:.3f}, {y * dbu:.3f}) only in the {side}")
        # Inserted polygon by polygon: a deep region would bring its whole hierarchy along.
        diff_shapes = diff_top.shapes(diff_layout.layer(layer[0], layer[1]))
        for polygon in flat.each():
            diff_shapes.insert(polygon)

    # Cell placements
    first_places = placements(first, args.via_prefix)
    second_places = placements(second, args.via_prefix)
    only_first = first_places - second_places
    only_second = second_places - first_places
    lines.append(f"  placements  {sum(first_places.values())} and {sum(second_places.values())}"
                 f" (instances of every cell but the router's vias, by parent, cell, position and orientation)")
    if only_first or only_second:
        differences += sum(only_first.values()) + sum(only_second.values())
        lines.append(f"  placements DIFFER: {sum(only_first.values())} only in the first,"
                     f" {sum(only_second.values())} only in the second")
        for side, entries in (("first", only_first), ("second", only_second)):
            for (parent, child, trans), count in sorted(entries.items())[:args.show]:
                lines.append(f"      only in the {side}: {parent}/{child} at {trans}" + (f" ({count} times)" if count > 1 else ""))
    else:
        lines.append("  placements same")

    if args.diff and differences:
        diff_layout.write(args.diff)
        lines.append(f"  differences written to {args.diff}")
    verdict = "PASS" if differences == 0 else f"FAIL ({differences} differences)"
    lines.append(f"gds xor of {args.top}: {verdict}")
    return differences, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--diff", help="GDS file for the differences")
    parser.add_argument("--via-prefix", default="VIA_", help="name prefix of the router's via cells")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=10, help="differences listed for each layer")
    args = parser.parse_args()

    try:
        differences, lines = compare(args)
    except CannotRun as error:
        lines = [f"gds xor of {args.top}: FAIL, cannot run: {error}"]
        differences = None
    text = "\n".join(lines) + "\n"
    if differences is None:
        sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(text)
    if differences is None:
        return 2
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
