# ----------------------------------------------------------------------------
# npc_abutment.py - cell pairs that break npc.2 when abutted
# ----------------------------------------------------------------------------
# $PYTHON_EXE scripts/npc_abutment.py [DEF]
# Places every pair of the library's cells side by side, in both mirror
# states, and lists the pairs whose nitride poly cut shapes stand closer
# than rule npc.2 allows. With a DEF, it also lists the abutments of such
# pairs in that layout.
import os
import re
import sys
from collections import Counter

import klayout.db as db

NPC_SPACE = 270                 # npc.2, nm
NPC_LAYER = (95, 20)
BOUNDARY_LAYER = (236, 0)
EDGE_BAND = 400                 # nm of each cell side that can meet a neighbour

kit = os.path.join(os.environ['PDK_ROOT'], 'sky130A', 'libs.ref', 'sky130_fd_sc_hd')
layout = db.Layout()
layout.read(os.path.join(kit, 'gds', 'sky130_fd_sc_hd.gds'))
npc = layout.layer(*NPC_LAYER)
boundary = layout.layer(*BOUNDARY_LAYER)

# Cut shapes near each side, for the cell as drawn (R0) and mirrored (MY)
sides = {}
for cell in layout.each_cell():
    if not cell.name.startswith('sky130_fd_sc_hd__'):
        continue
    box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
    if box.empty():
        continue
    cuts = db.Region(cell.begin_shapes_rec(npc)).merged()
    width = int(box.right) - int(box.left)
    for orient in ('R0', 'MY'):
        if orient == 'R0':
            moved = cuts.transformed(db.Trans(0, False, -box.left, 0))
        else:
            moved = cuts.transformed(db.Trans(2, True, box.right, 0))
        left = moved & db.Region(db.Box(-10, -1000, EDGE_BAND, 4000))
        right = (moved & db.Region(db.Box(width - EDGE_BAND, -1000, width + 10, 4000))).moved(-width, 0)
        sides[(cell.name, orient)] = (left, right)

bad = set()
for left_cell, (_, right_side) in sides.items():
    if right_side.is_empty():
        continue
    for right_cell, (left_side, _) in sides.items():
        if left_side.is_empty():
            continue
        if not (right_side + left_side).merged().space_check(NPC_SPACE).is_empty():
            bad.add((left_cell, right_cell))

masters = Counter()
for pair in bad:
    for name in set(cell for cell, _ in pair):
        masters[name] += 1
print(f'{len(sides) // 2} cells, {len(bad)} abutted pairs and mirror states break npc.2')
for name, count in masters.most_common():
    print(f'  {name:40s} in {count} of them')
# Fewest cells that every such pair holds, which get the padding
left = set(bad)
cover = []
while left:
    counts = Counter(name for pair in left for name in set(cell for cell, _ in pair))
    name = counts.most_common(1)[0][0]
    cover.append(name)
    left = {pair for pair in left if name not in (pair[0][0], pair[1][0])}
print('every such pair holds one of ' + ', '.join(cover))

if len(sys.argv) < 2:
    sys.exit(0)

# Abutments of such pairs in a layout
lef = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'sky130hd', 'lef', 'sky130_fd_sc_hd_merged.lef')
widths = {}
macro = None
for line in open(lef):
    found = re.match(r'\s*MACRO (\S+)', line)
    if found:
        macro = found.group(1)
    found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY', line)
    if found and macro:
        widths[macro] = round(float(found.group(1)) * 1000)

text = open(sys.argv[1]).read()
components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
rows = {}
for found in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components):
    name, master, x, y, orient = found.groups()
    if master in widths:
        mirror = 'R0' if orient in ('N', 'FS') else 'MY'
        rows.setdefault(int(y), []).append((int(x), master, mirror, name))
found_pairs = []
for y, cells in rows.items():
    cells.sort()
    for (x1, m1, o1, n1), (x2, m2, o2, n2) in zip(cells, cells[1:]):
        if x1 + widths[m1] == x2 and ((m1, o1), (m2, o2)) in bad:
            found_pairs.append((x2 / 1000, y / 1000, n1, m1, n2, m2))
print(f'{len(found_pairs)} such abutments in {sys.argv[1]}')
for pair in found_pairs:
    print('  at (%.2f, %.2f) um: %s %s | %s %s' % pair)
