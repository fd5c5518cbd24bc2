#!/usr/bin/env python3
# Mask layer comparison of two releases

import argparse
import re
import sys
import time

import klayout.db as db
import klayout.tl as tl

# Layers that a metal-only change may touch: mcon and every datatype of met1 to met5 and
# of the vias between them. Every other layer of the kit must stay as it was.
METAL_LAYERS = {68, 69, 70, 71, 72}
MCON_LAYER = 67
MCON_DATATYPES = {41, 44, 48, 60}

TEXT_PROPERTY = 1


def progress(message):
    print(f"Mask layers: {message}", flush=True)


def fail(message, report=None):
    line = f"MASK LAYERS FAIL: {message}"
    if report:
        with open(report, "a") as out:
            out.write(line + "\n")
    print(line, flush=True)
    sys.exit(1)


def is_metal(layer, datatype):
    if layer in METAL_LAYERS:
        return True
    return layer == MCON_LAYER and datatype in MCON_DATATYPES


def layer_names(path):
    names = {}
    if not path:
        return names
    with open(path) as properties:
        text = properties.read()
    for match in re.finditer(r"<name>\s*([^<\s]+) - (\d+)/(\d+)\s*</name>", text):
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# Count flat shapes from each cell's own shapes times its placements under the top
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()

    counts = {}
    texts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = 0
        labels = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            shapes += count * cell_shapes.size()
            labels += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        key = (info.layer, info.datatype)
        counts[key] = counts.get(key, 0) + shapes
        texts[key] = texts.get(key, 0) + labels
    return counts, texts


