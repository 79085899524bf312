#!/usr/bin/env python3
# ---------------------------------------------------------------
# test_model.py  self-checks of the model and the cases
# ---------------------------------------------------------------

import argparse
import random
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from sgt_model import (                                     # noqa: E402
    COUNTERS, FIELD_SIZE, REFIT, Config, Moments, Model, PassReport, Tracker,
    counter_values, decode_labeled_word, decode_motion_word, encode_motion_word,
    pack_map, sat16, tdiv, translation_model, unpack_map,
)
import gen_cases                                            # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"


# ---------------------------------------------------------------
# Case files
# ---------------------------------------------------------------

class Case:
    def __init__(self, folder):
        self.folder = Path(folder)
        counts = self.read("counts.hex")
        if len(counts) != 6:
            raise AssertionError(f"{folder}: counts.hex has {len(counts)} lines")
        writes = self.read("regs.hex", 11)
        self.regs = {}
        for word in writes:
            self.regs[word >> 32] = word & 0xFFFFFFFF
        self.mf = self.read("mf.hex", 16)
        self.lmi = self.read("lmi.hex", 32)
        self.lf = self.read("lf.hex", 10)
        self.lmo = self.read("lmo.hex", 32)
        self.counters = self.read("counters.hex", 8)
        self.passes = counts[5]

        sizes = [len(self.mf), len(self.lmi), len(self.lf), len(self.lmo), len(writes)]
        if counts[:5] != sizes:
            raise AssertionError(f"{folder}: counts.hex {counts[:5]} against files {sizes}")
        if len(self.counters) != len(COUNTERS):
            raise AssertionError(f"{folder}: counters.hex has {len(self.counters)} lines")

        self.config = Config.from_registers(self.regs)
        self.blocks = self.config.width * self.config.height
        self.map_size = self.config.grid_height * self.config.map_words
        field_words = (len(self.mf), len(self.lf))
        map_words = (len(self.lmi), len(self.lmo))
        if field_words != (self.passes * self.blocks,) * 2 or map_words != (self.passes * self.map_size,) * 2:
            raise AssertionError(f"{folder}: stream lengths do not fit {self.passes} passes")

    def read(self, name, digits=None):
        lines = (self.folder / name).read_text().split()
        if digits is not None:
            for line in lines:
                if len(line) != digits:
                    raise AssertionError(f"{self.folder}/{name}: word {line!r} is not {digits} digits")
        return [int(line, 16) for line in lines]

    def stream(self, words, size, number):
        return words[number * size:(number + 1) * size]

    def labeled(self, number):
        return [decode_labeled_word(word) for word in self.stream(self.lf, self.blocks, number)]

    def first_block(self, number):
        return decode_motion_word(self.mf[number * self.blocks])

    def counter(self, name):
        return self.counters[COUNTERS.index(name)]


def replay(case):
    tracker = Tracker()
    results = []
    for number in range(case.passes):
        mf = case.stream(case.mf, case.blocks, number)
        lmi = case.stream(case.lmi, case.map_size, number)
        results.append(tracker.run_pass(case.regs, mf, lmi))
    return results, counter_values(tracker)


# ---------------------------------------------------------------
# Checks of one case folder
# ---------------------------------------------------------------

def check_replay(case):
    results, counters = replay(case)
    for number, result in enumerate(results):
        expected = case.stream(case.lf, case.blocks, number)
        for index, (got, want) in enumerate(zip(result.lf_words, expected)):
            assert got == want, f"pass {number} block {index}: model {got:010x}, file {want:010x}"
        assert result.lmo_words == case.stream(case.lmo, case.map_size, number), f"pass {number}: lmo differs"
    assert counters == case.counters, f"counters: model {counters}, file {case.counters}"
    return results


def check_map_rule(case):
    last_second = {}
    first_map = None
    zeros = [0] * case.map_size
    for number in range(case.passes):
        block = case.first_block(number)
        lmi = case.stream(case.lmi, case.map_size, number)
        lmo = case.stream(case.lmo, case.map_size, number)
        if block.pass_bit == 0:
            assert lmi == last_second.get(block.direction, zeros), f"pass {number}: lmi breaks the map rule"
            first_map = lmo
        else:
            assert first_map is not None, f"pass {number}: second pass without a first"
            assert lmi == first_map, f"pass {number}: lmi is not the map of the first pass"
            last_second[block.direction] = lmo
            first_map = None


