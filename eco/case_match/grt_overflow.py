#!/usr/bin/env python3
"""Sum global routing overflow over the die, in the spine's centre band and around the ECO's cells."""

import re
import sys

report, cells_file, label = sys.argv[1:4]
CENTRE_HALF_WIDTH = 30.0
NEAR = 10.0

markers = []
for block in open(report).read().split("violation type:")[1:]:
    over = re.search(r"congestion:(\d+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not over or not box:
        sys.exit(f"grt_overflow: can't read a marker of {report}")
    x0, y0, x1, y1 = map(float, box.groups())
    markers.append(((x0 + x1) / 2, (y0 + y1) / 2, int(over.group(1))))

lines = open(cells_file).read().split("\n")
die_width = float(lines[0].split()[1])
cells = [(float(x), float(y)) for _, x, y in (line.split() for line in lines[1:] if line)]
centre = die_width / 2
total = sum(over for _, _, over in markers)
band = sum(over for x, _, over in markers if abs(x - centre) <= CENTRE_HALF_WIDTH)
near = sum(over for x, y, over in markers
           if any(abs(x - cx) <= NEAR and abs(y - cy) <= NEAR for cx, cy in cells))
inside = sum(1 for x, _ in cells if abs(x - centre) <= CENTRE_HALF_WIDTH)
print(f"grt_overflow: {label}: {total} tracks over on {len(markers)} gcells, "
      f"{band} within {CENTRE_HALF_WIDTH:.0f} um of the spine's centre line, "
      f"{near} within {NEAR:.0f} um of an ECO cell; {len(cells)} ECO cells, {inside} of them in that band")
