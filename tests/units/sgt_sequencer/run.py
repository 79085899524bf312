# ---------------------------------------------------------------
# run.py  sequencer bench: refit, merge, split and free list
# ---------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_bench import *

# Moment word fields, lowest first, as (name, bits, signed) (Dogwhelk-SGT specification, section 5)
FIELDS = (("n", 21, 0), ("Sx", 31, 1), ("Sy", 31, 1), ("Sxx", 40, 0), ("Sxy", 40, 1), ("Syy", 39, 0),
          ("Svx", 32, 1), ("Svy", 32, 1), ("Sxvx", 42, 1), ("Syvx", 42, 1), ("Sxvy", 42, 1), ("Syvy", 42, 1),
          ("Sr", 28, 0), ("Srr", 36, 0))
NULL = dict(a=[0] * 6, res=255, hist=0, live=0)
REFIT_LIMIT = 150000
X_RANGE, Y_RANGE, V_RANGE = (-960, 959), (-540, 539), (-2048, 2047)

seed, folder = work_folder(sys.argv)
rng = random.Random(seed)


# ===============================================================
# Rules after a pass (specification, sections 4.10 to 4.13)
# ===============================================================
def tdiv(a, b):
    quotient = abs(a) // abs(b)
    return quotient if (a < 0) == (b < 0) else -quotient


def sat16(value):
    return max(-32768, min(32767, value))


def fit(config, sums, history):
    """Refit of one label: its model and (mvx, mvy), or the null model and None."""
    n, sx, sy, sxx, sxy, syy, svx, svy, sxvx, syvx, sxvy, syvy, sr, _ = sums
    if n == 0 or n < config["min_count"]:
        return dict(NULL), None
    dxx, dyy, dxy = n * sxx - sx * sx, n * syy - sy * sy, n * sxy - sx * sy
    cxu, cyu = n * sxvx - sx * svx, n * syvx - sy * svx
    cxv, cyv = n * sxvy - sx * svy, n * syvy - sy * svy
    det = dxx * dyy - dxy * dxy
    if det > 0:
        a1 = sat16(tdiv((cxu * dyy - cyu * dxy) * 2 ** 14, det))
        a2 = sat16(tdiv((cyu * dxx - cxu * dxy) * 2 ** 14, det))
        a4 = sat16(tdiv((cxv * dyy - cyv * dxy) * 2 ** 14, det))
        a5 = sat16(tdiv((cyv * dxx - cxv * dxy) * 2 ** 14, det))
    else:
        a1 = a2 = a4 = a5 = 0
    a0 = sat16(tdiv(svx * 2 ** 14 - a1 * sx - a2 * sy, n * 2 ** 14))
    a3 = sat16(tdiv(svy * 2 ** 14 - a4 * sx - a5 * sy, n * 2 ** 14))
    mvx, mvy = tdiv(svx, n), tdiv(svy, n)
    res = min(255, tdiv(sr, n))
    hist = 0
    if history["live"]:
        hist = min(255, (abs(a0 - history["a"][0]) + abs(a3 - history["a"][3])) >> 2)
    return dict(a=[a0, a1, a2, a3, a4, a5], res=res, hist=hist, live=1), (mvx, mvy)


def distance(first, second):
    a, b = first["a"], second["a"]
    slope = abs(a[1] - b[1]) + abs(a[2] - b[2]) + abs(a[4] - b[4]) + abs(a[5] - b[5])
    return abs(a[0] - b[0]) + abs(a[3] - b[3]) + (slope >> 4)