def check_stream_bits(case):
    for number in range(case.passes):
        first = case.first_block(number)
        for index in range(case.blocks):
            block = decode_motion_word(case.mf[number * case.blocks + index])
            assert (block.pass_bit, block.direction) == (first.pass_bit, first.direction), \
                f"pass {number} block {index}: pass or dir bits change inside the field"


def kinds_of(labeled):
    histogram = [0] * 6
    for _, _, kind, _ in labeled:
        histogram[kind] += 1
    return histogram


def reliable_refusals(case, number):
    count = 0
    for index, (_, _, kind, _) in enumerate(case.labeled(number)):
        block = decode_motion_word(case.mf[number * case.blocks + index])
        if kind in (4, 5) and block.match < case.config.match_limit:
            count += 1
    return count


def check_workload(case, results):
    assert (case.config.width, case.config.height) == (96, 1080), "workload field size"
    fields = [(case.first_block(n).direction, case.first_block(n).pass_bit) for n in range(case.passes)]
    assert fields == [(0, 0), (0, 1), (0, 0)], f"field order {fields}"
    vectors = {(block.vx, block.vy) for block in map(decode_motion_word, case.mf)}
    assert all(vx == 0 and vy % 64 == 0 for vx, vy in vectors), "motion is not whole grid rows"
    assert len(vectors) >= 3, "workload needs objects besides the background"
    for number in (1, 2):
        cells = unpack_map(case.stream(case.lmi, case.map_size, number), case.config)
        empty = sum(row.count(0) for row in cells)
        assert empty == 0, f"pass {number}: {empty} map cells without a label"


def check_stalls(case, results):
    assert case.config.width % 2 == 1, "stalls needs an odd width"
    fields = [(case.first_block(n).direction, case.first_block(n).pass_bit) for n in range(case.passes)]
    assert fields == [(0, 0), (0, 1), (1, 0), (1, 1), (1, 0), (1, 1)], f"field order {fields}"
    assert case.counter("SOF_ERRORS") > 0, "no sof error"
    assert case.counter("UNRELIABLE") > 0, "no unreliable block"
    raw = [word & 0xFFFF for word in case.mf]
    assert any(2047 < value < 0x10000 - 2048 for value in raw), "no clamped vector"
    for number in (0, 2):
        moving = {(b.vx, b.vy) for b in map(decode_motion_word, case.stream(case.mf, case.blocks, number))
                  if abs(b.vx) >= 64 or abs(b.vy) >= 64}
        assert len(moving) >= 3, f"pass {number}: fewer than three moving objects"


def check_objects(case, results):
    width = case.config.width
    allocated = [kinds_of(case.labeled(n))[3] for n in range(case.passes)]
    assert max(allocated) == 8, f"allocations per pass {allocated}"

    full = [n for n in range(case.passes) if allocated[n] == 8 and reliable_refusals(case, n) > 0]
    assert full, "no pass runs out of entries with reliable blocks refused"
    assert case.counter("REFUSED") > 0 and case.counter("UNRELIABLE") > 0, "no refused or unreliable block"

    limit = case.config.match_limit
    matches = {decode_motion_word(word).match for word in case.mf}
    assert limit in matches, "no block exactly at MATCH_LIMIT"

    wide = None
    for number in range(case.passes):
        labeled = case.labeled(number)
        for index, (label, _, kind, _) in enumerate(labeled):
            if kind != 3 or index % width == 0:
                continue
            run = 1
            while (index + run) % width and labeled[index + run][0] == label \
                    and labeled[index + run][2] == 2:
                run += 1
            if run > 16 and (index + run) % width:
                wide = (number, index, run, label)
                break
        if wide:
            break
    assert wide, "no allocation continued over more than 16 blocks"

    number, index, run, label = wide
    labeled = case.labeled(number)
    below = {labeled[index + row * width + column][0] for row in range(1, 5) for column in range(run)}
    assert below == {label}, f"wide object carries labels {sorted(below)}"
    assert number + 1 < case.passes, "wide object appears in the last pass"
    following = {label for label, _, _, _ in case.labeled(number + 1)[index:index + 4 * width]}
    assert label in following, "wide object label lost in the second pass"


