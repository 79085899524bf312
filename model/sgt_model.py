# ---------------------------------------------------------------
# sgt_model.py  bit-exact reference model of the tracker
# ---------------------------------------------------------------

from dataclasses import dataclass, field, replace

# ---------------------------------------------------------------
# Sizes and register offsets
# ---------------------------------------------------------------

LABELS          = 256
LANES           = 8
ENTRIES         = 8
MERGE_PAIRS     = 16
SPLIT_PARENTS   = 8
ENTRY_DISTANCE  = 16
VERTICAL_RANGE  = 14
CELLS_PER_WORD  = 16

FIELD_SIZE      = 0x00C
LABEL           = 0x010
CONFIDENCE      = 0x014
REFIT           = 0x018
SPLIT           = 0x01C
MERGE           = 0x020

REGISTER_RESET = {
    FIELD_SIZE: 0x04380780,
    LABEL:      0x00100840,
    CONFIDENCE: 0x000000FF,
    REFIT:      0x00000004,
    SPLIT:      0x004000FF,
    MERGE:      0x00000000,
}

COUNTERS = (
    "PASSES", "ALLOCATED", "CONTINUED", "REFUSED", "UNLABELED", "UNRELIABLE",
    "DROPPED", "SPLITS", "MERGES", "SOF_ERRORS", "LIVE",
)

KIND_ACCEPT_BEST    = 0
KIND_ACCEPT_SECOND  = 1
KIND_CONTINUED      = 2
KIND_ALLOCATED      = 3
KIND_REFUSED        = 4
KIND_UNLABELED      = 5

# Moment word fields with their widths in bits, low bits first
MOMENT_FIELDS = (
    ("n",    21, False),
    ("Sx",   31, True),
    ("Sy",   31, True),
    ("Sxx",  40, False),
    ("Sxy",  40, True),
    ("Syy",  39, False),
    ("Svx",  32, True),
    ("Svy",  32, True),
    ("Sxvx", 42, True),
    ("Syvx", 42, True),
    ("Sxvy", 42, True),
    ("Syvy", 42, True),
    ("Sr",   28, False),
    ("Srr",  36, False),
)


# ---------------------------------------------------------------
# Arithmetic helpers
# ---------------------------------------------------------------

def tdiv(a, b):
    quotient = abs(a) // abs(b)
    return quotient if (a < 0) == (b < 0) else -quotient


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits, is_signed):
    if is_signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


# ---------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    width:          int
    height:         int
    accept:         int
    penalty:        int
    new_distance:   int
    match_limit:    int
    min_count:      int
    split_residual: int
    split_count:    int
    merge_distance: int

    @classmethod
    def from_registers(cls, registers):
        value = dict(REGISTER_RESET)
        value.update(registers)
        return cls(
            width          = value[FIELD_SIZE] & 0x7FF,
            height         = (value[FIELD_SIZE] >> 16) & 0x7FF,
            accept         = value[LABEL] & 0xFF,
            penalty        = (value[LABEL] >> 8) & 0xFF,
            new_distance   = (value[LABEL] >> 16) & 0xFFF,
            match_limit    = value[CONFIDENCE] & 0xFF,
            min_count      = value[REFIT] & 0xFFFF,
            split_residual = value[SPLIT] & 0xFF,
            split_count    = (value[SPLIT] >> 16) & 0xFFFF,
            merge_distance = value[MERGE] & 0xFFFF,
        )

    @property
    def grid_width(self):
        return (self.width + 3) >> 2

    @property
    def grid_height(self):
        return (self.height + 3) >> 2

    @property
    def map_words(self):
        return (self.grid_width + CELLS_PER_WORD - 1) // CELLS_PER_WORD


# ---------------------------------------------------------------
# Models and stream words
# ---------------------------------------------------------------

@dataclass(frozen=True)
class Model:
    a:    tuple = (0, 0, 0, 0, 0, 0)
    res:  int = 255
    hist: int = 0
    live: bool = False

    def predict(self, x, y):
        a0, a1, a2, a3, a4, a5 = self.a
        px = a0 + ((a1 * x + a2 * y) >> 14)
        py = a3 + ((a4 * x + a5 * y) >> 14)
        return px, py