def after_pass(config, pass_bit, models, history, sums):
    models = [dict(m) for m in models]
    candidates = []
    for label in range(1, 256):
        models[label], means = fit(config, sums[label], history[label])
        n, srr = sums[label][0], sums[label][13]
        if (pass_bit == 0 and len(candidates) < 8 and n > 0 and n >= config["split_count"]
                and tdiv(srr, n) >= config["split_residual"] ** 2):
            candidates.append((label, means))
    merges, splits = [], []
    if pass_bit == 0:
        for j in range(2, 256):
            if len(merges) == 16:
                break
            if not models[j]["live"]:
                continue
            for i in range(1, j):
                if models[i]["live"] and distance(models[i], models[j]) <= config["merge_distance"]:
                    merges.append((j, i))
                    models[j] = dict(NULL)
                    break
        # A candidate whose own refit did not survive the merge takes no child, even where its label has
        # meanwhile become the child of an earlier candidate.
        survived = {parent: models[parent]["live"] for parent, _ in candidates}
        for parent, means in candidates:
            if not survived[parent]:
                continue
            free = [c for c in range(1, 256) if not models[c]["live"]]
            if not free:
                break
            models[free[0]] = dict(a=[sat16(means[0]), 0, 0, sat16(means[1]), 0, 0], res=0, hist=0, live=1)
            splits.append((parent, free[0]))
    free = [c for c in range(1, 256) if not models[c]["live"]][:8]
    live = sum(1 for c in range(1, 256) if models[c]["live"])
    return models, merges, splits, free, live


# ===============================================================
# Words
# ===============================================================
def pack_moments(sums):
    word = 0
    offset = 0
    for (name, bits, is_signed), value in zip(FIELDS, sums):
        low, high = (-(1 << (bits - 1)), 1 << (bits - 1)) if is_signed else (0, 1 << bits)
        assert low <= value < high, (name, value)
        word |= (value & ((1 << bits) - 1)) << offset
        offset += bits
    return word


def pack_model(model):
    word = 0
    for k, value in enumerate(model["a"]):
        word |= (value & 0xFFFF) << (16 * k)
    return word | model["res"] << 96 | model["hist"] << 104 | model["live"] << 112


# ===============================================================
# Labels
# ===============================================================
# Each label's sums come from blocks (pair, x, y, vx, vy, r, count), so they are the sums that a field
# can produce. Identical block sets give identical models, which the merge joins.
def blocks_of(kind):
    out = []
    if kind == "empty":
        return out
    if kind in ("few", "minimum", "cluster"):
        count = {"few": rng.randrange(1, 3), "minimum": 4, "cluster": rng.randrange(5, 60)}[kind]
        cx, cy = rng.randrange(*X_RANGE), rng.randrange(*Y_RANGE)
        a = [rng.randrange(-300, 300), rng.randrange(-9000, 9000), rng.randrange(-9000, 9000),
             rng.randrange(-300, 300), rng.randrange(-9000, 9000), rng.randrange(-9000, 9000)]
        for _ in range(count):
            x = max(X_RANGE[0], min(X_RANGE[1], cx + rng.randrange(-40, 41)))
            y = max(Y_RANGE[0], min(Y_RANGE[1], cy + rng.randrange(-25, 26)))
            vx = max(V_RANGE[0], min(V_RANGE[1], a[0] + ((a[1] * x + a[2] * y) >> 14) + rng.randrange(-8, 9)))
            vy = max(V_RANGE[0], min(V_RANGE[1], a[3] + ((a[4] * x + a[5] * y) >> 14) + rng.randrange(-8, 9)))
            out.append((x & 1, x, y, vx, vy, rng.randrange(64), 1))
    elif kind == "spread":
        for _ in range(rng.randrange(12, 40)):
            x, y = rng.randrange(*X_RANGE), rng.randrange(*Y_RANGE)
            out.append((x & 1, x, y, rng.randrange(*V_RANGE), rng.randrange(*V_RANGE), rng.randrange(256), 1))
    elif kind == "column":
        x = rng.randrange(*X_RANGE)
        for _ in range(rng.randrange(5, 30)):
            out.append((x & 1, x, rng.randrange(*Y_RANGE), rng.randrange(*V_RANGE), rng.randrange(*V_RANGE),
                        rng.randrange(256), 1))
    elif kind == "point":
        x, y = rng.randrange(*X_RANGE), rng.randrange(*Y_RANGE)
        out.append((x & 1, x, y, rng.randrange(*V_RANGE), rng.randrange(*V_RANGE), rng.randrange(256),
                    rng.randrange(5, 1000)))
    elif kind == "extreme":
        for _ in range(4):
            x, y = rng.choice(X_RANGE), rng.choice(Y_RANGE)
            out.append((x & 1, x, y, rng.choice(V_RANGE), rng.choice(V_RANGE), 255, rng.randrange(100000, 259200)))
    elif kind == "steep":
        for _ in range(rng.randrange(5, 20)):
            x, y = rng.randrange(-3, 4), rng.randrange(-3, 4)
            out.append((x & 1, x, y, rng.choice(V_RANGE), rng.choice(V_RANGE), rng.randrange(256),
                        rng.randrange(1, 5000)))
    return out