def check_labels(case, results):
    assert case.regs[REFIT] & 0xFFFF == 1, "labels runs with MIN_COUNT 1"
    assert case.counter("LIVE") == 255, f"LIVE is {case.counter('LIVE')}"
    full = [n for n in range(case.passes)
            if len(set(unpack_map(case.stream(case.lmo, case.map_size, n), case.config)[0]) - {0}) == 255]
    assert full, "no map holds all 255 labels"
    starved = [n for n in range(case.passes)
               if not results[n].report.free_labels and reliable_refusals(case, n) > 0]
    assert starved, "no reliable block was refused for lack of a free label"


def check_range(case, results):
    config = case.config
    assert config.grid_height > 16, "range needs a field taller than the projector lead"
    tracker = Tracker()
    followed = set()
    dropped = set()
    drops = 0

    for number, result in enumerate(results):
        block = case.first_block(number)
        history = list(tracker.history[block.direction])
        lmi = case.stream(case.lmi, case.map_size, number)
        tracker.run_pass(case.regs, case.stream(case.mf, case.blocks, number), lmi)
        report = result.report
        assert all(abs(dgy) <= 14 for dgy in report.kept_rows), f"pass {number} kept rows {sorted(report.kept_rows)}"
        if block.pass_bit:
            continue

        # Every source cell is projected again here, so the drop count does not rest on the model's.
        source = unpack_map(lmi, config)
        labeled = case.labeled(number)
        counted = 0
        for gy, row in enumerate(source):
            for gx, label in enumerate(row):
                if not label:
                    continue
                xc = 4 * gx + 2 - (config.width >> 1)
                yc = 4 * gy + 2 - (config.height >> 1)
                px, py = history[label].predict(xc, yc)
                tx = gx + ((px + 32) >> 6)
                ty = gy + ((py + 32) >> 6)
                dgy = ty - gy
                inside = 0 <= tx < config.grid_width and 0 <= ty < config.grid_height
                if not inside or abs(dgy) > 14:
                    counted += 1
                if not inside:
                    continue
                landed, _, kind, _ = labeled[4 * ty * config.width + 4 * tx]
                if abs(dgy) == 14 and label not in source[ty] and landed == label and kind in (0, 1):
                    followed.add(dgy)
                if abs(dgy) == 15 and landed != label:
                    dropped.add(dgy)
        assert counted == report.dropped, f"pass {number}: {counted} drops expected, model {report.dropped}"
        drops += counted

    assert followed == {-14, 14}, f"labels taken at the destination of a 14-row move only for {sorted(followed)}"
    assert dropped == {-15, 15}, f"15-row moves dropped inside the field only for {sorted(dropped)}"
    assert case.counter("DROPPED") == drops, f"DROPPED is {case.counter('DROPPED')}, {drops} drops expected"


def check_splitmerge(case, results):
    assert case.counter("SPLITS") > 0 and case.counter("MERGES") > 0, "no split or no merge"
    first, second = results[0].report, results[1].report
    second_labels = {label for label, _, _, _ in case.labeled(1)}
    first_map = unpack_map(case.stream(case.lmo, case.map_size, 0), case.config)
    first_cells = {cell for row in first_map for cell in row}
    assert any(child in second_labels for _, child in first.splits), "no split child in the second pass"
    merged = [(j, i) for j, i in first.merges if j in first_cells]
    assert merged, "no merged label in the first map"
    for j, i in merged:
        assert i in second_labels, f"merge target {i} unused in the second pass"


def check_small(case, results):
    assert case.blocks <= 16 and case.passes == 2, "small is one tiny field of two passes"


# ---------------------------------------------------------------
# Lanes of every decision
# ---------------------------------------------------------------

# Score (cost, label, residual) of every lane of every block, and the models after every refit
class LaneRecorder(Tracker):
    def __init__(self):
        super().__init__()
        self.lanes = []
        self.refits = []

    def select(self, lanes):
        self.lanes.append(list(lanes))
        return Tracker.select(lanes)

    def run_pass(self, registers, mf_words, lmi_words):
        result = super().run_pass(registers, mf_words, lmi_words)
        self.refits.append(list(self.models))
        return result


