"""Checks that a merged GDS holds the layout behind every cell reference (KLayout's Python module)."""

import argparse
import os
import sys

import klayout.db as db


def read(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.child_instances(), cell.bbox().to_s()


def content(layout, cell):
    """Shapes and instances as sets, and how many of them repeat one already there."""
    shapes = set()
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            # A label's height is not part of the design, and the kit's and the platform's copies differ in it.
            described = f"text {shape.text_string} {shape.text_trans}" if shape.is_text() else shape.to_s()
            shapes.add((info.layer, info.datatype, described))
            total += 1
    instances = set()
    for instance in cell.each_inst():
        array = instance.cell_inst
        instances.add((instance.cell.name, str(array.trans), array.a.to_s(), array.b.to_s(), array.na, array.nb))
        total += 1
    return shapes, instances, total - len(shapes) - len(instances)


def same_geometry(layout, cell, source, original):
    """Whether both cells, flattened, cover the same area on every layer (labels aside)."""
    layers = {}
    for which, owner in ((0, layout), (1, source)):
        for index in owner.layer_indexes():
            info = owner.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[which] = index
    for merged_index, original_index in layers.values():
        merged = db.Region() if merged_index is None else db.Region(cell.begin_shapes_rec(merged_index))
        kept = db.Region() if original_index is None else db.Region(original.begin_shapes_rec(original_index))
        if not (merged ^ kept).is_empty():
            return False
    return True


def placements(layout, cell, top, cache):
    """How often a cell is placed in the flattened top."""
    if cell.cell_index() == top.cell_index():
        return 1
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    total = 0
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        total += instance.size() * placements(layout, layout.cell(parent.parent_cell_index()), top, cache)
    cache[cell.cell_index()] = total
    return total


def check(path, top_name, sources, expected):
    problems = []
    layout = read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        problems.append(f"top cells {tops}, expected only {top_name}")
    top = layout.cell(top_name)
    if top is None:
        return problems + [f"no cell {top_name}"], []

    # every cell under the top
    source_layouts = {name: read(source) for name, source in sources.items()}
    empty_in_source = set()
    for source in source_layouts.values():
        empty_in_source.update(cell.name for cell in source.each_cell() if cell.is_empty())
    reached = [layout.cell(index) for index in top.called_cells()]
    notes = [f"{len(reached)} cells under {top_name}"]
    kit_empty = []
    for cell in reached:
        if cell.is_ghost_cell():
            problems.append(f"{cell.name} is referenced but not defined")
        elif cell.is_empty() and cell.name in empty_in_source:
            kit_empty.append(cell.name)
        elif cell.is_empty():
            problems.append(f"{cell.name} is defined without content")
    if kit_empty:
        notes.append(f"{len(kit_empty)} cells are empty in their own source layout as well: {', '.join(sorted(kit_empty))}")

    # each macro's layout against its own GDS
    for name, source in source_layouts.items():
        source_top = source.cell(name)
        if source_top is None:
            problems.append(f"{sources[name]} has no cell {name}")
            continue
        # Cells of one name in two sources (both SRAMs have the kit's bit cells, decoders and drivers) are merged
        # into one, which then holds each shape once from either source, and the instances of both. The two SRAMs
        # place differently named via cells at the same spots. Such repeats are counted, and a cell that differs
        # beyond them must still cover the same area on every layer once flattened.
        differ = []
        repeating = 0
        repeats = 0
        regrouped = []
        for index in [source_top.cell_index()] + list(source_top.called_cells()):
            original = source.cell(index)
            merged = layout.cell(original.name)
            if merged is None:
                differ.append(f"{original.name} (missing)")
            elif signature(layout, merged) != signature(source, original):
                merged_shapes, merged_instances, extra = content(layout, merged)
                original_shapes, original_instances, _ = content(source, original)
                if merged_shapes != original_shapes or merged_instances != original_instances:
                    if same_geometry(layout, merged, source, original):
                        regrouped.append(original.name)
                    else:
                        differ.append(original.name)
                else:
                    repeating += 1
                    repeats += extra
        cells = len(source_top.called_cells()) + 1
        if differ:
            problems.append(f"{len(differ)} of {cells} cells of {name} differ from {sources[name]}: {', '.join(differ[:5])}")
        else:
            notes.append(f"{name}: {cells} cells equal to {sources[name]}"
                         + (f", {repeating} of them with {repeats} repeated shapes or instances" if repeating else "")
                         + (f", {len(regrouped)} with other instances but the same flattened layers" if regrouped else ""))

    # placements in the flattened top
    cache = {}
    for name, count in expected.items():
        cell = layout.cell(name)
        placed = 0 if cell is None else placements(layout, cell, top, cache)
        if placed != count:
            problems.append(f"{name} is placed {placed} times, expected {count}")
        else:
            notes.append(f"{name} placed {placed} times")
    return problems, notes


def cut(path, output, name, undefined):
    """A copy of the GDS without the layout of one cell; undefined leaves its references pointing at nothing."""
    layout = read(path)
    cell = layout.cell(name)
    if cell is None:
        raise RuntimeError(f"{path} has no cell {name}")
    layout.prune_subcells(cell.cell_index())
    cell.clear()
    if undefined:
        cell.ghost_cell = True
    layout.write(output)


def pairs(items, kind):
    parsed = {}
    for item in items:
        name, separator, value = item.partition("=")
        if not separator or not name or not value:
            raise RuntimeError(f"{kind} '{item}' is not NAME=VALUE")
        parsed[name] = int(value) if kind == "expect" else value
    return parsed


def report(path, top, sources, expected):
    problems, notes = check(path, top, sources, expected)
    for note in notes:
        print(f"views-gds: {note}")
    for problem in problems:
        print(f"views-gds: FAIL: {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", action="append", default=[], help="CELL=GDS, the layout that CELL must equal")
    parser.add_argument("--expect", action="append", default=[], help="CELL=COUNT, placements in the flattened top")
    parser.add_argument("--self-test", metavar="WORK", help="cut copies of the GDS into WORK, which must fail")
    arguments = parser.parse_args()
    sources = pairs(arguments.source, "source")
    expected = pairs(arguments.expect, "expect")

    if not arguments.self_test:
        problems = report(arguments.gds, arguments.top, sources, expected)
        print(f"views-gds: {'FAIL' if problems else 'PASS'} {arguments.gds}")
        return 1 if problems else 0

    # The first expected cell is emptied in one copy and the second, or the first again where only one is expected,
    # left undefined in another. Each copy must fail on the cell that was cut, and the uncut GDS must pass.
    names = list(expected)
    if not names:
        raise RuntimeError("the self-test needs an --expect cell")
    os.makedirs(arguments.self_test, exist_ok=True)
    missed = 0
    for name, undefined in [(names[0], False), (names[min(1, len(names) - 1)], True)]:
        output = os.path.join(arguments.self_test, f"cut_{name}_{'undefined' if undefined else 'empty'}.gds")
        cut(arguments.gds, output, name, undefined)
        print(f"views-gds: self-test: {output}, {name} {'left undefined' if undefined else 'emptied'}")
        problems = report(output, arguments.top, sources, expected)
        if not any(name in problem for problem in problems):
            print(f"views-gds: self-test: MISSED the cut {name}")
            missed += 1
    if report(arguments.gds, arguments.top, sources, expected):
        missed += 1
    print(f"views-gds: self-test {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"views-gds: FAIL: {error}")
        sys.exit(1)