# A square segment of 8 to 32 blocks at a random place whose vectors follow whole quarter-pixel slopes
# exactly, so its least-squares model is exact. Returns the blocks and that model's parameters.
def affine_segment(side=None, corner=None, a=None):
    side = side or rng.randrange(8, 33)
    if corner is None:
        corner = (rng.randrange(X_RANGE[0], X_RANGE[1] - side + 2), rng.randrange(Y_RANGE[0], Y_RANGE[1] - side + 2))
    x0, y0 = corner
    if a is None:
        slopes = [rng.randrange(-2, 2) for _ in range(4)]
        offsets = []
        for kx, ky in (slopes[:2], slopes[2:]):
            corners = [kx * x + ky * y for x in (x0, x0 + side - 1) for y in (y0, y0 + side - 1)]
            offsets.append(rng.randrange(V_RANGE[0] - min(corners), V_RANGE[1] - max(corners) + 1))
        a = [offsets[0], slopes[0] << 14, slopes[1] << 14, offsets[1], slopes[2] << 14, slopes[3] << 14]
    out = []
    for y in range(y0, y0 + side):
        for x in range(x0, x0 + side):
            vx = a[0] + ((a[1] * x + a[2] * y) >> 14)
            vy = a[3] + ((a[4] * x + a[5] * y) >> 14)
            out.append((x & 1, x, y, vx, vy, rng.randrange(16), 1))
    return out, a


def pair_sums(blocks):
    pairs = [[0] * len(FIELDS), [0] * len(FIELDS)]
    for pair, x, y, vx, vy, r, count in blocks:
        terms = (1, x, y, x * x, x * y, y * y, vx, vy, x * vx, y * vx, x * vy, y * vy, r, r * r)
        for k, term in enumerate(terms):
            pairs[pair][k] += term * count
    return pairs


def random_model(live_share):
    if rng.random() > live_share:
        return dict(NULL)
    return dict(a=[rng.randrange(-32768, 32768) for _ in range(6)], res=rng.randrange(256),
                hist=rng.randrange(256), live=1)


def config(min_count=4, split_count=64, split_residual=255, merge_distance=0):
    return dict(min_count=min_count, split_count=split_count, split_residual=split_residual,
                merge_distance=merge_distance)


def scenario(pass_bit, direction, settings, kinds, history=None, duplicates=0, empty=(), fixed=None):
    blocks = {label: blocks_of("empty" if label in empty else rng.choice(kinds)) for label in range(1, 256)}
    for _ in range(duplicates):
        first, second = rng.sample(range(1, 256), 2)
        blocks[second] = list(blocks[first])
    blocks.update(fixed or {})
    pairs = {label: pair_sums(blocks.get(label, [])) for label in range(256)}
    return dict(pass_bit=pass_bit, dir=direction, config=settings, pairs=pairs, history=history)


