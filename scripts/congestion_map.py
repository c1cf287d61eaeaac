#!/usr/bin/env python3
# python3 scripts/congestion_map.py CONGESTION_REPORT [BIN_UM]
import re
import sys

report = sys.argv[1]
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 60.0

# OVERFLOW BY BIN
# Each violation of the global router's report gives a bounding box and the
# overflow of one cell on one layer. A cell without capacity lies over a
# macro or its pins, and is kept apart from real congestion.
blocked = {}
congested = {}
capacity = 0
overflow = 0
with open(report) as lines:
    for line in lines:
        match = re.search(r'capacity:(\d+) usage:(\d+) overflow:(\d+)', line)
        if match:
            capacity = int(match.group(1))
            overflow = int(match.group(3))
            continue
        match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if not match:
            continue
        x = (float(match.group(1)) + float(match.group(3))) / 2
        y = (float(match.group(2)) + float(match.group(4))) / 2
        key = (int(y // bin_um), int(x // bin_um))
        target = blocked if capacity == 0 else congested
        target[key] = target.get(key, 0) + overflow

if not blocked and not congested:
    sys.exit('no overflow found in ' + report)

# MAP
# z: cells without capacity, o: fewer than 100 overflows, O: 100 or more.
rows = max(row for row, _ in list(blocked) + list(congested)) + 1
columns = max(column for _, column in list(blocked) + list(congested)) + 1
for row in range(rows - 1, -1, -1):
    text = ''
    for column in range(columns):
        free = blocked.get((row, column), 0)
        real = congested.get((row, column), 0)
        if real >= free and real > 0:
            text += 'O' if real >= 100 else 'o'
        elif free > 0:
            text += 'z'
        else:
            text += '.'
    print('%6.0f %s' % (row * bin_um, text))
print('overflow in cells with capacity %d, without %d' % (sum(congested.values()), sum(blocked.values())))