NULL_MODEL = Model()


def translation_model(vx, vy):
    return Model(a=(vx, 0, 0, vy, 0, 0), res=0, hist=0, live=True)


@dataclass(frozen=True)
class Block:
    vx:        int
    vy:        int
    match:     int
    sof:       int
    pass_bit:  int
    direction: int
    tag:       int


def decode_motion_word(word):
    return Block(
        vx        = max(-2048, min(2047, signed(word, 16))),
        vy        = max(-2048, min(2047, signed(word >> 16, 16))),
        match     = (word >> 32) & 0xFF,
        sof       = (word >> 40) & 1,
        pass_bit  = (word >> 41) & 1,
        direction = (word >> 42) & 1,
        tag       = (word >> 43) & 0x1FFFFF,
    )


def encode_motion_word(vx, vy, match, sof, pass_bit, direction, tag):
    return ((vx & 0xFFFF)
            | (vy & 0xFFFF) << 16
            | (match & 0xFF) << 32
            | (sof & 1) << 40
            | (pass_bit & 1) << 41
            | (direction & 1) << 42
            | (tag & 0x1FFFFF) << 43)


def encode_labeled_word(label, cost, kind, tag):
    return label | cost << 8 | kind << 16 | tag << 19


def decode_labeled_word(word):
    return word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0x7, (word >> 19) & 0x1FFFFF


def unpack_map(words, config):
    cells = [[0] * config.grid_width for _ in range(config.grid_height)]
    for gy in range(config.grid_height):
        for w in range(config.map_words):
            word = words[gy * config.map_words + w]
            for k in range(CELLS_PER_WORD):
                gx = CELLS_PER_WORD * w + k
                if gx < config.grid_width:
                    cells[gy][gx] = (word >> (8 * k)) & 0xFF
    return cells


def pack_map(cells, config):
    words = []
    for row in cells:
        for w in range(config.map_words):
            word = 0
            for k in range(CELLS_PER_WORD):
                gx = CELLS_PER_WORD * w + k
                if gx < len(row):
                    word |= row[gx] << (8 * k)
            words.append(word)
    return words


# ---------------------------------------------------------------
# Moments
# ---------------------------------------------------------------

class Moments:
    def __init__(self):
        self.sums = [0] * len(MOMENT_FIELDS)

    def add(self, x, y, vx, vy, r):
        terms = (1, x, y, x * x, x * y, y * y, vx, vy,
                 x * vx, y * vx, x * vy, y * vy, r, r * r)
        for i, term in enumerate(terms):
            self.sums[i] += term

    def check_widths(self):
        for (name, bits, is_signed), value in zip(MOMENT_FIELDS, self.sums):
            if not fits(value, bits, is_signed):
                raise OverflowError(f"moment {name} = {value} exceeds {bits} bits")


# ---------------------------------------------------------------
# Per-pass record
# ---------------------------------------------------------------

@dataclass
class PassReport:
    pass_bit:      int
    direction:     int
    free_labels:   list
    kinds:         list = field(default_factory=lambda: [0] * 6)
    kept_rows:     dict = field(default_factory=dict)
    dropped:       int = 0
    allocations:   list = field(default_factory=list)
    merges:        list = field(default_factory=list)
    splits:        list = field(default_factory=list)
    live_after:    int = 0


@dataclass
class PassResult:
    lf_words:  list
    lmo_words: list
    report:    PassReport


@dataclass
class Entry:
    label: int
    index: int
    vx:    int
    vy:    int


# ---------------------------------------------------------------
# Tracker
# ---------------------------------------------------------------