# Labels 1 to 255 as exactly affine segments, label 1 the 8 x 8 blocks at x -60 to -53 and y -40 to -33
# of a 1920 x 1080 field with vx = 70 + x and vy = 45 + y. The parameters that each must come back with
# are kept apart from the bench's own copy of the refit. Label 255 takes the four corners of the field
# 518,400 times each, which gives the widest products.
def affine_scenario():
    segments = {1: affine_segment(8, (-60, -40), [70, 1 << 14, 0, 45, 0, 1 << 14])}
    segments.update((label, affine_segment()) for label in range(2, 255))
    corners = [100, 1 << 14, 1 << 14, 50, -(1 << 15), 0]
    segments[255] = ([(x & 1, x, y, corners[0] + x + y, corners[3] - 2 * x, 255, 518400)
                      for x in X_RANGE for y in Y_RANGE], corners)
    fixed = {label: blocks for label, (blocks, _) in segments.items()}
    case = scenario(1, 0, config(min_count=1), ["empty"], fixed=fixed)
    case["affine"] = {label: a for label, (_, a) in segments.items()}
    return case


# ===============================================================
# Scenarios
# ===============================================================
MIXED = ["empty", "few", "minimum", "cluster", "cluster", "cluster", "column", "point", "extreme", "steep"]
history_forward = [dict(NULL)] + [random_model(0.6) for _ in range(255)]
history_backward = [dict(NULL)] + [random_model(0.3) for _ in range(255)]
SCENARIOS = [
    scenario(0, 0, config(merge_distance=40, split_count=3, split_residual=20), MIXED, history_forward, 10),
    scenario(1, 0, config(min_count=5), MIXED),
    scenario(0, 1, config(merge_distance=3000, split_count=1, split_residual=1),
             ["cluster", "minimum", "empty", "few"], history_backward, 30),
    scenario(0, 1, config(min_count=1, split_count=2, split_residual=2), ["cluster", "minimum", "steep", "extreme"],
             history_backward),
    scenario(1, 1, config(min_count=0), ["extreme"]),
    scenario(1, 0, config(min_count=0), ["empty", "few", "column", "point", "steep"]),
    # Every label live with det > 0 and no merge
    scenario(0, 0, config(min_count=1, split_count=1, split_residual=0), ["spread"], history_forward),
    # Only the last label is free, so the last read of the scan yields the only child
    scenario(0, 0, config(min_count=1, split_count=1, split_residual=0), ["spread"], empty=(255,)),
    affine_scenario(),
    # Every label live with det > 0, split-tested and no candidate, and no merge: the longest refit
    scenario(0, 1, config(min_count=1, split_count=1, split_residual=255), ["spread"]),
]
ISSUE_MODEL = [70, 16384, 0, 45, 0, 16384]

histories = {0: [dict(NULL)] * 256, 1: [dict(NULL)] * 256}
lanes = [dict(NULL)] * 256
expected = []
events = [0, 0, 0]
with open(os.path.join(folder, "stimulus.txt"), "w") as stimulus:
    stimulus.write(f"{len(SCENARIOS)}\n")
    for number, case in enumerate(SCENARIOS):
        settings, direction, pass_bit = case["config"], case["dir"], case["pass_bit"]
        stimulus.write(f"{pass_bit} {direction} {settings['min_count']} {settings['split_count']} "
                       f"{settings['split_residual']} {settings['merge_distance']}\n")
        if case["history"] is not None:
            histories[direction] = [dict(m) for m in case["history"]]
        for label in range(256):
            stimulus.write(f"{pack_model(histories[direction][label]):032x}\n")
        for label in range(256):
            stimulus.write(f"{pack_moments(case['pairs'][label][0]):0128x} "
                           f"{pack_moments(case['pairs'][label][1]):0128x}\n")

        expected.append(f"scenario {number}")
        if pass_bit == 0:
            lanes = [dict(m) for m in histories[direction]]
            start_free = [c for c in range(1, 256) if not lanes[c]["live"]][:8]
            expected.append("start_free" + "".join(f" {c}" for c in start_free))
        sums = {label: [a + b for a, b in zip(*case["pairs"][label])] for label in range(256)}
        lanes, merges, splits, free, live = after_pass(settings, pass_bit, lanes, histories[direction], sums)
        if pass_bit == 1:
            histories[direction] = [histories[direction][0]] + [dict(m) for m in lanes[1:]]
        expected.append("cycles")
        expected.extend(f"lane {label} {pack_model(lanes[label]):032x}" for label in range(256))
        expected.extend(f"history {label} {pack_model(histories[direction][label]):032x}" for label in range(256))
        expected.append("differing 0")
        expected.append("free" + "".join(f" {c}" for c in free))
        expected.append(f"live {live}")
        expected.append("merges" + "".join(f" {j}>{i}" for j, i in merges))
        expected.append("splits" + "".join(f" {p}>{c}" for p, c in splits))
        events = [events[0] + len(splits), events[1] + len(merges), events[2] + 1]
        expected.append(f"events {events[0]} {events[1]} {events[2]}")