def record_lanes(case):
    tracker = LaneRecorder()
    for number in range(case.passes):
        tracker.run_pass(case.regs, case.stream(case.mf, case.blocks, number),
                         case.stream(case.lmi, case.map_size, number))
    return tracker


# Lane and score of the label taken by every block of kinds 0, 1 and 4
def decided_lanes(case, tracker):
    decided = []
    for index, word in enumerate(case.lf):
        label, _, kind, _ = decode_labeled_word(word)
        if kind in (0, 1, 4):
            lanes = tracker.lanes[index]
            lane = [score[1] for score in lanes].index(label)
            decided.append((index, lane, lanes[lane]))
    return decided


def check_mosaic(case, results):
    config = case.config
    assert config.grid_width > 16 and config.width % 2 == 1, "mosaic needs two map words a row and an odd width"
    tracker = record_lanes(case)
    decided = decided_lanes(case, tracker)

    # Every lane takes labels, labels above 127 and scores of 128 and more
    for lane in range(8):
        taken = [score for _, number, score in decided if number == lane]
        assert len(taken) >= 100, f"lane {lane} decides {len(taken)} blocks"
        assert any(label > 127 for _, label, _ in taken), f"lane {lane} never decides a label above 127"
        assert sum(cost >= 128 for cost, _, _ in taken) >= 10, f"lane {lane} decides few costs of 128 or more"
        assert sum(r >= 128 for _, _, r in taken) >= 10, f"lane {lane} decides few residuals of 128 or more"

    # Ties of the two cheapest lanes, also among the upper lanes
    ties = set()
    for lanes in tracker.lanes:
        ranked = sorted(range(len(lanes)), key=lambda lane: (lanes[lane][0], lane))
        if len(lanes) > 1 and lanes[ranked[0]][0] == lanes[ranked[1]][0]:
            ties.add((ranked[0], ranked[1]))
    assert len(ties) >= 20 and any(first >= 4 for first, _ in ties), f"cost ties only between lanes {sorted(ties)}"
    counts = {len(lanes) for lanes in tracker.lanes}
    assert counts == set(range(9)), f"blocks with {sorted(counts)} valid lanes only"

    # Saturated slopes and large offsets in the models that the lanes use
    models = [model for state in tracker.refits for model in state if model.live]
    assert any(max(map(abs, model.a[1:3] + model.a[4:6])) >= 32767 for model in models), "no saturated slope"
    assert any(max(abs(model.a[0]), abs(model.a[3])) >= 1024 for model in models), "no offset of 1024 or more"

    # Refits with eight split children, and a merge scan stopped at its sixteenth merge
    assert max(len(result.report.splits) for result in results) == 8, "no refit with eight split children"
    capped = [number for number, result in enumerate(results) if len(result.report.merges) == 16]
    assert capped, "no refit with sixteen merges"
    after = tracker.refits[capped[0]]
    distance = config.merge_distance
    equal = [(j, i) for j in range(2, 256) for i in range(1, j)
             if after[j].live and after[i].live and Tracker.model_distance(after[i], after[j]) <= distance]
    assert equal, "the sixteenth merge left no pair of equal models"

    # Allocated labels in the map 15 and 16 blocks later
    seen = 0
    for number, result in enumerate(results):
        base = number * case.blocks
        for label, bx, by in result.report.allocations:
            index = by * config.width + bx
            costs = []
            for offset in (15, 16):
                lanes = tracker.lanes[base + index + offset]
                costs += [cost for cost, candidate, _ in lanes if candidate == label]
            if len(costs) == 2 and index % 2 == 1 and costs[0] == 255 and costs[1] < 255:
                seen += 1
    assert seen >= 2, f"{seen} allocations seen in the map 15 and 16 blocks later"


