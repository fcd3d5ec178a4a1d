#!/usr/bin/env python3
"""Mask layers changed by a metal-only ECO."""

import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


# Filled before the processes fork, so that the layouts are read once and shared
LAYOUTS = {}
STORES = {}


class MaskError(Exception):
    pass


def progress(text):
    print(f"mask_layers: {text}", flush=True)


def layer_names(path):
    """Return {(layer, datatype): name} from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if name and found:
            names.setdefault((int(found.group(1)), int(found.group(2))), name.strip())
    if not names:
        raise MaskError(f"no layers named in {path}")
    return names


def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        raise MaskError(f"{path} has no cell {top} (top cells: {', '.join(c.name for c in layout.top_cells())})")
    return layout, layout.cell(top)


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shapes(cell, index, store, flags):
    if index is None:
        return db.Region()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return db.Region(iterator, store)


def compare_layer(key):
    """Return the layer, the seconds taken and None if it is the same, else its XOR area in DBU2,
    polygons, differing labels and extent."""
    started = time.time()
    if not STORES:
        STORES["polygons"] = db.DeepShapeStore()
        STORES["labels"] = db.DeepShapeStore()
        STORES["labels"].text_enlargement = 1
        STORES["labels"].text_property_name = "text"
    (_, base_top, base_layers), (_, new_top, new_layers) = LAYOUTS["base"], LAYOUTS["new"]
    polygon_flags = db.Shapes.SAll & ~db.Shapes.STexts
    xor = (shapes(base_top, base_layers.get(key), STORES["polygons"], polygon_flags)
           ^ shapes(new_top, new_layers.get(key), STORES["polygons"], polygon_flags))
    old_labels = shapes(base_top, base_layers.get(key), STORES["labels"], db.Shapes.STexts)
    new_labels = shapes(new_top, new_layers.get(key), STORES["labels"], db.Shapes.STexts)
    same_text = db.PropertyConstraint.SamePropertiesConstraint
    moved_labels = old_labels.not_(new_labels, same_text) + new_labels.not_(old_labels, same_text)
    if xor.is_empty() and moved_labels.is_empty():
        return key, time.time() - started, None
    box = xor.bbox() + moved_labels.bbox()
    found = (xor.area(), xor.count(), moved_labels.count(), (box.left, box.bottom, box.right, box.top))
    return key, time.time() - started, found


def kind(key, name, frozen):
    """Return 'frozen', 'base' or 'metal' for a layer."""
    layer = name.split(".")[0] if name else None
    if frozen & {layer, name, f"{key[0]}/{key[1]}"}:
        return "frozen"
    return "metal" if layer in METAL_LAYERS else "base"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the ECO")
    parser.add_argument("--new", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True, help="cell to compare, with all below it")
    parser.add_argument("--frozen", nargs="*", default=[],
                        help="layers that must not change: a name (TopMetal1), name.purpose or number/datatype")
    parser.add_argument("--out", required=True, help="list of the layers that differ")
    parser.add_argument("--layer-props", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once, one process each")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.layer_props)
        known = {name.split(".")[0] for name in names.values()}
        for entry in args.frozen:
            if entry.split(".")[0] not in known and not re.match(r"^\d+/\d+$", entry):
                raise MaskError(f"frozen layer {entry} is not in {args.layer_props}")
        progress(f"reading {args.base} and {args.new}")
        base, base_top = read_layout(args.base, args.top)
        new, new_top = read_layout(args.new, args.top)
        if abs(base.dbu - new.dbu) > 1e-12:
            raise MaskError(f"database units differ: {base.dbu} and {new.dbu} um")
    except MaskError as error:
        progress(f"FAIL, {error}")
        return 1
    progress(f"read both in {time.time() - start:.1f} s")

    # Compare hierarchically, with the new layout's cells mapped onto the base's by geometry
    # The deep mode gains little from threads on a top cell that holds most of the
    # instances, so the layers are shared among forked processes instead.
    progress(f"comparison: hierarchical (deep mode), layers shared among {args.threads} processes, "
             "cells paired by placement, labels compared as 2 DBU boxes carrying their text")
    base_layers, new_layers = layer_map(base), layer_map(new)
    LAYOUTS.update(base=(base, base_top, base_layers), new=(new, new_top, new_layers))
    keys = sorted(set(base_layers) | set(new_layers),
                  key=lambda key: -sum(cell.shapes(base_layers[key]).size() for cell in base.each_cell())
                  if key in base_layers else 0)
    frozen = set(args.frozen)
    rows = []
    failures = {"base": [], "frozen": []}
    try:
        with multiprocessing.get_context("fork").Pool(args.threads) as pool:
            for key, seconds, found in pool.imap_unordered(compare_layer, keys):
                name = names.get(key, "")
                label = f"{name or 'unnamed'} {key[0]}/{key[1]}"
                if found is None:
                    progress(f"{label}: same ({seconds:.1f} s)")
                    continue
                group = kind(key, name, frozen)
                area, polygons, labels, box = found
                where = (f"({box[0] * base.dbu:.3f}, {box[1] * base.dbu:.3f}) to "
                         f"({box[2] * base.dbu:.3f}, {box[3] * base.dbu:.3f})")
                rows.append((key, label, group, area * base.dbu * base.dbu, polygons, labels, where))
                if group in failures:
                    failures[group].append(label)
                progress(f"{label}: DIFFERS, {group} layer, XOR {rows[-1][3]:.4f} um2 in {polygons} polygons, "
                         f"{labels} labels, within {where} ({seconds:.1f} s)")
    except (RuntimeError, OSError) as error:
        progress(f"FAIL, comparison stopped: {error}")
        return 1
    rows = [row[1:] for row in sorted(rows)]
    for group in failures.values():
        group.sort(key=lambda label: tuple(int(part) for part in label.split()[-1].split("/")))

    elapsed = time.time() - start
    verdict = []
    if failures["base"]:
        verdict.append(f"layers below Metal1 differ: {', '.join(failures['base'])}")
    if failures["frozen"]:
        verdict.append(f"frozen layers differ: {', '.join(failures['frozen'])}")
    result = "PASS" if not verdict else "FAIL, " + "; ".join(verdict)
    lines = [f"base {args.base}", f"new {args.new}", f"top cell {args.top}",
             f"comparison hierarchical (deep mode), {len(keys)} layers shared among {args.threads} processes "
             f"in {elapsed:.0f} s",
             f"frozen {' '.join(args.frozen) if args.frozen else '(none)'}", "",
             f"{'layer':<24} {'kind':<7} {'XOR um2':>14} {'polygons':>9} {'labels':>7}  extent um"]
    lines.extend(f"{row[0]:<24} {row[1]:<7} {row[2]:>14.4f} {row[3]:>9} {row[4]:>7}  {row[5]}" for row in rows)
    if not rows:
        lines.append("(no layer differs)")
    lines.extend(["", f"mask_layers: {result}"])
    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        progress(f"FAIL, cannot write {args.out}: {error}")
        return 1
    progress(f"{len(rows)} layers differ, list in {args.out}, {elapsed:.0f} s in all")
    progress(result)
    return 0 if not verdict else 1


if __name__ == "__main__":
    sys.exit(main())
