"""Global route's overflowing gcells as picture boxes.

congestion_boxes.py CONGESTION_RPT >> BOXES appends one 'overflow x0 y0 x1 y1'
line (um) for each entry of the router's congestion report, for
flow/layout_picture.py. An entry whose box cannot be read stops it.
"""

import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")

entries = 0
with open(sys.argv[1]) as report:
    for line in report:
        if line.startswith("violation type:"):
            entries += 1
        elif "bbox" in line:
            match = BOX.search(line)
            if not match:
                sys.exit(f"congestion_boxes: unread box: {line.strip()}")
            print("overflow", *match.groups())
            entries -= 1
if entries != 0:
    sys.exit(f"congestion_boxes: {entries} entries without a box")