def check_refit(case, results):
    config = case.config
    assert (config.width, config.height, case.passes) == (128, 64, 4), "refit is two fields of 128 x 64 blocks"
    tracker = record_lanes(case)
    segment = [(bx, by) for by in range(16, 32) for bx in range(40, 64)]

    # Parameters of the exactly affine segment, from the vectors alone
    vectors = {}
    for bx, by in segment:
        block = decode_motion_word(case.mf[2 * case.blocks + by * config.width + bx])
        vectors[(bx - 64, by - 32)] = (block.vx, block.vy)
    x0, y0 = -24, -16
    vx, vy = vectors[(x0, y0)]
    slopes = (vectors[(x0 + 1, y0)][0] - vx, vectors[(x0, y0 + 1)][0] - vx,
              vectors[(x0 + 1, y0)][1] - vy, vectors[(x0, y0 + 1)][1] - vy)
    for (x, y), vector in vectors.items():
        assert vector == (vx + slopes[0] * (x - x0) + slopes[1] * (y - y0),
                          vy + slopes[2] * (x - x0) + slopes[3] * (y - y0)), f"segment not affine at {x}, {y}"
    assert slopes == (1, -1, 1, 1), f"segment slopes {slopes}"
    exact = (vx - slopes[0] * x0 - slopes[1] * y0, slopes[0] << 14, slopes[1] << 14,
             vy - slopes[2] * x0 - slopes[3] * y0, slopes[2] << 14, slopes[3] << 14)

    # One label over the segment in pass 1 of the second field, fitted exactly and scoring every block alike
    labeled = case.labeled(3)
    labels = {labeled[by * config.width + bx][0] for bx, by in segment}
    assert len(labels) == 1, f"segment carries labels {sorted(labels)} in the last pass"
    label = labels.pop()
    model = tracker.refits[2][label]
    assert model.live and model.a == exact, f"label {label} refitted to {model.a}, least squares {exact}"
    # The first column pays the penalty for leaving the background label.
    costs = {labeled[by * config.width + bx][1] for bx, by in segment if bx > 40}
    assert len(costs) == 1, f"segment blocks scored at costs {sorted(costs)}"


def check_window(case, results):
    config = case.config
    assert config.grid_height > 32 and config.map_words >= 5, "window needs 33 grid rows and five map words"
    for number in range(case.passes):
        cells = unpack_map(case.stream(case.lmi, case.map_size, number), config)
        labels = {label for row in cells for label in row} - {0}
        assert len(labels) >= 200, f"pass {number} maps only {len(labels)} labels"
    kept = set()
    for result in results:
        kept |= set(result.report.kept_rows)
    assert {-14, 14} <= kept, f"projections kept at {sorted(kept)}"
    assert case.counter("DROPPED") > 0, "no projection dropped"


PURPOSE = {
    "workload":   check_workload,
    "stalls":     check_stalls,
    "objects":    check_objects,
    "labels":     check_labels,
    "range":      check_range,
    "splitmerge": check_splitmerge,
    "small":      check_small,
    "mosaic":     check_mosaic,
    "window":     check_window,
    "refit":      check_refit,
}


def check_case(name, folder):
    case = Case(folder)
    readme = (case.folder / "README.txt").read_text().strip().splitlines()
    assert len(readme) == 1 and "tests/gen_cases.py" in readme[0], "README.txt does not name the generator"
    check_stream_bits(case)
    if name not in gen_cases.BUILDERS:
        check_map_rule(case)
    results = check_replay(case)
    PURPOSE[name](case, results)


# ---------------------------------------------------------------
# Model checks
# ---------------------------------------------------------------

def test_arithmetic():
    assert tdiv(7, 2) == 3 and tdiv(-7, 2) == -3 and tdiv(7, -2) == -3 and tdiv(-7, -2) == 3
    assert sat16(40000) == 32767 and sat16(-40000) == -32768 and sat16(-5) == -5
    model = Model(a=(10, 1 << 13, 0, -3, 0, -(1 << 14)), res=0, live=True)
    assert model.predict(-3, 5) == (10 + (-3 >> 1), -3 - 5)


def test_words():
    word = encode_motion_word(-5000, 3000, 200, 1, 1, 0, 0x1ABCDE)
    block = decode_motion_word(word)
    assert (block.vx, block.vy, block.match, block.sof, block.pass_bit, block.direction, block.tag) == \
        (-2048, 2047, 200, 1, 1, 0, 0x1ABCDE)
    config = Config.from_registers({FIELD_SIZE: 1 << 16 | 70})
    cells = [[(gx * 7) % 256 for gx in range(config.grid_width)]]
    words = pack_map(cells, config)
    assert len(words) == 2 and words[1] >> 16 == 0
    assert unpack_map(words, config) == cells


