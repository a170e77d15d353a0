#!/usr/bin/env python3
"""Layer-by-layer compare of two GDS files of one block.

The top cell's own shapes are compared layer by layer (their XOR area), and
its cell instances by master and placement; every other cell is compared by
its shapes on each layer. Prints one line per layer that differs, names the
layers that do not, and ends with a verdict line. Exit 1 if a file or the
top cell cannot be read.
"""
import sys

import klayout.db as db


def layer_names(layout):
    return {index: f"{info.layer}/{info.datatype}" for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py BEFORE.gds AFTER.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds compare: {path} has {len(tops)} top cells")
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()
    names_before, names_after = layer_names(before), layer_names(after)
    keys = sorted(set(names_before.values()) | set(names_after.values()),
                  key=lambda key: tuple(int(part) for part in key.split("/")))
    index_before = {name: index for index, name in names_before.items()}
    index_after = {name: index for index, name in names_after.items()}
    dbu = before.dbu

    changed = []
    for key in keys:
        one = db.Region(top_before.shapes(index_before[key])) if key in index_before else db.Region()
        two = db.Region(top_after.shapes(index_after[key])) if key in index_after else db.Region()
        xor = one ^ two
        if not xor.is_empty():
            area = xor.area() * dbu * dbu
            changed.append(key)
            print(f"layer {key}: top cell shapes differ, XOR area {area:.4f} um2 "
                  f"({one.count()} shapes before, {two.count()} after)")

    def instances(cell, layout):
        return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())

    inst_before, inst_after = instances(top_before, before), instances(top_after, after)
    if inst_before != inst_after:
        removed = set(inst_before) - set(inst_after)
        added = set(inst_after) - set(inst_before)
        print(f"instances: {len(removed)} gone, {len(added)} new (of {len(inst_before)})")
        by_master = {}
        for name, _ in removed:
            by_master.setdefault(name, [0, 0])[0] += 1
        for name, _ in added:
            by_master.setdefault(name, [0, 0])[1] += 1
        for name, (gone, new) in sorted(by_master.items()):
            print(f"  {name}: {gone} gone, {new} new")
    else:
        print(f"instances: the same {len(inst_before)} cell placements")

    cells_changed = 0
    for cell in before.each_cell():
        if cell.cell_index() == top_before.cell_index():
            continue
        other = after.cell_by_name(cell.name)
        if other is None:
            cells_changed += 1
            continue
        other = after.cell(other)
        for key in keys:
            if key not in index_before or key not in index_after:
                continue
            if not (db.Region(cell.shapes(index_before[key])) ^ db.Region(other.shapes(index_after[key]))).is_empty():
                cells_changed += 1
                break
    print(f"cells: {cells_changed} cell definitions differ")
    same = [key for key in keys if key not in changed]
    print(f"layers without change in the top cell: {', '.join(same)}")
    print(f"gds compare: {len(changed)} layers differ: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
