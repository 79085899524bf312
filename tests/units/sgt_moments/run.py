# ---------------------------------------------------------------
# run.py  moment bench: sums, forwarding and pass end
# ---------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_bench import *

# Moment word fields, lowest first (Dogwhelk-SGT specification, section 5)
FIELDS = (("n", 21), ("Sx", 31), ("Sy", 31), ("Sxx", 40), ("Sxy", 40), ("Syy", 39), ("Svx", 32), ("Svy", 32),
          ("Sxvx", 42), ("Syvx", 42), ("Sxvy", 42), ("Syvy", 42), ("Sr", 28), ("Srr", 36))

# The decision is two cycles after blk_s14 and pass_end four cycles after the decision.
PASS_END_DELAY = 6

seed, folder = work_folder(sys.argv)
rng = random.Random(seed)


def pack(sums):
    word = 0
    offset = 0
    for (name, bits), value in zip(FIELDS, sums):
        word |= (value & ((1 << bits) - 1)) << offset
        offset += bits
    return word


# ===============================================================
# Fields
# ===============================================================
# Column bx is admitted only on a cycle of its parity, after optional gaps. A field of one label puts
# every block of a pair two cycles behind the last update of that label, which must be forwarded.
def make_field(mode, width, height):
    slots = []
    labels = [rng.randrange(1, 256) for _ in range(3)]
    for by in range(height):
        for bx in range(width):
            gap = rng.choice([0, 0, 0, 1, 2, 3]) if mode == "gaps" else 0
            slots.extend([None] * gap)
            while len(slots) % 2 != bx % 2:
                slots.append(None)
            if mode == "extreme":
                x, y = rng.choice([-960, 959]), rng.choice([-540, 539])
                vx, vy = rng.choice([-2048, 2047]), rng.choice([-2048, 2047])
                resid, accumulate = 255, 1
                label = labels[0] if rng.random() < 0.9 else labels[1]
            else:
                x, y = rng.randrange(-960, 960), rng.randrange(-540, 540)
                vx, vy = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)
                resid = rng.randrange(256)
                accumulate = int(rng.random() < 0.85)
                if mode == "same":
                    label = labels[0]
                elif rng.random() < 0.8:
                    label = rng.choice(labels)
                else:
                    label = rng.randrange(256)
            last = int(by == height - 1 and bx == width - 1)
            slots.append((bx, by, x, y, vx, vy, label, resid, accumulate, last))
    return slots


FIELD_PLAN = [("same", 7, 5), ("gaps", 9, 7), ("mixed", 5, 9), ("extreme", 511, 256)]

expected = {}
with open(os.path.join(folder, "stimulus.txt"), "w") as stimulus:
    stimulus.write(f"{len(FIELD_PLAN)}\n")
    for field, (mode, width, height) in enumerate(FIELD_PLAN):
        slots = make_field(mode, width, height)
        stimulus.write(f"{len(slots)}\n")
        sums = [[[0] * len(FIELDS) for _ in range(256)] for _ in range(2)]
        for entry in slots:
            if entry is None:
                stimulus.write("0 0 0 0 0 0 0 0 0 0 0\n")
                continue
            bx, by, x, y, vx, vy, label, resid, accumulate, last = entry
            stimulus.write(f"1 {bx} {by} {x} {y} {vx} {vy} {label} {resid} {accumulate} {last}\n")
            if accumulate:
                terms = (1, x, y, x * x, x * y, y * y, vx, vy, x * vx, y * vx, x * vy, y * vy, resid, resid * resid)
                for k, term in enumerate(terms):
                    sums[bx & 1][label][k] += term
        for pair in range(2):
            for address in range(256):
                expected[(field, pair, address)] = pack(sums[pair][address])

# ===============================================================
# Run and compare
# ===============================================================
here = os.path.dirname(os.path.abspath(__file__))
simulate("tb_sgt_moments", [os.path.join(RTL, "sgt_pkg.sv"), os.path.join(RTL, "sgt_product.sv"),
                            os.path.join(RTL, "sgt_sram_256x256.sv"), os.path.join(here, "fakeram7_256x256.sv"),
                            unit_source("sgt_moments.sv"), os.path.join(here, "tb_sgt_moments.sv")], folder)

passed = failed = 0
messages = []
seen = set()
with open(os.path.join(folder, "results.txt")) as results:
    for line in results:
        fields = line.split()
        if fields[0] == "pass_end":
            if int(fields[1]) == PASS_END_DELAY:
                passed += 1
            else:
                failed += 1
                messages.append(f"pass_end {fields[1]} cycles after the last block, expected {PASS_END_DELAY}")
            continue
        key = (int(fields[1]), int(fields[2]), int(fields[3]))
        seen.add(key)
        if int(fields[4], 16) == expected[key]:
            passed += 1
        else:
            failed += 1
            messages.append(f"field {key[0]} pair {key[1]} label {key[2]}: sums differ")
missing = len(expected) - len(seen)
if missing:
    failed += missing
    messages.append(f"{missing} words not read back")
finish("sgt_moments", passed, failed, messages)