# A layer that one side lacks is added to it empty, since the processor takes no empty input.
def layer_input(layout, top, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        index = layout.layer(key[0], key[1])
    return top.begin_shapes_rec(index), db.Texts(top.begin_shapes_rec(index))


# Compare one layer tile by tile
# The XOR of the polygons gives the changed area. Texts become 2x2 dbu boxes that carry
# their string as a property, and a box with no twin of the same string on the other side
# adds its area, so a quarter of that area counts the texts that differ (texts closer than
# 2 dbu to each other count as fewer).
def compare_layer(before, before_top, after, after_top, key, threads, tile, frame):
    before_shapes, before_texts = layer_input(before, before_top, key)
    after_shapes, after_texts = layer_input(after, after_top, key)

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = before.dbu
    processor.tile_size(tile, tile)
    processor.frame = frame
    processor.input("a", before_shapes)
    processor.input("b", after_shapes)
    processor.input("ta", before_texts)
    processor.input("tb", after_texts)
    processor.var("same", db.PropertyConstraint.SamePropertiesConstraint)

    xor_area = tl.Value(0.0)
    text_area = tl.Value(0.0)
    changes = db.Region()
    processor.output("xor_area", xor_area)
    processor.output("text_area", text_area)
    processor.output("changes", changes)
    processor.queue(f"""
      var shapes = (a ^ b) & _tile;
      var pa = ta.polygons(1, {TEXT_PROPERTY});
      var pb = tb.polygons(1, {TEXT_PROPERTY});
      var labels = (pa.not(pb, same) + pb.not(pa, same)) & _tile;
      _output(xor_area, shapes.area);
      _output(text_area, labels.area);
      _output(changes, shapes + labels)
    """)
    processor.execute(f"Layer {key[0]}/{key[1]}")

    area = int(round(xor_area.value))
    texts = (int(round(text_area.value)) + 3) // 4
    extent = changes.bbox().to_dtype(before.dbu)
    return area, texts, extent


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, flattened")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-properties", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0)
    arguments = parser.parse_args()

    with open(arguments.report, "w") as out:
        out.write("Mask layer comparison\n\n")

    # Read both layouts
    start = time.time()
    try:
        names = layer_names(arguments.layer_properties)
        before, before_top = read_layout(arguments.before)
        after, after_top = read_layout(arguments.after)
    except Exception as error:
        fail(f"cannot read the inputs: {error}", arguments.report)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ ({before.dbu} and {after.dbu} um)", arguments.report)
    read_time = time.time() - start
    progress(f"read {arguments.before} (top {before_top.name}) and {arguments.after} "
             f"(top {after_top.name}) in {read_time:.1f} s")

    # Count shapes on each side
    before_counts, before_texts = flat_counts(before, before_top)
    after_counts, after_texts = flat_counts(after, after_top)
    keys = sorted(set(before_counts) | set(after_counts))
    total_before = sum(before_counts.values())
    total_after = sum(after_counts.values())
    progress(f"{len(keys)} layers, {total_before} shapes before and {total_after} after, flattened")
    if total_before == 0 or total_after == 0:
        fail(f"no shapes ({total_before} before, {total_after} after)", arguments.report)

    # Compare every layer that either side holds
    # Tile the same frame on every layer, wide enough for the text boxes at its edge
    frame = before_top.dbbox() + after_top.dbbox()
    frame = frame.enlarged(1.0, 1.0)
    dbu_area = before.dbu * before.dbu
    rows = []
    compare_start = time.time()
    for key in keys:
        layer_start = time.time()
        try:
            area, texts, extent = compare_layer(before, before_top, after, after_top, key,
                                                arguments.threads, arguments.tile, frame)
        except Exception as error:
            fail(f"comparison of {key[0]}/{key[1]} stopped: {error}", arguments.report)
        kind = "metal" if is_metal(*key) else "base"
        row = {
            "key": key,
            "name": names.get(key, "-"),
            "kind": kind,
            "before": before_counts.get(key, 0),
            "after": after_counts.get(key, 0),
            "texts_before": before_texts.get(key, 0),
            "texts_after": after_texts.get(key, 0),
            "area": area * dbu_area,
            "texts": texts,
            "changed": area > 0 or texts > 0,
            "extent": extent,
            "seconds": time.time() - layer_start,
        }
        rows.append(row)
        state = "changed" if row["changed"] else "same"
        progress(f"{key[0]}/{key[1]} {row['name']} ({kind}): {state}, XOR {row['area']:.4f} um2, "
                 f"{texts} texts differ, {row['seconds']:.1f} s")
    compare_time = time.time() - compare_start

    # Write the table
    header = ("layer", "name", "class", "shapes before", "shapes after", "texts before", "texts after",
              "XOR area um2", "texts differ", "seconds")
    table = [header]
    for row in rows:
        table.append((f"{row['key'][0]}/{row['key'][1]}", row["name"], row["kind"], str(row["before"]),
                      str(row["after"]), str(row["texts_before"]), str(row["texts_after"]),
                      f"{row['area']:.4f}", str(row["texts"]), f"{row['seconds']:.1f}"))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    changed = [row for row in rows if row["changed"]]
    changed_base = [row for row in changed if row["kind"] == "base"]
    recounted = [row for row in rows if not row["changed"] and row["before"] != row["after"]]

    lines = [
        f"Before: {arguments.before} (top {before_top.name})",
        f"After: {arguments.after} (top {after_top.name})",
        f"Tiles of {arguments.tile:g} um on {arguments.threads} threads, "
        f"read {read_time:.1f} s, compared in {compare_time:.1f} s",
        "Metal layers: " + ", ".join(f"{MCON_LAYER}/{datatype}" for datatype in sorted(MCON_DATATYPES))
        + f" (mcon) and every datatype of layers {min(METAL_LAYERS)} to {max(METAL_LAYERS)} "
        "(met1 to met5, via to via4). Every other layer is base.",
        "",
    ]
    for line in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append("")
    if changed:
        lines.append("Changed layers:")
        for row in changed:
            extent = row["extent"]
            lines.append(f"  {row['key'][0]}/{row['key'][1]} {row['name']} ({row['kind']}): "
                         f"{row['area']:.4f} um2, {row['texts']} texts, within ({extent.left:.3f}, "
                         f"{extent.bottom:.3f}) to ({extent.right:.3f}, {extent.top:.3f}) um")
    else:
        lines.append("Changed layers: none")
    for row in recounted:
        lines.append(f"Note: {row['key'][0]}/{row['key'][1]} {row['name']} has the same geometry "
                     f"with {row['before']} shapes before and {row['after']} after")
    if changed_base:
        verdict = "MASK LAYERS FAIL: base layers changed: " + ", ".join(
            f"{row['key'][0]}/{row['key'][1]} {row['name']}" for row in changed_base)
    else:
        verdict = f"MASK LAYERS PASS: no base layer changed, metal layers changed: {len(changed)}"
    lines.append(verdict)

    with open(arguments.report, "a") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("") + 1:]), flush=True)
    return 1 if changed_base else 0


if __name__ == "__main__":
    sys.exit(main())