# ===============================================================
# Run and compare
# ===============================================================
here = os.path.dirname(os.path.abspath(__file__))
simulate("tb_sgt_sequencer",
         [os.path.join(RTL, name) for name in ("sgt_pkg.sv", "sgt_product.sv", "sgt_sram_256x128.sv",
                                               "sgt_sram_256x256.sv", "sgt_clock_gate.sv", "sgt_moments.sv")]
         + [os.path.join(here, "fakeram_256x128.sv"), os.path.join(here, "..", "sgt_moments", "fakeram7_256x256.sv"),
            os.path.join(here, "icgx1_asap7_75t_r.sv"), unit_source("sgt_sequencer.sv"),
            os.path.join(here, "tb_sgt_sequencer.sv")], folder)

with open(os.path.join(folder, "results.txt")) as results:
    got = [line.rstrip() for line in results]

passed = failed = 0
messages = []
worst = 0


def check(condition, message):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        messages.append(message)


differing, window_writes, swept, free_count, sweeping = map(int, got[0].split()[1:])
check(differing == 0, f"{differing} words differ from the null model or zero after the sweep")
check(window_writes == 256 and swept == 256, f"window sweep wrote {window_writes} words over {swept} addresses")
check(free_count == 8 and sweeping == 0, f"after the sweep free_count {free_count}, sweeping {sweeping}")

body = got[1:-1]
check(len(body) == len(expected), f"{len(body)} result lines, expected {len(expected)}")
for line, want in zip(body, expected):
    if want == "cycles":
        cycles = int(line.split()[1])
        worst = max(worst, cycles)
        check(cycles <= REFIT_LIMIT, f"refit took {cycles} cycles")
    else:
        check(line == want, f"got '{line[:90]}', expected '{want[:90]}'")

# Affine segments against their own parameters, not against the bench's refit
number = None
for line in body:
    if line.startswith("scenario "):
        number = int(line.split()[1])
    elif line.startswith("lane ") and "affine" in SCENARIOS[number]:
        label, word = int(line.split()[1]), int(line.split()[2], 16)
        if label == 0:
            continue
        a = [(word >> (16 * k)) & 0xFFFF for k in range(6)]
        a = [value - 0x10000 if value & 0x8000 else value for value in a]
        check(a == SCENARIOS[number]["affine"][label] and (word >> 112) & 1,
              f"scenario {number} label {label}: refit {a}, affine segment {SCENARIOS[number]['affine'][label]}")
        if label == 1:
            check(a == ISSUE_MODEL, f"8 x 8 segment at x -60, y -40 refitted to {a}, expected {ISSUE_MODEL}")

history_while_busy, unknown_outputs = map(int, got[-1].split()[1:])
check(history_while_busy == 0, f"{history_while_busy} history accesses while the projector was busy")
check(unknown_outputs == 0, f"{unknown_outputs} cycles with unknown control outputs")
print(f"longest time from pass end to ready: {worst} cycles")
finish("sgt_sequencer", passed, failed, messages)