class Tracker:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.models = [NULL_MODEL] * LABELS
        self.history = [[NULL_MODEL] * LABELS, [NULL_MODEL] * LABELS]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.split_table = []
        self.merge_map = {}
        self.build_free_list()

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # -----------------------------------------------------------
    # One pass
    # -----------------------------------------------------------

    def run_pass(self, registers, mf_words, lmi_words):
        config = Config.from_registers(registers)
        first = decode_motion_word(mf_words[0])
        pass_bit = first.pass_bit
        direction = first.direction

        if pass_bit == 0:
            self.load_history(direction)
        report = PassReport(pass_bit, direction, list(self.free_list))

        window = self.project(config, pass_bit, direction, lmi_words, report)
        lf_words, labels = self.label_field(config, window, mf_words, report)
        lmo_words = self.decided_map(config, labels)

        self.end_pass(config, pass_bit, direction, report)
        return PassResult(lf_words, lmo_words, report)

    # -----------------------------------------------------------
    # Steps before a pass
    # -----------------------------------------------------------

    def load_history(self, direction):
        self.models = list(self.history[direction])
        self.split_table = []
        self.merge_map = {}
        self.build_free_list()

    # -----------------------------------------------------------
    # Projection
    # -----------------------------------------------------------

    def project(self, config, pass_bit, direction, lmi_words, report):
        source = unpack_map(lmi_words, config)
        window = [[0] * config.grid_width for _ in range(config.grid_height)]
        half_width = config.width >> 1
        half_height = config.height >> 1

        for gy in range(config.grid_height):
            for gx in range(config.grid_width):
                s = source[gy][gx]
                if s == 0:
                    continue

                if pass_bit == 0:
                    xc = 4 * gx + 2 - half_width
                    yc = 4 * gy + 2 - half_height
                    px, py = self.history[direction][s].predict(xc, yc)
                    dgx = (px + 32) >> 6
                    dgy = (py + 32) >> 6
                    label = s
                else:
                    dgx = 0
                    dgy = 0
                    label = self.merge_map.get(s, s)

                tx = gx + dgx
                ty = gy + dgy
                inside = 0 <= tx < config.grid_width and 0 <= ty < config.grid_height
                if not inside or abs(dgy) > VERTICAL_RANGE:
                    self.count("DROPPED")
                    report.dropped += 1
                    continue

                window[ty][tx] = label
                report.kept_rows[dgy] = report.kept_rows.get(dgy, 0) + 1
        return window

    # -----------------------------------------------------------
    # Candidates
    # -----------------------------------------------------------

    @staticmethod
    def candidates(config, window, labels, children, bx, by):
        gx = bx >> 2
        gy = by >> 2

        def projected(cx, cy):
            if 0 <= cx < config.grid_width and 0 <= cy < config.grid_height:
                return window[cy][cx]
            return 0

        def decided_above():
            if gy == 0:
                return 0
            return labels[4 * gy - 1][4 * gx]

        positions = (
            projected(gx, gy),
            decided_above(),
            projected(gx - 1, gy),
            projected(gx + 1, gy),
            projected(gx, gy - 1),
            projected(gx, gy + 1),
            projected(gx - 1, gy - 1),
            projected(gx + 1, gy - 1),
            projected(gx - 1, gy + 1),
            projected(gx + 1, gy + 1),
        )

        kept = []
        for label in positions:
            if label != 0 and label not in kept and len(kept) < LANES:
                kept.append(label)

        for parent in list(kept):
            child = children.get(parent)
            if child is not None and len(kept) < LANES and child not in kept:
                kept.append(child)
        return kept

    # -----------------------------------------------------------
    # Lanes
    # -----------------------------------------------------------

    def lane_model(self, label, index, entries):
        entry = entries.get(label)
        if entry is not None and index - entry.index >= ENTRY_DISTANCE:
            return translation_model(entry.vx, entry.vy)
        return self.models[label]

    def score_lane(self, label, index, entries, block, x, y):
        model = self.lane_model(label, index, entries)
        px, py = model.predict(x, y)
        err = abs(block.vx - px) + abs(block.vy - py)
        cost = min(255, (err >> 2) + model.res + model.hist)
        r = min(255, err >> 2)
        return cost, r

    # -----------------------------------------------------------
    # Selection
    # -----------------------------------------------------------

    @staticmethod
    def select(lanes):
        ranked = sorted(range(len(lanes)), key=lambda i: (lanes[i][0], i))
        best = [lanes[i] for i in ranked[:2]]
        while len(best) < 2:
            best.append(None)
        return best

    # -----------------------------------------------------------
    # Neighbor decision and allocation
    # -----------------------------------------------------------

    def decide(self, config, block, reliable, first, second, left, entries, index):
        left_label, left_kind = left if left is not None else (None, None)

        def effective(candidate):
            cost, label, _ = candidate
            return cost + (0 if label == left_label else config.penalty)

        v0 = first is not None
        v1 = second is not None
        e0 = effective(first) if v0 else 0
        e1 = effective(second) if v1 else 0
        if v1 and e1 < e0:
            cheaper, e, cheaper_kind = second, e1, KIND_ACCEPT_SECOND
        else:
            cheaper, e, cheaper_kind = first, e0, KIND_ACCEPT_BEST
        cost_field = min(255, e) if v0 else 255

        if v0 and e <= config.accept:
            return cheaper[1], cost_field, cheaper_kind, cheaper[2]

        if left is not None and left_kind in (KIND_CONTINUED, KIND_ALLOCATED):
            allocator = entries[left_label]
            d = abs(block.vx - allocator.vx) + abs(block.vy - allocator.vy)
            if d <= config.new_distance:
                return left_label, cost_field, KIND_CONTINUED, min(255, d >> 2)

        k = len(entries)
        if reliable and k < ENTRIES and k < len(self.free_list):
            label = self.free_list[k]
            entries[label] = Entry(label, index, block.vx, block.vy)
            return label, cost_field, KIND_ALLOCATED, 0

        if v0:
            return cheaper[1], cost_field, KIND_REFUSED, cheaper[2]
        return 0, cost_field, KIND_UNLABELED, 0

    # -----------------------------------------------------------
    # Labeling of the field
    # -----------------------------------------------------------

    def label_field(self, config, window, mf_words, report):
        width = config.width
        height = config.height
        half_width = width >> 1
        half_height = height >> 1
        pass_bit = report.pass_bit

        labels = [[0] * width for _ in range(height)]
        kinds = [[0] * width for _ in range(height)]
        moments = [[Moments() for _ in range(LABELS)] for _ in range(2)]
        entries = {}
        lf_words = []
        children = dict(self.split_table) if pass_bit == 1 else {}

        for by in range(height):
            for bx in range(width):
                index = by * width + bx
                block = decode_motion_word(mf_words[index])
                if block.sof != (1 if index == 0 else 0):
                    self.count("SOF_ERRORS")

                x = bx - half_width
                y = by - half_height
                reliable = block.match < config.match_limit

                kept = self.candidates(config, window, labels, children, bx, by)
                lanes = []
                for label in kept:
                    cost, r = self.score_lane(label, index, entries, block, x, y)
                    lanes.append((cost, label, r))
                first, second = self.select(lanes)

                left = (labels[by][bx - 1], kinds[by][bx - 1]) if bx > 0 else None
                label, cost_field, kind, r = self.decide(
                    config, block, reliable, first, second, left, entries, index)

                labels[by][bx] = label
                kinds[by][bx] = kind
                report.kinds[kind] += 1
                if kind == KIND_ALLOCATED:
                    report.allocations.append((label, bx, by))
                self.count_decision(kind, reliable)

                if reliable and kind != KIND_UNLABELED:
                    moments[bx & 1][label].add(x, y, block.vx, block.vy, r)

                lf_words.append(encode_labeled_word(label, cost_field, kind, block.tag))

        self.moments = moments
        return lf_words, labels

    def count_decision(self, kind, reliable):
        if kind == KIND_ALLOCATED:
            self.count("ALLOCATED")
        elif kind == KIND_CONTINUED:
            self.count("CONTINUED")
        elif kind == KIND_UNLABELED:
            self.count("UNLABELED")
        if reliable and kind in (KIND_REFUSED, KIND_UNLABELED):
            self.count("REFUSED")
        if not reliable:
            self.count("UNRELIABLE")

    # -----------------------------------------------------------
    # Decided rows
    # -----------------------------------------------------------

    def decided_map(self, config, labels):
        cells = []
        for gy in range(config.grid_height):
            by = min(4 * gy + 3, config.height - 1)
            cells.append([labels[by][4 * gx] for gx in range(config.grid_width)])
        return pack_map(cells, config)

    # -----------------------------------------------------------
    # Steps after a pass
    # -----------------------------------------------------------

    def end_pass(self, config, pass_bit, direction, report):
        split_candidates = self.refit(config, direction, check_splits=pass_bit == 0)
        if pass_bit == 0:
            self.merge(config, report)
            self.split(split_candidates, report)
        self.build_free_list()
        if pass_bit == 1:
            self.history[direction] = list(self.models)
            self.split_table = []
            self.merge_map = {}

        live = sum(1 for model in self.models if model.live)
        self.counters["LIVE"] = live
        report.live_after = live
        self.count("PASSES")

    # -----------------------------------------------------------
    # Refit
    # -----------------------------------------------------------

    def refit(self, config, direction, check_splits):
        candidates = []
        for label in range(1, LABELS):
            pair_sums = [self.moments[p][label] for p in range(2)]
            for pair in pair_sums:
                pair.check_widths()
            sums = [a + b for a, b in zip(pair_sums[0].sums, pair_sums[1].sums)]
            model, means = self.fit(config, sums, self.history[direction][label])
            self.models[label] = model

            n = sums[0]
            srr = sums[13]
            if (check_splits and model.live and len(candidates) < SPLIT_PARENTS and n > 0
                    and n >= config.split_count
                    and tdiv(srr, n) >= config.split_residual ** 2):
                candidates.append((label, means))
        self.moments = [[Moments() for _ in range(LABELS)] for _ in range(2)]
        return candidates

    @staticmethod
    def fit(config, sums, history):
        n, sx, sy, sxx, sxy, syy, svx, svy, sxvx, syvx, sxvy, syvy, sr, _ = sums
        if n == 0 or n < config.min_count:
            return NULL_MODEL, None

        dxx = n * sxx - sx * sx
        dyy = n * syy - sy * sy
        dxy = n * sxy - sx * sy

        cxu = n * sxvx - sx * svx
        cyu = n * syvx - sy * svx
        cxv = n * sxvy - sx * svy
        cyv = n * syvy - sy * svy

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
        mvx = tdiv(svx, n)
        mvy = tdiv(svy, n)
        res = min(255, tdiv(sr, n))
        if history.live:
            hist = min(255, (abs(a0 - history.a[0]) + abs(a3 - history.a[3])) >> 2)
        else:
            hist = 0

        model = Model(a=(a0, a1, a2, a3, a4, a5), res=res, hist=hist, live=True)
        return model, (mvx, mvy)

    # -----------------------------------------------------------
    # Merge
    # -----------------------------------------------------------

    @staticmethod
    def model_distance(first, second):
        a = first.a
        b = second.a
        offset = abs(a[0] - b[0]) + abs(a[3] - b[3])
        slope = abs(a[1] - b[1]) + abs(a[2] - b[2]) + abs(a[4] - b[4]) + abs(a[5] - b[5])
        return offset + (slope >> 4)

    def merge(self, config, report):
        pairs = []
        for j in range(2, LABELS):
            if len(pairs) == MERGE_PAIRS:
                break
            if not self.models[j].live:
                continue
            for i in range(1, j):
                model = self.models[i]
                if model.live and self.model_distance(model, self.models[j]) <= config.merge_distance:
                    pairs.append((j, i))
                    self.models[j] = NULL_MODEL
                    self.count("MERGES")
                    break
        self.merge_map = dict(pairs)
        report.merges = pairs

    # -----------------------------------------------------------
    # Split
    # -----------------------------------------------------------

    def split(self, candidates, report):
        self.split_table = []
        # A parent merged away in this refit keeps no child, even where an earlier child took its number.
        for parent, means in candidates:
            if parent in self.merge_map:
                continue
            mvx, mvy = means
            free = [label for label in range(1, LABELS) if not self.models[label].live]
            if not free:
                break
            child = free[0]
            self.models[child] = translation_model(sat16(mvx), sat16(mvy))
            self.split_table.append((parent, child))
            self.count("SPLITS")
        report.splits = list(self.split_table)

    # -----------------------------------------------------------
    # Free list
    # -----------------------------------------------------------

    def build_free_list(self):
        free = [label for label in range(1, LABELS) if not self.models[label].live]
        self.free_list = free[:ENTRIES]


def counter_values(tracker):
    return [tracker.counters[name] for name in COUNTERS]
