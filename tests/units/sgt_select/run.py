# ---------------------------------------------------------------
# run.py  selection bench: two cheapest lanes, ties and invalid lanes
# ---------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_bench import *

LATENCY = 3
LANES = 8

seed, folder = work_folder(sys.argv)
random.seed(seed)

# ===============================================================
# Stimulus
# ===============================================================
rows = [[1] + [0] * (4 * LANES) for _ in range(3)]
expected = {}

for _ in range(6000):
    pattern = random.choice(["random", "ties", "all_invalid", "one_valid", "all_equal", "extremes"])
    lanes = []
    for i in range(LANES):
        if pattern == "ties":
            cost = random.choice([10, 10, 11, 200])
        elif pattern == "all_equal":
            cost = 77
        elif pattern == "extremes":
            cost = random.choice([0, 255])
        else:
            cost = random.randint(0, 255)
        valid = int(pattern != "all_invalid" and random.random() < 0.7)
        lanes.append((valid, random.randint(0, 255), cost, random.randint(0, 255)))
    if pattern == "one_valid":
        chosen = random.randrange(LANES)
        lanes = [(int(i == chosen),) + lane[1:] for i, lane in enumerate(lanes)]

    # Valid lanes by cost, then lane index, and invalid lanes after them
    order = sorted(range(LANES), key=lambda i: (0, lanes[i][2], i) if lanes[i][0] else (1, 0, i))
    expected[len(rows) + LATENCY] = (lanes[order[0]], lanes[order[1]])
    rows.append([0] + [field for lane in lanes for field in lane])
for _ in range(5):
    rows.append([0] + [0] * (4 * LANES))

write_rows(os.path.join(folder, "stimulus.txt"), rows)

# ===============================================================
# Run and compare
# ===============================================================
here = os.path.dirname(os.path.abspath(__file__))
simulate("tb_sgt_select", [os.path.join(RTL, "sgt_pkg.sv"), unit_source("sgt_select.sv"),
                           os.path.join(here, "tb_sgt_select.sv")], folder)

passed = failed = 0
messages = []
for cycle, got in read_rows(os.path.join(folder, "results.txt")):
    if cycle not in expected:
        if cycle > LATENCY and (got[0] or got[4]):
            failed += 1
            messages.append(f"cycle {cycle}: valid output without input")
        continue
    first, other = expected.pop(cycle)
    match = got[0] == first[0] and got[4] == other[0]
    match = match and (not first[0] or tuple(got[0:4]) == first)
    match = match and (not other[0] or tuple(got[4:8]) == other)
    if match:
        passed += 1
    else:
        failed += 1
        messages.append(f"cycle {cycle}: got {got}, expected {first} {other}")
failed += len(expected)
finish("sgt_select", passed, failed, messages)
