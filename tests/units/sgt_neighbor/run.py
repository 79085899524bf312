# ---------------------------------------------------------------
# run.py  neighbor bench: block rows with gaps, decided in raster order
# ---------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_bench import *

LATENCY = 2
KIND_ACCEPT_BEST, KIND_ACCEPT_SECOND, KIND_CONTINUED, KIND_ALLOCATED, KIND_REFUSED, KIND_UNLABELED = range(6)


def saturate(value):
    return min(255, value)


def decide(cfg, left, candidates, block, allocated, free, alloc_vector):
    """Decision rules in their order; left is (label, kind) or None, candidates two (valid, label, cost, r)."""
    accept, penalty, new_distance = cfg
    (v0, l0, c0, r0), (v1, l1, c1, r1) = candidates
    e0 = c0 + (0 if left and l0 == left[0] else penalty)
    e1 = c1 + (0 if left and l1 == left[0] else penalty)
    take_second = v1 and e1 < e0
    cheaper, e, r = (l1, e1, r1) if take_second else (l0, e0, r0)
    cost = saturate(e) if v0 else 255
    if v0 and e <= accept:
        return cheaper, KIND_ACCEPT_SECOND if take_second else KIND_ACCEPT_BEST, cost, r
    if left and left[1] in (KIND_CONTINUED, KIND_ALLOCATED):
        ax, ay = alloc_vector[left[0]]
        d = abs(block["vx"] - ax) + abs(block["vy"] - ay)
        if d <= new_distance:
            return left[0], KIND_CONTINUED, cost, saturate(d >> 2)
    if block["reliable"] and allocated < 8 and allocated < free[0]:
        return free[1][allocated], KIND_ALLOCATED, cost, 0
    if v0:
        return cheaper, KIND_REFUSED, cost, r
    return 0, KIND_UNLABELED, cost, 0


seed, folder = work_folder(sys.argv)
random.seed(seed)

# ===============================================================
# Stimulus
# ===============================================================
rows = []
expected = {}
kinds = [0] * 6


def emit(reset=0, start=0, cfg=(0, 0, 0), free=(0, [0] * 8), candidates=None, block=None):
    if block is None:
        # A gap carries random candidates, which the stage must ignore
        junk = (random.randint(0, 1), random.randint(0, 255), random.randint(0, 255), random.randint(0, 255))
        candidates = (junk, (0,) + junk[1:])
        block_fields = [0, random.randint(0, 15), random.randint(0, 1), random.randint(0, 4095), random.randint(0, 4095)]
    else:
        block_fields = [1, block["bx"], block["reliable"], block["vx"] & 0xFFF, block["vy"] & 0xFFF]
    rows.append([reset, start, *cfg, free[0], *free[1], *candidates[0], *candidates[1], *block_fields])


for _ in range(3):
    emit(reset=1)

for _ in range(60):
    cfg = (random.choice([0, 5, 20, 60, 255, random.randint(0, 255)]),
           random.choice([0, 1, 16, 255, random.randint(0, 255)]),
           random.choice([0, 4, 40, 300, 4095, random.randint(0, 4095)]))
    count = random.choice([0, 1, 2, 8, 8, random.randint(0, 8)])
    labels = sorted(random.sample(range(1, 256), count))
    free = (count, labels + [random.randint(0, 255) for _ in range(8 - count)])
    width = random.choice([1, 2, 5, 12, random.randint(1, 30)])
    spread = random.choice([0, 3, 50, 2047])
    pool = random.sample(range(1, 256), 5)
    centre = (random.randint(-2048, 2047), random.randint(-2048, 2047))

    emit(cfg=cfg, free=free)
    emit(start=1, cfg=cfg, free=free)
    for _ in range(random.randint(0, 3)):
        emit(cfg=cfg, free=free)

    allocated = 0
    alloc_vector = {}
    for by in range(random.randint(1, 5)):
        left = None
        for bx in range(width):
            while random.random() < 0.3:
                emit(cfg=cfg, free=free)
            block = {"bx": bx, "reliable": int(random.random() < 0.8),
                     "vx": max(-2048, min(2047, centre[0] + random.randint(-spread, spread))),
                     "vy": max(-2048, min(2047, centre[1] + random.randint(-spread, spread)))}
            if random.random() < 0.05:
                block["vx"], block["vy"] = random.choice([-2048, 2047]), random.choice([-2048, 2047])

            # Candidates often repeat the left label or a new label of the pass
            choices = pool + list(alloc_vector) + ([left[0]] if left and left[0] else [])
            v0 = int(random.random() < 0.85)
            v1 = int(v0 and random.random() < 0.7)
            l0 = random.choice(choices)
            l1 = random.choice([c for c in choices + [random.randint(1, 255)] if c != l0])
            c0 = random.choice([0, 255, random.randint(0, 255), cfg[0], max(0, cfg[0] - cfg[1])])
            c1 = random.choice([0, 255, random.randint(0, 255), cfg[0], c0, min(255, c0 + cfg[1])])
            first = (1, l0, c0, random.randint(0, 255)) if v0 else (0, random.randint(0, 255), random.randint(0, 255), 0)
            other = (1, l1, c1, random.randint(0, 255)) if v1 else (0, random.randint(0, 255), random.randint(0, 255), 0)

            label, kind, cost, resid = decide(cfg, left, (first, other), block, allocated, free, alloc_vector)
            expected[len(rows) + LATENCY] = {
                "decision": (label, kind, cost, resid, int(block["reliable"] and kind != KIND_UNLABELED)),
                "alloc": (allocated, label, block["vx"] & 0xFFF, block["vy"] & 0xFFF) if kind == KIND_ALLOCATED else None,
                "events": (int(kind == KIND_ALLOCATED), int(kind == KIND_CONTINUED),
                           int(block["reliable"] and kind in (KIND_REFUSED, KIND_UNLABELED)), int(kind == KIND_UNLABELED))}
            if kind == KIND_ALLOCATED:
                alloc_vector[label] = (block["vx"], block["vy"])
                allocated += 1
            kinds[kind] += 1
            emit(cfg=cfg, free=free, candidates=(first, other), block=block)
            left = (label, kind)
    for _ in range(random.randint(2, 6)):
        emit(cfg=cfg, free=free)

write_rows(os.path.join(folder, "stimulus.txt"), rows)

# ===============================================================
# Run and compare
# ===============================================================
here = os.path.dirname(os.path.abspath(__file__))
simulate("tb_sgt_neighbor", [os.path.join(RTL, "sgt_pkg.sv"), unit_source("sgt_neighbor.sv"),
                             os.path.join(here, "tb_sgt_neighbor.sv")], folder)

passed = failed = 0
messages = []
for cycle, got in read_rows(os.path.join(folder, "results.txt")):
    valid, decision, alloc_valid, alloc, events = got[0], tuple(got[1:6]), got[6], tuple(got[7:11]), tuple(got[11:15])
    if cycle not in expected:
        if cycle > LATENCY + 1 and (valid or alloc_valid or any(events)):
            failed += 1
            messages.append(f"cycle {cycle}: output without a block")
        continue
    want = expected.pop(cycle)
    match = valid == 1 and decision == want["decision"] and events == want["events"]
    match = match and alloc_valid == int(want["alloc"] is not None)
    match = match and (want["alloc"] is None or alloc == want["alloc"])
    if match:
        passed += 1
    else:
        failed += 1
        messages.append(f"cycle {cycle}: got {decision} {alloc_valid} {alloc} {events}, expected {want}")
failed += len(expected)
print("decisions by kind:", kinds)
finish("sgt_neighbor", passed, failed, messages)
