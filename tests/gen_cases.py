#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py  test cases from the reference model
# ---------------------------------------------------------------

import argparse
import copy
import random
import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from sgt_model import (                                     # noqa: E402
    COUNTERS, CONFIDENCE, ENTRIES, FIELD_SIZE, LABEL, LABELS, MERGE, REFIT, SPLIT,
    Config, PassReport, Tracker, counter_values, decode_labeled_word, encode_motion_word, pack_map,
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
    slopes: tuple = (0, 0, 0, 0)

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
    passes:       tuple = (0, 1)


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
        a1, a2, a4, a5 = rect.slopes
        for by in range(max(0, y0), min(height, y0 + rect.height)):
            for bx in range(max(0, x0), min(width, x0 + rect.width)):
                x = bx - (width >> 1)
                y = by - (height >> 1)
                vx = rect.vx + ((a1 * x + a2 * y) >> 14)
                vy = rect.vy + ((a4 * x + a5 * y) >> 14)
                vectors[by][bx] = [vx, vy, rect.noise]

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

# The workload has the full 8K height, so that the projector's lead takes the share of a pass that it
# takes at 8K. At 96 blocks no block waits for its decided row, which a narrower field does at every
# grid row. The second field starts from the map of the first and stops after its first pass, which
# keeps the files under 9 MB.

WORKLOAD_WIDTH  = 96
WORKLOAD_HEIGHT = 1080


def case_workload(rng):
    width, height = WORKLOAD_WIDTH, WORKLOAD_HEIGHT
    background = Background(vy=64)
    rects = [
        Rect(x=8,  y=103, width=24, height=120, vx=0, vy=320),
        Rect(x=40, y=399, width=32, height=200, vx=0, vy=-192),
        Rect(x=16, y=707, width=40, height=160, vx=0, vy=-64),
        Rect(x=48, y=911, width=24, height=150, vx=0, vy=128),
    ]
    regs = registers(width, height, accept=24, penalty=4, new_distance=16)
    fields = [
        FieldScene(0, paint(width, height, background, rects, 0, rng)),
        FieldScene(0, paint(width, height, background, rects, 1, rng), passes=(0,)),
    ]
    return regs, fields


def case_stalls(rng):
    width, height = 37, 29
    regs = registers(width, height, accept=20, penalty=6, new_distance=24,
                       match_limit=200, min_count=2, merge_distance=4)
    # The second backward field reads the history that the first one wrote, so a history write in the
    # wrong direction shows at the ports.
    layouts = (
        (0, ((4, 7), (20, 11), (8, 23))),
        (1, ((24, 7), (4, 7), (16, 23))),
        (1, ((24, 7), (4, 7), (16, 23))),
    )
    fields = []
    for direction, origins in layouts:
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


def case_refit(rng):
    # The segment of the second field lies away from the field centre and has whole slopes, so its
    # least-squares model is exact. Block rows 16 to 18 allocate a label each, and the decided row carries
    # the label of row 19 down to row 31. Its refit scores every block of the segment alike in pass 1.
    width, height = 128, 64
    regs = registers(width, height, accept=24, penalty=4, new_distance=48)
    segment = Rect(x=40, y=16, width=24, height=16, vx=200, vy=-120, step=(0, 0),
                   slopes=(16384, -16384, 16384, 16384))
    fields = [
        FieldScene(0, paint(width, height, Background(), [], 0, rng)),
        FieldScene(0, paint(width, height, Background(), [segment], 1, rng)),
    ]
    return regs, fields


CASES = {
    "workload":   case_workload,
    "stalls":     case_stalls,
    "objects":    case_objects,
    "labels":     case_labels,
    "range":      case_range,
    "splitmerge": case_splitmerge,
    "small":      case_small,
    "refit":      case_refit,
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

    def play(self, tracker, mf, lmi):
        result = tracker.run_pass(self.regs, mf, lmi)
        self.mf += mf
        self.lmi += lmi
        self.lf += result.lf_words
        self.lmo += result.lmo_words
        self.reports.append(result.report)
        self.passes += 1
        return result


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
    if name in BUILDERS:
        return BUILDERS[name](rng)
    regs, fields = CASES[name](rng)
    config = Config.from_registers(regs)
    map_size = config.grid_height * config.map_words
    data = CaseData(name, regs)
    tracker = Tracker()
    last_second = {}

    for scene in fields:
        first_map = None
        for pass_bit in scene.passes:
            if pass_bit == 0:
                lmi = last_second.get(scene.direction, [0] * map_size)
            else:
                lmi = first_map
            mf = motion_words(scene, pass_bit, rng)
            result = data.play(tracker, mf, lmi)
            if pass_bit == 0:
                first_map = result.lmo_words
            else:
                last_second[scene.direction] = result.lmo_words

    data.counters = counter_values(tracker)
    return data


# ---------------------------------------------------------------
# Mosaic of live labels
# ---------------------------------------------------------------

# The mosaic case writes its own label maps instead of following the DMA's rule. Every label first
# gets a home cell with a translation of its own. Eight cells a pass allocate on their last block
# row only, the rest of every unlabeled cell being unreliable, and each split child of a first
# pass is handed a cell of its own in the second. Once 150 labels are live, the last two fields
# scatter them over the map and draw every block's vector from one of its candidates.

MOSAIC_WIDTH   = 67
MOSAIC_HEIGHT  = 48
MOSAIC_LABELS  = 150
SPACING        = 20
REACH          = 31
TWIN_VECTOR    = (3, -5)
UNRELIABLE     = 255

NEIGHBOURS    = tuple((dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1) if (dx, dy) != (0, 0))
CHILD_OFFSETS = ((2, 0), (0, 2), (-2, 0), (0, -2), (1, 1), (-1, 1), (1, -1), (-1, -1), (3, 0), (0, 3))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def clamp_vector(vx, vy):
    return max(-2048, min(2047, vx)), max(-2048, min(2047, vy))


class MosaicCase:
    def __init__(self, rng):
        self.rng = rng
        self.regs = registers(MOSAIC_WIDTH, MOSAIC_HEIGHT, accept=4, penalty=2, new_distance=8,
                              match_limit=128, min_count=1, split_residual=0, split_count=12)
        self.config = Config.from_registers(self.regs)
        self.columns = self.config.grid_width
        self.rows = self.config.grid_height
        self.cells = [(gx, gy) for gy in range(self.rows) for gx in range(self.columns)]
        self.twins = [(gx, gy) for gy in (1, 3, 5) for gx in range(1, self.columns, 3)]
        self.vector = {}
        self.home = {}
        self.tracker = Tracker()
        self.data = CaseData("mosaic", self.regs)
        self.draw_vectors()

    # -----------------------------------------------------------
    # Cell vectors
    # -----------------------------------------------------------

    def neighbours(self, cell):
        gx, gy = cell
        for dx, dy in NEIGHBOURS:
            if 0 <= gx + dx < self.columns and 0 <= gy + dy < self.rows:
                yield gx + dx, gy + dy

    def spaced(self, cell, vector):
        if max(abs(vector[0]), abs(vector[1])) > REACH:
            return False
        if any(other != cell and used == vector for other, used in self.vector.items()):
            return False
        return all(distance(vector, self.vector[other]) >= SPACING
                   for other in self.neighbours(cell) if other in self.vector)

    def draw_vectors(self):
        # Twins stay within 3 of one vector, which every block of theirs takes in the mosaic.
        offsets = [(i, j) for i in range(-3, 4) for j in range(-3, 4) if abs(i) + abs(j) <= 3]
        self.rng.shuffle(offsets)
        for cell, (i, j) in zip(self.twins, offsets):
            self.vector[cell] = (TWIN_VECTOR[0] + i, TWIN_VECTOR[1] + j)
        for cell in self.cells:
            while cell not in self.vector:
                vector = (self.rng.randint(-REACH, REACH), self.rng.randint(-REACH, REACH))
                if self.spaced(cell, vector):
                    self.vector[cell] = vector

    # -----------------------------------------------------------
    # Stream words
    # -----------------------------------------------------------

    def motion(self, pass_bit, vectors, matches):
        words = []
        for index, ((vx, vy), match) in enumerate(zip(vectors, matches)):
            tag = self.rng.getrandbits(21)
            words.append(encode_motion_word(vx, vy, match, 1 if index == 0 else 0, pass_bit, 0, tag))
        return words

    def label_map(self, labels):
        cells = [[labels.get((gx, gy), 0) for gx in range(self.columns)] for gy in range(self.rows)]
        return pack_map(cells, self.config)

    def block_cells(self):
        for by in range(self.config.height):
            for bx in range(self.config.width):
                yield bx, by, (bx >> 2, by >> 2)

    # -----------------------------------------------------------
    # Build-up
    # -----------------------------------------------------------

    def place_children(self, children, pending):
        placed = {}
        for number, (_, child) in enumerate(children):
            model = self.tracker.models[child]
            for step in range(len(CHILD_OFFSETS)):
                ox, oy = CHILD_OFFSETS[(number + step) % len(CHILD_OFFSETS)]
                vector = (model.a[0] + ox, model.a[3] + oy)
                cell = next((cell for cell in reversed(pending)
                             if cell not in placed and cell not in self.twins and self.spaced(cell, vector)), None)
                if cell is not None:
                    self.vector[cell] = vector
                    placed[cell] = child
                    break
            else:
                raise RuntimeError(f"mosaic: no cell for child {child}")
        return placed

    def build_pass(self, pass_bit, children):
        width = self.config.width
        if pass_bit == 0:
            free = [label for label in range(1, LABELS) if not self.tracker.history[0][label].live][:ENTRIES]
        else:
            free = list(self.tracker.free_list)
        pending = [cell for cell in self.cells if cell not in self.home]
        placed = self.place_children(children, pending)

        # An allocation in the last cell of a grid row is followed 15 and 16 blocks later by two
        # blocks of the cell below the fourth column. That cell is kept from allocating, holds the
        # new label in the map and gives both blocks the allocating vector.
        designated = []
        shown = {}
        for cell in pending:
            if len(designated) == len(free):
                break
            if cell in placed or cell in shown:
                continue
            designated.append(cell)
            below = (3, cell[1] + 1)
            if cell[0] == self.columns - 1 and below in pending and below not in placed:
                shown[below] = cell
        labels = dict(self.home)
        labels.update(placed)

        vectors = []
        matches = []
        for bx, by, cell in self.block_cells():
            vectors.append(self.vector[cell])
            reliable = cell in labels or (cell in designated and by % 4 == 3)
            matches.append(0 if reliable else UNRELIABLE)

        for below, (gx, gy) in shown.items():
            if (gx, gy) not in designated or below in designated:
                continue
            allocation = (4 * gy + 3) * width + 4 * gx
            for index in (allocation + 15, allocation + 16):
                vectors[index] = self.vector[(gx, gy)]
            labels[below] = free[designated.index((gx, gy))]

        result = self.data.play(self.tracker, self.motion(pass_bit, vectors, matches), self.label_map(labels))

        expected = [(free[number], 4 * gx, 4 * gy + 3) for number, (gx, gy) in enumerate(designated)]
        if result.report.allocations != expected:
            raise RuntimeError(f"mosaic pass {self.data.passes}: allocations {result.report.allocations}, "
                               f"expected {expected}")
        for number, cell in enumerate(designated):
            self.home[cell] = free[number]
        self.home.update(placed)
        lost = [label for label in self.home.values() if not self.tracker.models[label].live]
        if lost:
            raise RuntimeError(f"mosaic pass {self.data.passes}: labels {lost} lost their models")

    def build_up(self):
        while sum(model.live for model in self.tracker.models) < MOSAIC_LABELS:
            self.build_pass(0, [])
            self.build_pass(1, list(self.tracker.split_table))

    # -----------------------------------------------------------
    # Mosaic passes
    # -----------------------------------------------------------

    # Every label once and some twice, six cells empty and six with a free label
    def scatter(self, labels, fixed, avoid):
        rng = self.rng
        cells = [cell for cell in self.cells if cell not in fixed]
        rng.shuffle(cells)
        cells.sort(key=lambda cell: cell in avoid)
        free = [label for label in range(LABELS - 1, 0, -1) if label not in labels][:6]
        layout = dict(fixed)
        for cell in cells[:6]:
            layout[cell] = 0
        for cell, label in zip(cells[6:12], free):
            layout[cell] = label
        queue = list(labels)
        rng.shuffle(queue)
        for cell in cells[12:]:
            banned = avoid.get(cell, ())
            allowed = [label for label in queue if label not in banned]
            if allowed:
                layout[cell] = allowed[0]
                queue.remove(allowed[0])
            else:
                layout[cell] = rng.choice([label for label in labels if label not in banned])
        return layout

    def window_candidates(self, window, children, bx, by):
        grid = [[window.get((gx, gy), 0) for gx in range(self.columns)] for gy in range(self.rows)]
        empty = [[0] * self.config.width for _ in range(self.config.height)]
        return Tracker.candidates(self.config, grid, empty, children, bx, by)

    def draw_block(self, models, options, x, y):
        rng = self.rng
        live = [label for label in options if models[label].live]
        draw = rng.random()
        if not live or draw < 0.02:
            return rng.choice((-1, 1)) * rng.randint(1500, 3000), rng.choice((-1, 1)) * rng.randint(1500, 3000)
        px, py = models[rng.choice(live)].predict(x, y)

        # Far from every candidate, so that costs of 128 and more are compared
        if draw < 0.10:
            total = rng.randint(520, 1000)
            ox = rng.randint(0, total)
            return clamp_vector(px + rng.choice((-1, 1)) * ox, py + rng.choice((-1, 1)) * (total - ox))

        # Halfway between two candidates, so that costs tie
        if draw < 0.20 and len(live) > 1:
            qx, qy = models[rng.choice(live)].predict(x, y)
            return clamp_vector((px + qx) >> 1, (py + qy) >> 1)

        return clamp_vector(px + rng.randint(-4, 4), py + rng.randint(-4, 4))

    def block_match(self):
        return self.rng.randint(128, 255) if self.rng.random() < 0.04 else self.rng.randint(0, 127)

    def first_mosaic(self):
        rng = self.rng
        models = self.tracker.history[0]
        half_width = self.config.width >> 1
        half_height = self.config.height >> 1
        twin_labels = {self.home[cell] for cell in self.twins}
        live = [label for label in range(1, LABELS) if models[label].live and label not in twin_labels]

        # Twins keep their cells, and their neighbours hold labels far from the twin vector.
        fixed = {cell: self.home[cell] for cell in self.twins}
        near = {label for label in live if distance(models[label].predict(0, 0), TWIN_VECTOR) < 16}
        beside = {cell for twin in self.twins for cell in self.neighbours(twin)}
        avoid = dict.fromkeys(beside, near)
        # Two cells of the first row allocate labels with large vectors, some beyond the clamp.
        wild = {}
        for gx in rng.sample(range(2, self.columns - 2, 3), 2):
            sign_x, sign_y = rng.choice((-1, 1)), rng.choice((-1, 1))
            wild[(gx, 0)] = (sign_x * rng.randint(1200, 3000), sign_y * rng.randint(1200, 3000))
        layout = self.scatter(live, fixed, avoid)

        # Sloped cells give their labels exact affine fits, whose slopes of 2 and 3 saturate.
        counts = {}
        for label in layout.values():
            counts[label] = counts.get(label, 0) + 1
        sloped = {}
        for cell in rng.sample([cell for cell in self.cells if layout.get(cell) in live and counts[layout[cell]] == 1
                                and cell not in wild and cell not in beside], 24):
            slopes = [rng.randint(-1, 1) for _ in range(4)]
            slopes[rng.randrange(4)] = rng.choice((-3, -2, -1, 1, 2, 3))
            sloped[cell] = slopes
        sloped_labels = {layout[cell] for cell in sloped}
        beside |= {cell for slope_cell in sloped for cell in self.neighbours(slope_cell)} - set(sloped)

        vectors = []
        matches = []
        for bx, by, cell in self.block_cells():
            x = bx - half_width
            y = by - half_height
            if cell in self.twins:
                vectors.append(TWIN_VECTOR)
                matches.append(0)
                continue
            if cell in wild:
                vectors.append(wild[cell])
                matches.append(0)
                continue
            if cell in sloped:
                sxx, sxy, syx, syy = sloped[cell]
                lx = (bx & 3) - 1
                ly = (by & 3) - 1
                px, py = models[layout[cell]].predict(x, y)
                vectors.append(clamp_vector(px + sxx * lx + sxy * ly, py + syx * lx + syy * ly))
                matches.append(self.block_match())
                continue
            # Beside a twin or a sloped cell only the cell's own label is drawn, close to its model.
            if cell in beside:
                px, py = models[layout[cell]].predict(x, y)
                vectors.append((px + rng.randint(-1, 1), py + rng.randint(-1, 1)))
                matches.append(self.block_match())
                continue
            options = [label for label in self.window_candidates(layout, {}, bx, by)[:7]
                       if label not in twin_labels and label not in sloped_labels]
            vectors.append(self.draw_block(models, options, x, y))
            matches.append(self.block_match())

        self.data.play(self.tracker, self.motion(0, vectors, matches), self.label_map(layout))

    def scattered_pass(self, pass_bit):
        rng = self.rng
        tracker = self.tracker
        half_width = self.config.width >> 1
        half_height = self.config.height >> 1
        models = tracker.models if pass_bit else tracker.history[0]
        merged = sorted(tracker.merge_map) if pass_bit else []
        live = [label for label in range(1, LABELS) if models[label].live and label not in merged]
        layout = self.scatter(live, {}, {})
        for cell, label in zip(rng.sample([cell for cell in self.cells if layout[cell]], len(merged[:6])), merged):
            layout[cell] = label
        lmi = self.label_map(layout)

        # Window that the projection will build
        if pass_bit:
            window = {cell: tracker.merge_map.get(label, label) for cell, label in layout.items()}
            children = dict(tracker.split_table)
        else:
            scratch = copy.deepcopy(tracker)
            scratch.load_history(0)
            grid = scratch.project(self.config, 0, 0, lmi, PassReport(0, 0, []))
            window = {(gx, gy): grid[gy][gx] for gx, gy in self.cells}
            children = {}

        vectors = []
        matches = []
        for bx, by, _ in self.block_cells():
            options = self.window_candidates(window, children, bx, by)
            vectors.append(self.draw_block(models, options, bx - half_width, by - half_height))
            matches.append(self.block_match())

        self.data.play(tracker, self.motion(pass_bit, vectors, matches), lmi)


def build_mosaic(rng):
    mosaic = MosaicCase(rng)
    mosaic.build_up()
    mosaic.first_mosaic()
    for pass_bit in (1, 0, 1):
        mosaic.scattered_pass(pass_bit)
    mosaic.data.counters = counter_values(mosaic.tracker)
    return mosaic.data


# ---------------------------------------------------------------
# Wide field taller than the window
# ---------------------------------------------------------------

# Every cell of the first maps holds a label drawn at random, and every block takes the vector of its
# cell's label, so that the labels decided depend on each word of the window. The field is five map
# words wide and 36 grid rows tall, so every slot of every window bank is used and the first four are
# used twice. The second field projects the map of the first by models that move labels by up to 16
# grid rows, so some projections are dropped.

WINDOW_WIDTH  = 260
WINDOW_HEIGHT = 144


def build_window(rng):
    regs = registers(WINDOW_WIDTH, WINDOW_HEIGHT, accept=40, penalty=4, new_distance=8,
                     match_limit=200, min_count=2)
    config = Config.from_registers(regs)
    columns = config.grid_width
    rows = config.grid_height
    data = CaseData("window", regs)
    tracker = Tracker()

    motion = {0: (0, 0)}
    for label in range(1, LABELS):
        reach = 40 if label % 2 else 1000
        motion[label] = (rng.randint(-reach, reach), rng.randint(-reach, reach))

    def random_map():
        return [[rng.randrange(LABELS) if rng.random() < 0.95 else 0 for _ in range(columns)]
                for _ in range(rows)]

    def play(pass_bit, lmi, window):
        words = []
        for by in range(config.height):
            for bx in range(config.width):
                label = window[by >> 2][bx >> 2]
                vx, vy = motion[label] if label else (rng.randint(-99, 99), rng.randint(-99, 99))
                match = rng.randint(0, 199)
                if rng.random() < 0.03:
                    vx, vy = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
                    match = rng.randint(200, 255)
                tag = rng.getrandbits(21)
                words.append(encode_motion_word(vx, vy, match, 1 if by == bx == 0 else 0, pass_bit, 0, tag))
        return data.play(tracker, words, lmi)

    # First field: null histories leave both maps in place
    first = random_map()
    play(0, pack_map(first, config), first)
    second = random_map()
    merged = [[tracker.merge_map.get(label, label) for label in row] for row in second]
    result = play(1, pack_map(second, config), merged)

    # Second field: the map of the first, projected by its models
    scratch = copy.deepcopy(tracker)
    scratch.load_history(0)
    projected = scratch.project(config, 0, 0, result.lmo_words, PassReport(0, 0, []))
    play(0, result.lmo_words, projected)

    data.counters = counter_values(tracker)
    return data


# Cases that write their own label maps instead of following the DMA's rule
BUILDERS = {
    "mosaic": build_mosaic,
    "window": build_window,
}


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
    parser.add_argument("cases", nargs="*", default=list(CASES) + list(BUILDERS))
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
