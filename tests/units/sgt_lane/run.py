# ---------------------------------------------------------------
# run.py  lane bench: sequencer port, then costs of candidates
# ---------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_bench import *

LATENCY = 5


def saturate(value):
    return min(255, value)


def pack(model):
    word = 0
    for i, parameter in enumerate(model["a"]):
        word |= (parameter & 0xFFFF) << (16 * i)
    return word | model["res"] << 96 | model["hist"] << 104 | model["live"] << 112


def predict(model, x, y):
    a0, a1, a2, a3, a4, a5 = model["a"]
    return a0 + ((a1 * x + a2 * y) >> 14), a3 + ((a4 * x + a5 * y) >> 14)


def score(model, x, y, vx, vy):
    px, py = predict(model, x, y)
    error = abs(vx - px) + abs(vy - py)
    return saturate((error >> 2) + model["res"] + model["hist"]), saturate(error >> 2)


def parameter():
    draw = random.random()
    if draw < 0.15:
        return random.choice([-32768, 32767, -1, 0, 1])
    if draw < 0.5:
        return random.randint(-300, 300)
    return random.randint(-32768, 32767)


def coordinate():
    return random.choice([-1024, 1023, 0, -1]) if random.random() < 0.1 else random.randint(-1024, 1023)


seed, folder = work_folder(sys.argv)
random.seed(seed)

# ===============================================================
# Models and entries
# ===============================================================
models = [{"a": [0] * 6, "res": 255, "hist": 0, "live": 0}]
for label in range(1, 256):
    near = random.random() < 0.5
    models.append({"a": [parameter() for _ in range(6)],
                   "res": random.randint(0, 3) if near else random.choice([0, 7, 40, 255, random.randint(0, 255)]),
                   "hist": random.randint(0, 3) if near else random.choice([0, 3, 100, 255, random.randint(0, 255)]),
                   "live": random.randint(0, 1)})

entry_labels = random.sample(range(1, 256), 8)
entries = [{"valid": int(k < 7), "label": entry_labels[k], "vx": random.randint(-2048, 2047),
            "vy": random.randint(-2048, 2047)} for k in range(8)]

# Models whose product sums at x = 1 fall one below a multiple of 2^14, where the floor is easiest to miss
boundary_labels = [label for label in range(1, 256) if label not in entry_labels][:2]
models[boundary_labels[0]]["a"] = [random.randint(-300, 300), -1, 0, random.randint(-300, 300), 0, -1]
models[boundary_labels[1]]["a"] = [random.randint(-300, 300), 16383, 16384, random.randint(-300, 300), 16383, 16384]

# ===============================================================
# Stimulus
# ===============================================================
rows = []
expected_scores = {}
expected_reads = {}


def idle(reset=0):
    rows.append([reset] + [0] * 11)


for _ in range(3):
    idle(1)

for label in range(256):
    rows.append([0, 0, 0, 0, 0, 0, 0, 0, 1, 1, label, pack(models[label])])
idle()
for label in random.sample(range(256), 40) + [0, 255]:
    expected_reads[len(rows) + 1] = pack(models[label])
    rows.append([0, 0, 0, 0, 0, 0, 0, 0, 1, 0, label, 0])
for _ in range(4):
    idle()

for label in boundary_labels:
    for y in [0, 1, -1, 1023, -1024, random.randint(-1024, 1023)]:
        px, py = predict(models[label], 1, y)
        vx = max(-2048, min(2047, px + random.randint(-3, 3)))
        vy = max(-2048, min(2047, py + random.randint(-3, 3)))
        expected_scores[len(rows) + LATENCY] = (label,) + score(models[label], 1, y, vx, vy)
        rows.append([0, 1, label, 1, y & 0x7FF, vx & 0xFFF, vy & 0xFFF, 0, 0, 0, 0, 0])

for _ in range(4000):
    if random.random() < 0.15:
        idle()
        continue
    label = random.choice(entry_labels) if random.random() < 0.3 else random.randint(0, 255)
    x, y = coordinate(), coordinate()
    visible = random.randint(0, 255)
    model = models[label]
    for k, entry in enumerate(entries):
        if (visible >> k) & 1 and entry["label"] == label:
            model = {"a": [entry["vx"], 0, 0, entry["vy"], 0, 0], "res": 0, "hist": 0}
    if random.random() < 0.5:
        px, py = predict(model, x, y)
        vx = max(-2048, min(2047, px + random.randint(-40, 40)))
        vy = max(-2048, min(2047, py + random.randint(-40, 40)))
    else:
        vx = random.choice([-2048, 2047, random.randint(-2048, 2047)])
        vy = random.choice([-2048, 2047, random.randint(-2048, 2047)])
    expected_scores[len(rows) + LATENCY] = (label,) + score(model, x, y, vx, vy)
    rows.append([0, 1, label, x & 0x7FF, y & 0x7FF, vx & 0xFFF, vy & 0xFFF, visible, 0, 0, 0, 0])
for _ in range(8):
    idle()

write_rows(os.path.join(folder, "entries.txt"),
           [[e["valid"], e["label"], e["vx"] & 0xFFF, e["vy"] & 0xFFF] for e in entries])
write_rows(os.path.join(folder, "stimulus.txt"), rows)

# ===============================================================
# Run and compare
# ===============================================================
here = os.path.dirname(os.path.abspath(__file__))
simulate("tb_sgt_lane", [os.path.join(RTL, "sgt_pkg.sv"), MACRO_MODEL, os.path.join(RTL, "sgt_sram_256x128.sv"),
                         unit_source("sgt_lane.sv"), os.path.join(here, "tb_sgt_lane.sv")], folder)

passed = failed = 0
messages = []
for cycle, (valid, label, cost, resid, rdata) in read_rows(os.path.join(folder, "results.txt")):
    if cycle in expected_scores:
        got = (label, cost, resid)
        want = expected_scores.pop(cycle)
        if valid and got == want:
            passed += 1
        else:
            failed += 1
            messages.append(f"cycle {cycle}: score {valid} {got}, expected {want}")
    elif cycle > 3 and valid:
        failed += 1
        messages.append(f"cycle {cycle}: score valid without a candidate")
    if cycle in expected_reads:
        if rdata == expected_reads[cycle]:
            passed += 1
        else:
            failed += 1
            messages.append(f"cycle {cycle}: sequencer read {rdata:032x}, expected {expected_reads[cycle]:032x}")
failed += len(expected_scores)
finish("sgt_lane", passed, failed, messages)
