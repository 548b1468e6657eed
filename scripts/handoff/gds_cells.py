"""GDS read-back against the netlists"""

import argparse
import collections
import fnmatch
import re
import sys

import klayout.db

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def fail(message):
    print(f"gds cells: FAIL {message}")
    sys.exit(1)


def netlist_masters(path, module):
    """Instances of each master in one module of a structural netlist."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"{path} has no module {module}")
    counts = collections.Counter()
    # The first statement is the port list.
    for statement in match.group(1).split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] in KEYWORDS or "(" not in statement:
            continue
        counts[words[0]] += 1
    return counts


def gds_children(layout, cell_name):
    """Instances of each cell directly under one cell, arrays counted by their members."""
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"the GDS has no cell {cell_name}")
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("pairs", nargs="+", metavar="CELL=NETLIST", help="a cell of the GDS and the netlist of its module")
    parser.add_argument("--physical", default="FILLER*,TAPCELL*,DECAP*",
                        help="cells that the netlists leave out, because they have no logic")
    parser.add_argument("--vias", default="VIA_*", help="via cells, which stand for no instance")
    parser.add_argument("--abstract", default="fakeram_*",
                        help="masters whose layout is empty, because the kit ships only their abstract")
    args = parser.parse_args()
    physical = args.physical.split(",")
    abstract = args.abstract.split(",")
    vias = args.vias.split(",")

    print(f"gds cells: reading {args.gds}")
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds cells: {layout.cells()} cells, top cells {', '.join(tops)}")

    failures = 0
    for pair in args.pairs:
        cell_name, _, netlist = pair.partition("=")
        expected = netlist_masters(netlist, cell_name)
        found = gds_children(layout, cell_name)
        if not expected:
            fail(f"{netlist} has no instance in {cell_name}")

        # Compare the counts by master
        wrong = [f"{name} {found.get(name, 0)} in the GDS, {count} in the netlist"
                 for name, count in sorted(expected.items()) if found.get(name, 0) != count]
        via_count = sum(count for name, count in found.items() if any(fnmatch.fnmatch(name, pattern) for pattern in vias))
        found = collections.Counter({name: count for name, count in found.items()
                                     if not any(fnmatch.fnmatch(name, pattern) for pattern in vias)})
        extra = {name: count for name, count in found.items() if name not in expected}
        unknown = {name: count for name, count in extra.items() if not any(fnmatch.fnmatch(name, pattern) for pattern in physical)}
        left_out = sum(count for name, count in extra.items() if name not in unknown)
        if wrong:
            failures += 1
            print(f"gds cells: FAIL {cell_name}: {len(wrong)} masters differ: {'; '.join(wrong[:5])}")
        if unknown:
            failures += 1
            shown = "; ".join(f"{name} {count}" for name, count in sorted(unknown.items())[:5])
            print(f"gds cells: FAIL {cell_name}: {len(unknown)} cells of the GDS are not in the netlist: {shown}")

        # Every master but the kit's abstracts must have a layout of its own
        empty = sorted(name for name in expected if layout.cell(name) is not None and layout.cell(name).bbox().empty())
        bare = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in abstract)]
        if bare:
            failures += 1
            print(f"gds cells: FAIL {cell_name}: {len(bare)} masters have an empty layout: {', '.join(bare[:5])}")
        if empty != bare:
            print(f"gds cells: {cell_name}: the kit ships no layout of {', '.join(name for name in empty if name not in bare)}")
        print(f"gds cells: {cell_name} holds {sum(found.values())} instances of {len(found)} cells and {via_count} vias;"
              f" {sum(expected.values())} instances of {len(expected)} masters in {netlist}, {left_out} physical-only cells beside them")

    if failures:
        fail(f"{failures} differences")
    print(f"gds cells: PASS {args.gds}")


if __name__ == "__main__":
    main()
