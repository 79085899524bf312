# ---------------------------------------------------------------
# run.py  new-model bench: allocation, clearing and visibility
# ---------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_bench import *

ENTRIES = 8
DISTANCE = 16
LAST_INDEX = 1920 * 1080 - 1

seed, folder = work_folder(sys.argv)
random.seed(seed)

# ===============================================================
# Stimulus and expected state
# ===============================================================
rows = []
expected = {}
entries = [None] * ENTRIES


def step(reset=0, clear=0, alloc=None, index16=0, valid4=0, index4=0):
    """One cycle of inputs, and the entries and flags expected after its edge."""
    global entries
    valid, index, label, vx, vy = alloc if alloc else (0, random.randrange(ENTRIES), random.randint(0, 255), 0, 0)
    rows.append([reset, clear, valid, index, label, vx & 0xFFF, vy & 0xFFF, index16, valid4, index4])
    visible = [int(bool(valid4 and e is not None and e[0] and index4 >= e[1])) for e in entries]
    if valid:
        entries[index] = (1, index16 + DISTANCE, label, vx & 0xFFF, vy & 0xFFF)
    if reset or clear:
        entries = [None if e is None else (0,) + e[1:] for e in entries]
    expected[len(rows)] = (list(entries), visible)


for _ in range(3):
    step(reset=1)
entries = [None] * ENTRIES

for _ in range(40):
    step(clear=1)
    position = random.choice([0, random.randint(0, LAST_INDEX - 400), LAST_INDEX - 300])
    count = random.randint(0, ENTRIES)
    written = 0
    for _ in range(300):
        alloc = None
        if written < count and random.random() < 0.1:
            alloc = (1, written, random.randint(1, 255), random.randint(-2048, 2047), random.randint(-2048, 2047))
            written += 1
        live = [e for e in entries if e is not None and e[0]]
        if live and random.random() < 0.4:
            # Probe around the first visible index
            index4 = max(0, min(LAST_INDEX, random.choice(live)[1] + random.choice([-16, -1, 0, 1, 5])))
        else:
            index4 = min(LAST_INDEX, position + 12)
        step(alloc=alloc, index16=position, valid4=int(random.random() < 0.8), index4=index4)
        position = min(LAST_INDEX, position + random.choice([0, 1, 1, 2]))

write_rows(os.path.join(folder, "stimulus.txt"), rows)

# ===============================================================
# Run and compare
# ===============================================================
here = os.path.dirname(os.path.abspath(__file__))
simulate("tb_sgt_new_models", [os.path.join(RTL, "sgt_pkg.sv"), unit_source("sgt_new_models.sv"),
                               os.path.join(here, "tb_sgt_new_models.sv")], folder)

passed = failed = 0
visible_count = 0
messages = []
for cycle, got in read_rows(os.path.join(folder, "results.txt")):
    if cycle not in expected or cycle < 4:
        continue
    want_entries, want_visible = expected[cycle]
    match = True
    for k in range(ENTRIES):
        valid, visible_from, label, vx, vy, visible = got[6 * k:6 * k + 6]
        entry = want_entries[k]
        if entry is None:
            match = match and valid == 0
        else:
            match = match and (valid, visible_from, label, vx, vy) == entry
        match = match and visible == want_visible[k]
        visible_count += visible
    if match:
        passed += 1
    else:
        failed += 1
        messages.append(f"cycle {cycle}: got {got}, expected {want_entries} {want_visible}")
print("visible flags:", visible_count)
finish("sgt_new_models", passed, failed, messages)