def test_refit_recovers_affine_field():
    moments = Moments()
    for y in range(-6, 7, 2):
        for x in range(-8, 9, 4):
            moments.add(x, y, 10 + x // 4 + y // 2, -7 - x // 2, 3)
    config = Config.from_registers({})
    model, means = Tracker.fit(config, moments.sums, Model())
    assert model.a == (10, 1 << 12, 1 << 13, -7, -(1 << 13), 0)
    assert model.res == 3 and model.hist == 0 and model.live and means == (10, -7)


def test_refit_on_a_line_keeps_translation():
    moments = Moments()
    for x in range(5):
        moments.add(x, 2, 40 + x, 8, 0)
    model, _ = Tracker.fit(Config.from_registers({}), moments.sums, translation_model(20, 0))
    assert model.a[1:3] == (0, 0) and model.a[4:] == (0, 0)
    assert model.a[0] == 42 and model.a[3] == 8 and model.hist == (22 + 8) >> 2


def affine_segment(bx0, by0, side, a, width=1920, height=1080):
    moments = Moments()
    for by in range(by0, by0 + side):
        for bx in range(bx0, bx0 + side):
            x = bx - (width >> 1)
            y = by - (height >> 1)
            moments.add(x, y, a[0] + ((a[1] * x + a[2] * y) >> 14), a[3] + ((a[4] * x + a[5] * y) >> 14), 0)
    return moments


def test_refit_away_from_centre():
    moments = affine_segment(900, 500, 8, (70, 1 << 14, 0, 45, 0, 1 << 14))
    assert moments.sums[:8] == [64, -3616, -2336, 204640, 131984, 85600, 864, 544]
    model, means = Tracker.fit(Config.from_registers({}), moments.sums, Model())
    assert model.a == (70, 1 << 14, 0, 45, 0, 1 << 14), f"refit gave {model.a}"
    assert means == (13, 8)


def test_refit_of_random_affine_segments():
    # With whole quarter-pixel slopes each slope numerator is the slope times det and each offset dividend a
    # multiple of n*2^14, so no division truncates and the parameters must come back unchanged.
    rng = random.Random(23)
    config = Config.from_registers({})
    wrong = []
    for _ in range(200):
        side = rng.randint(8, 32)
        bx0 = rng.randrange(1920 - side + 1)
        by0 = rng.randrange(1080 - side + 1)
        x = (bx0 - 960, bx0 - 960 + side - 1)
        y = (by0 - 540, by0 - 540 + side - 1)
        slopes = [rng.randint(-2, 1) for _ in range(4)]
        offsets = []
        for kx, ky in (slopes[:2], slopes[2:]):
            low = min(kx * x[0], kx * x[1]) + min(ky * y[0], ky * y[1])
            high = max(kx * x[0], kx * x[1]) + max(ky * y[0], ky * y[1])
            offsets.append(rng.randint(-2048 - low, 2047 - high))
        a = (offsets[0], slopes[0] << 14, slopes[1] << 14, offsets[1], slopes[2] << 14, slopes[3] << 14)
        model, _ = Tracker.fit(config, affine_segment(bx0, by0, side, a).sums, Model())
        if model.a != a:
            wrong.append((bx0, by0, side, a, model.a))
    assert not wrong, f"{len(wrong)} of 200 segments refitted wrongly, first {wrong[0]}"


def run_single_pass(tracker, width, height, vectors, lmi_cells, pass_bit=0, **fields):
    regs = gen_cases.registers(width, height, **fields)
    config = Config.from_registers(regs)
    mf = [encode_motion_word(vx, vy, match, 1 if i == 0 else 0, pass_bit, 0, i)
          for i, (vx, vy, match) in enumerate(vectors)]
    return tracker.run_pass(regs, mf, pack_map(lmi_cells, config))


def test_first_row_allocates_then_continues():
    tracker = Tracker()
    result = run_single_pass(tracker, 20, 1, [(48, -16, 0)] * 20, [[0] * 5])
    words = [decode_labeled_word(word) for word in result.lf_words]
    assert words[0][:3] == (1, 255, 3)
    assert all(word[:3] == (1, 255, 2) for word in words[1:])
    assert tracker.counters["ALLOCATED"] == 1 and tracker.counters["CONTINUED"] == 19
    assert tracker.models[1].a == (48, 0, 0, -16, 0, 0) and tracker.counters["LIVE"] == 1


def test_penalty_keeps_left_label():
    tracker = Tracker()
    tracker.history[0][1] = translation_model(0, 0)
    tracker.history[0][2] = translation_model(31, 0)
    vectors = [(vx, 0, 0) for vx in (0, 16, 20, 24, 28, 0, 16, 31)]
    result = run_single_pass(tracker, 8, 1, vectors, [[1, 2]], accept=10, penalty=4)
    words = [decode_labeled_word(word)[:3] for word in result.lf_words]
    assert words == [(1, 4, 0), (1, 4, 1), (1, 5, 1), (2, 5, 0),
                     (2, 0, 0), (1, 4, 0), (1, 4, 1), (2, 4, 0)]


def test_projection_range_and_order():
    tracker = Tracker()
    tracker.history[0][3] = translation_model(0, 14 * 64)
    tracker.history[0][4] = translation_model(0, 15 * 64 - 32)
    tracker.history[0][5] = translation_model(-64, 0)
    config = Config.from_registers(gen_cases.registers(8, 64))
    cells = [[0, 0] for _ in range(config.grid_height)]
    cells[0] = [3, 4]
    cells[14] = [0, 5]
    report = PassReport(0, 0, [])
    window = tracker.project(config, 0, 0, pack_map(cells, config), report)
    assert report.kept_rows == {14: 1, 0: 1} and report.dropped == 1
    assert window[14] == [5, 0] and window[15] == [0, 0]
    assert sum(map(sum, window)) == 5


def test_merge_and_split_tables():
    tracker = Tracker()
    config = Config.from_registers(gen_cases.registers(4, 4, merge_distance=2))
    tracker.models[2] = Model(a=(10, 0, 0, 5, 0, 0), res=0, live=True)
    tracker.models[6] = Model(a=(11, 16, 0, 5, 0, 0), res=0, live=True)
    tracker.models[7] = Model(a=(11, 48, 0, 5, 0, 0), res=0, live=True)
    report = PassReport(0, 0, [])
    tracker.merge(config, report)
    assert report.merges == [(6, 2)] and not tracker.models[6].live and tracker.models[7].live
    tracker.split([(7, (-3, 9))], report)
    assert tracker.split_table == [(7, 1)] and tracker.models[1].a == (-3, 0, 0, 9, 0, 0)
    assert tracker.counters["MERGES"] == 1 and tracker.counters["SPLITS"] == 1


def test_generator_is_deterministic():
    first = gen_cases.build_case("splitmerge")
    second = gen_cases.build_case("splitmerge")
    assert first.mf == second.mf and first.lf == second.lf and first.counters == second.counters


def make_case_test(name):
    def test():
        check_case(name, CASES_DIR / name)
    test.__name__ = f"test_case_{name}"
    return test


for _name in PURPOSE:
    globals()[f"test_case_{_name}"] = make_case_test(_name)


def test_short_field_case():
    # A field shorter than the projector lead starts labeling only after its last source row.
    short = []
    for folder in sorted(path for path in CASES_DIR.iterdir() if path.is_dir()):
        case = Case(folder)
        if case.config.grid_height < 16 and any(case.lmi):
            short.append(folder.name)
    assert short, "no case projects a map in a field shorter than the projector lead"


# ---------------------------------------------------------------
# Plain runner
# ---------------------------------------------------------------

# To see a check fail, run it on an altered copy of a case under build/. Setting the DROPPED
# line of a copy of range/counters.hex to 0 fails the replay. A copy of range built with objects
# moving 13 and 14 grid rows instead of 14 and 15 fails the range check:
#   PYTHONPATH=tests python3 -c 'import functools, gen_cases
#   gen_cases.CASES["range"] = functools.partial(gen_cases.case_range, rows=13)
#   gen_cases.main()' range --out build/range/rows_13
#   python3 tests/test_model.py --case range build/range/rows_13/range

def main():
    parser = argparse.ArgumentParser(description="run the model checks")
    parser.add_argument("--case", help="check one case folder against the purpose of this case name")
    parser.add_argument("folder", nargs="?", type=Path)
    args = parser.parse_args()

    if args.case:
        tests = [(f"case {args.case} {args.folder}", lambda: check_case(args.case, args.folder))]
    else:
        tests = [(name, function) for name, function in globals().items()
                 if name.startswith("test_") and callable(function)]

    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
