"""Broken hand-off GDS for the read-back test"""

import sys

import klayout.db

source, target, parent_name, child_name = sys.argv[1:5]
layout = klayout.db.Layout()
layout.read(source)
parent = layout.cell(parent_name)
child = layout.cell(child_name)
if parent is None or child is None:
    print(f"broken gds: FAIL no cell {parent_name if parent is None else child_name} in {source}")
    sys.exit(1)
removed = None
for instance in parent.each_inst():
    if instance.cell_index == child.cell_index() and instance.size() == 1:
        removed = instance.trans
        instance.delete()
        break
if removed is None:
    print(f"broken gds: FAIL {parent_name} holds no single instance of {child_name}")
    sys.exit(1)
layout.write(target)
print(f"broken gds: {target} is {source} without the {child_name} at {removed} in {parent_name}")
