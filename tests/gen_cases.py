#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py  test cases from the reference model
# ---------------------------------------------------------------

import argparse
import random
import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from sgt_model import (                                     # noqa: E402
    COUNTERS, CONFIDENCE, FIELD_SIZE, LABEL, MERGE, REFIT, SPLIT,
    Config, Tracker, counter_values, decode_labeled_word, encode_motion_word,
)

CASES_DIR = ROOT / "tests" / "cases"


# ---------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------

@dataclass
class Rect:
    x:      int
    y:      int
    width:  int
    height: int
    vx:     int
    vy:     int
    noise:  int = 0
    step:   tuple = None

    def origin(self, field_index):
        dx, dy = self.step if self.step is not None else (self.vx // 16, self.vy // 16)
        return self.x + field_index * dx, self.y + field_index * dy


@dataclass
class Background:
    vx:     int = 0
    vy:     int = 0
    slopes: tuple = (0, 0, 0, 0)
    noise:  int = 0


@dataclass
class FieldScene:
    direction:    int
    vectors:      list
    sof_errors:   dict = field(default_factory=dict)
    beyond_clamp: dict = field(default_factory=dict)


def paint(width, height, background, rects, field_index, rng):
    a1, a2, a4, a5 = background.slopes
    vectors = []
    for by in range(height):
        row = []
        for bx in range(width):
            x = bx - (width >> 1)
            y = by - (height >> 1)
            vx = background.vx + ((a1 * x + a2 * y) >> 14)
            vy = background.vy + ((a4 * x + a5 * y) >> 14)
            row.append([vx, vy, background.noise])
        vectors.append(row)

    for rect in rects:
        x0, y0 = rect.origin(field_index)
        for by in range(max(0, y0), min(height, y0 + rect.height)):
            for bx in range(max(0, x0), min(width, x0 + rect.width)):
                vectors[by][bx] = [rect.vx, rect.vy, rect.noise]

    words = []
    for row in vectors:
        for vx, vy, noise in row:
            if noise:
                vx += rng.randint(-noise, noise)
                vy += rng.randint(-noise, noise)
            words.append((vx, vy, 0))
    return words


def mark_unreliable(vectors, width, rect, match):
    for by in range(rect.y, rect.y + rect.height):
        for bx in range(rect.x, rect.x + rect.width):
            vx, vy, _ = vectors[by * width + bx]
            vectors[by * width + bx] = (vx, vy, match)


# ---------------------------------------------------------------
# Register writes
# ---------------------------------------------------------------

def registers(width, height, accept=0x40, penalty=0x08, new_distance=0x010,
              match_limit=0xFF, min_count=4, split_residual=0xFF, split_count=0x40,
              merge_distance=0):
    return {
        FIELD_SIZE: height << 16 | width,
        LABEL:      new_distance << 16 | penalty << 8 | accept,
        CONFIDENCE: match_limit,
        REFIT:      min_count,
        SPLIT:      split_count << 16 | split_residual,
        MERGE:      merge_distance,
    }


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------

# Objects mostly start on the last block row of a grid row and on a grid column. The decided
# row then carries the first label down, so one allocation covers the whole object.

def case_workload(rng):
    width, height = 1920, 72
    background = Background(vy=64)
    rects = [
        Rect(x=64,   y=7,  width=96,  height=65, vx=0, vy=320),
        Rect(x=480,  y=11, width=160, height=61, vx=0, vy=-192),
        Rect(x=1600, y=7,  width=128, height=40, vx=0, vy=-64),
    ]
    vectors = paint(width, height, background, rects, 0, rng)
    regs = registers(width, height, accept=24, penalty=4, new_distance=16)
    return regs, [FieldScene(0, vectors)]


def case_stalls(rng):
    width, height = 37, 29
    regs = registers(width, height, accept=20, penalty=6, new_distance=24,
                       match_limit=200, min_count=2, merge_distance=4)
    layouts = (
        ((4, 7), (20, 11), (8, 23)),
        ((24, 7), (4, 7), (16, 23)),
    )
    fields = []
    for direction, origins in enumerate(layouts):
        sign = 1 - 2 * direction
        background = Background(vx=32 * sign, vy=16, slopes=(2400, 0, 0, 1800), noise=1)
        (x1, y1), (x2, y2), (x3, y3) = origins
        rects = [
            Rect(x=x1, y=y1, width=8,  height=8,          vx=sign * 160,  vy=sign * 48, noise=2),
            Rect(x=x2, y=y2, width=12, height=height - y2, vx=-sign * 208, vy=sign * 96),
            Rect(x=x3, y=y3, width=12, height=height - y3, vx=sign * 80,   vy=-sign * 240, noise=1),
        ]
        vectors = paint(width, height, background, rects, 0, rng)
        mark_unreliable(vectors, width, Rect(30, 2, 5, 3, 0, 0), 230)
        mark_unreliable(vectors, width, Rect(0, 20, 3, 4, 0, 0), 200)
        beyond_clamp = {
            width * 26 + 17: (3000, -2600),
            width * 27 + 36: (-4000, 2500),
        }
        sof_errors = {(0, width * 9 + 3): 1} if direction == 0 else {(0, 0): 0}
        fields.append(FieldScene(direction, vectors, sof_errors, beyond_clamp))
    return regs, fields


def case_objects(rng):
    width, height = 64, 48
    regs = registers(width, height, accept=32, penalty=8, new_distance=20,
                       match_limit=180, min_count=4, merge_distance=6)
    background = Background(vx=16, vy=0, slopes=(1024, 0, 0, 1024))
    wide = Rect(x=20, y=15, width=24, height=9, vx=-320, vy=160, step=(0, 0))
    distant = [
        Rect(x=bx, y=by, width=3, height=3, vx=vx, vy=vy, step=(0, 0))
        for bx, by, vx, vy in (
            (2, 30, 400, 0), (14, 30, -400, 64), (26, 30, 0, 480), (38, 30, 560, -80),
            (50, 30, -240, -400), (60, 30, 320, 320), (2, 40, -560, 0), (14, 40, 0, -480),
            (26, 40, 288, 448), (38, 40, -352, 256), (50, 40, 464, -320), (60, 40, -128, 512),
        )
    ]
    fields = [FieldScene(0, paint(width, height, background, [], 0, rng))]
    vectors = paint(width, height, background, [wide] + distant, 1, rng)
    mark_unreliable(vectors, width, Rect(6, 4, 8, 4, 0, 0), 180)
    mark_unreliable(vectors, width, Rect(48, 16, 4, 4, 0, 0), 255)
    mark_unreliable(vectors, width, Rect(39, 40, 2, 2, 0, 0), 200)
    fields.append(FieldScene(0, vectors))
    return regs, fields


def case_labels(rng):
    # One block row gives one map cell per label. Every vector stays below half a grid cell, so
    # the projection leaves each label in place.
    cells = 256
    width, height = 4 * cells, 1
    regs = registers(width, height, accept=1, penalty=0, new_distance=4, min_count=1)
    vectors = []
    for cell in range(cells):
        vx = ((3 * cell) % 16) * 4 - 30
        vy = (cell // 16) * 4 - 30
        vectors.extend([(vx, vy, 0)] * 4)
    fields = [FieldScene(0, list(vectors)) for _ in range(17)]
    return regs, fields


def case_range(rng, rows=14):
    width, height = 24, 80
    regs = registers(width, height, accept=24, penalty=4, new_distance=16)
    kept = rows * 64
    dropped = (rows + 1) * 64

    # The two objects of each column trade places, so the source cells at every landing cell
    # move away or are dropped, and no later source cell in raster order overwrites the label.
    rects = [
        Rect(x=4,  y=7,                  width=8, height=8, vx=0, vy=kept),
        Rect(x=4,  y=7 + 4 * rows,       width=8, height=8, vx=0, vy=-kept),
        Rect(x=16, y=7,                  width=8, height=8, vx=0, vy=dropped),
        Rect(x=16, y=7 + 4 * (rows + 1), width=8, height=8, vx=0, vy=-dropped),
    ]
    fields = [FieldScene(0, paint(width, height, Background(), [], 0, rng))]
    for index in range(2):
        fields.append(FieldScene(0, paint(width, height, Background(), rects, index, rng)))
    return regs, fields


def case_splitmerge(rng):
    width, height = 40, 32
    regs = registers(width, height, accept=64, penalty=8, new_distance=255,
                       split_residual=10, split_count=64)
    rects = [
        Rect(x=4,  y=7,  width=12, height=25, vx=400, vy=0, noise=48, step=(0, 0)),
        Rect(x=20, y=11, width=8,  height=21, vx=0, vy=480, step=(0, 0)),
        Rect(x=32, y=11, width=8,  height=21, vx=0, vy=480, step=(0, 0)),
    ]
    return regs, [FieldScene(0, paint(width, height, Background(), rects, 0, rng))]


def case_small(rng):
    width, height = 5, 3
    regs = registers(width, height, min_count=2)
    rects = [Rect(x=4, y=0, width=1, height=3, vx=-96, vy=32, step=(0, 0))]
    return regs, [FieldScene(0, paint(width, height, Background(vx=24, vy=-8), rects, 0, rng))]


CASES = {
    "workload":   case_workload,
    "stalls":     case_stalls,
    "objects":    case_objects,
    "labels":     case_labels,
    "range":      case_range,
    "splitmerge": case_splitmerge,
    "small":      case_small,
}


# ---------------------------------------------------------------
# Passes with the DMA's map rule
# ---------------------------------------------------------------

@dataclass
class CaseData:
    name:     str
    regs:     dict
    mf:       list = field(default_factory=list)
    lmi:      list = field(default_factory=list)
    lf:       list = field(default_factory=list)
    lmo:      list = field(default_factory=list)
    passes:   int = 0
    reports:  list = field(default_factory=list)
    counters: list = None


def motion_words(scene, pass_bit, rng):
    words = []
    for index, (vx, vy, match) in enumerate(scene.vectors):
        vx, vy = scene.beyond_clamp.get(index, (vx, vy))
        sof = scene.sof_errors.get((pass_bit, index), 1 if index == 0 else 0)
        tag = rng.getrandbits(21)
        words.append(encode_motion_word(vx, vy, match, sof, pass_bit, scene.direction, tag))
    return words


def build_case(name):
    rng = random.Random(f"sgt-{name}")
    regs, fields = CASES[name](rng)
    config = Config.from_registers(regs)
    map_size = config.grid_height * config.map_words
    data = CaseData(name, regs)
    tracker = Tracker()
    last_second = {}

    for scene in fields:
        first_map = None
        for pass_bit in (0, 1):
            if pass_bit == 0:
                lmi = last_second.get(scene.direction, [0] * map_size)
            else:
                lmi = first_map
            mf = motion_words(scene, pass_bit, rng)
            result = tracker.run_pass(regs, mf, lmi)
            if pass_bit == 0:
                first_map = result.lmo_words
            else:
                last_second[scene.direction] = result.lmo_words

            data.mf += mf
            data.lmi += lmi
            data.lf += result.lf_words
            data.lmo += result.lmo_words
            data.reports.append(result.report)
            data.passes += 1

    data.counters = counter_values(tracker)
    return data


# ---------------------------------------------------------------
# Case files
# ---------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(data, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    regs = [address << 32 | value for address, value in data.regs.items()]
    counts = [len(data.mf), len(data.lmi), len(data.lf), len(data.lmo), len(regs), data.passes]

    write_lines(folder / "counts.hex", counts, 8)
    write_lines(folder / "regs.hex", regs, 11)
    write_lines(folder / "mf.hex", data.mf, 16)
    write_lines(folder / "lmi.hex", data.lmi, 32)
    write_lines(folder / "lf.hex", data.lf, 10)
    write_lines(folder / "lmo.hex", data.lmo, 32)
    write_lines(folder / "counters.hex", data.counters, 8)
    (folder / "README.txt").write_text(
        "Generated by tests/gen_cases.py from the reference model; do not edit.\n")


def summary(data):
    kinds = [0] * 6
    for word in data.lf:
        kinds[decode_labeled_word(word)[2]] += 1
    histogram = " ".join(f"k{kind}={count}" for kind, count in enumerate(kinds))
    counters = " ".join(f"{name}={value}" for name, value in zip(COUNTERS, data.counters))
    return f"{data.name:<11} blocks {len(data.lf):>6}  passes {data.passes:>2}  {histogram}  {counters}"


def main():
    parser = argparse.ArgumentParser(description="write the test case folders")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--passes", action="store_true", help="print one line per pass too")
    args = parser.parse_args()

    for name in args.cases:
        data = build_case(name)
        write_case(data, args.out / name)
        print(summary(data))
        if args.passes:
            for number, report in enumerate(data.reports):
                print(f"    pass {number:>2} bit {report.pass_bit} dir {report.direction}"
                      f"  kinds {report.kinds}  free {len(report.free_labels)}"
                      f"  dropped {report.dropped}  rows {sorted(report.kept_rows.items())}"
                      f"  merges {report.merges}  splits {report.splits}  live {report.live_after}")


if __name__ == "__main__":
    main()
