# ---------------------------------------------------------------
# run.py  window-side bench: projection and candidate lists
# ---------------------------------------------------------------
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from unit_bench import RTL, finish, work_folder

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = ["sgt_window.sv", "sgt_projector.sv", "sgt_candidates.sv"]
CELLS_PER_WORD = 16
VERTICAL_RANGE = 14

# ===============================================================
# Cases
# ===============================================================
# Each pass: width, height, pass bit, direction, model style, map density, map gap and block gap in percent.
CASES = {
    "small":   [(20, 18, 0, 0, "near", 0.8, 20, 20), (20, 18, 1, 0, "near", 0.8, 20, 20)],
    "odd":     [(37, 45, 0, 1, "far", 0.9, 30, 30), (37, 45, 1, 1, "far", 0.9, 0, 0)],
    "narrow":  [(1, 13, 0, 0, "near", 0.9, 0, 0), (3, 9, 1, 0, "near", 0.9, 30, 30), (5, 22, 0, 1, "far", 0.9, 0, 0),
                (64, 6, 0, 0, "near", 0.9, 0, 0), (65, 7, 1, 0, "near", 0.9, 0, 0)],
    "tall":    [(130, 150, 0, 0, "far", 0.85, 10, 10), (130, 150, 1, 0, "far", 0.85, 10, 10)],
    "extreme": [(200, 60, 0, 1, "saturated", 1.0, 0, 0)],
    "wide":    [(1920, 140, 0, 0, "far", 0.9, 0, 0)],
    "starved": [(200, 100, 0, 0, "far", 0.9, 90, 0), (201, 90, 1, 1, "far", 0.9, 95, 50)],
    "scatter": [(1920, 80, 0, 1, "saturated", 1.0, 0, 0)],
    "empty":   [(200, 40, 0, 0, "far", 0.0, 0, 0), (30, 8, 0, 1, "far", 0.0, 0, 0), (200, 60, 0, 0, "far", 0.9, 0, 0),
                (64, 64, 1, 1, "far", 0.9, 0, 0)],
    "mixed":   [(1920, 150, 0, 0, "far", 0.9, 0, 0), (70, 60, 0, 1, "far", 0.9, 10, 10), (9, 30, 1, 1, "far", 0.2, 0, 0),
                (1920, 150, 1, 0, "far", 0.1, 0, 0), (1917, 40, 0, 0, "far", 0.5, 0, 0)],
}


# ===============================================================
# Models and maps
# ===============================================================
def make_models(rng, style):
    """Models for labels 0 to 255 as (a0, a1, a2, a3, a4, a5, res, hist, live), label 0 and some others null."""
    models = []
    for label in range(256):
        if label == 0 or rng.random() < 0.15:
            models.append((0, 0, 0, 0, 0, 0, 255, 0, 0))
            continue
        if style == "near":
            cells_x, cells_y = rng.randint(-4, 4), rng.randint(-4, 4)
            slopes = [rng.randint(-40, 40) for _ in range(4)]
        elif style == "far":
            cells_x = rng.randint(-20, 20)
            cells_y = rng.choice([-16, -15, -14, -13, 13, 14, 15, 16, rng.randint(-16, 16)])
            slopes = [rng.randint(-200, 200) for _ in range(4)]
        else:
            cells_x, cells_y = rng.randint(-600, 600), rng.randint(-600, 600)
            slopes = [rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(4)]
        a0 = max(-32768, min(32767, 64 * cells_x + rng.randint(-40, 40)))
        a3 = max(-32768, min(32767, 64 * cells_y + rng.randint(-40, 40)))
        a1, a2, a4, a5 = slopes
        models.append((a0, a1, a2, a3, a4, a5, rng.randint(0, 255), rng.randint(0, 255), 1))
    return models


def model_word(model):
    word = 0
    for i, parameter in enumerate(model[:6]):
        word |= (parameter & 0xFFFF) << (16 * i)
    return word | model[6] << 96 | model[7] << 104 | model[8] << 112


def source_map(rng, grid_width, grid_height, density, palette):
    cells = [[0] * grid_width for _ in range(grid_height)]
    for gy in range(grid_height):
        label = rng.choice(palette)
        for gx in range(grid_width):
            if rng.random() < 0.3:
                label = rng.choice(palette)
            cells[gy][gx] = label if rng.random() < density else 0
    return cells


# ===============================================================
# Specification formulas
# ===============================================================
def project(width, height, pass_bit, source, models, merge):
    """Window P of section 4.4 and the number of dropped projections."""
    grid_width, grid_height = (width + 3) >> 2, (height + 3) >> 2
    window = [[0] * grid_width for _ in range(grid_height)]
    dropped = 0
    for gy in range(grid_height):
        for gx in range(grid_width):
            label = source[gy][gx]
            if label == 0:
                continue
            if pass_bit == 0:
                a0, a1, a2, a3, a4, a5 = models[label][:6]
                xc = 4 * gx + 2 - (width >> 1)
                yc = 4 * gy + 2 - (height >> 1)
                px = a0 + ((a1 * xc + a2 * yc) >> 14)
                py = a3 + ((a4 * xc + a5 * yc) >> 14)
                dgx, dgy = (px + 32) >> 6, (py + 32) >> 6
            else:
                dgx = dgy = 0
                label = merge.get(label, label)
            tx, ty = gx + dgx, gy + dgy
            if not (0 <= tx < grid_width and 0 <= ty < grid_height) or abs(dgy) > VERTICAL_RANGE:
                dropped += 1
                continue
            window[ty][tx] = label
    return window, dropped


def candidates(width, height, pass_bit, window, decided, children, bx, by):
    """Candidate list of section 4.6, padded with zeros to eight lanes."""
    grid_width, grid_height = (width + 3) >> 2, (height + 3) >> 2
    gx, gy = bx >> 2, by >> 2

    def projected(cx, cy):
        return window[cy][cx] if 0 <= cx < grid_width and 0 <= cy < grid_height else 0

    above = decided[4 * gy - 1][4 * gx] if gy > 0 else 0
    positions = (projected(gx, gy), above, projected(gx - 1, gy), projected(gx + 1, gy), projected(gx, gy - 1),
                 projected(gx, gy + 1), projected(gx - 1, gy - 1), projected(gx + 1, gy - 1),
                 projected(gx - 1, gy + 1), projected(gx + 1, gy + 1))
    kept = []
    for label in positions:
        if label != 0 and label not in kept and len(kept) < 8:
            kept.append(label)
    if pass_bit == 1:
        for parent in list(kept):
            child = children.get(parent)
            if child is not None and len(kept) < 8 and child not in kept:
                kept.append(child)
    return kept + [0] * (8 - len(kept))


# ===============================================================
# Case files
# ===============================================================
def write_case(name, rng, folder):
    passes = CASES[name]
    style = passes[0][4]
    models = [make_models(rng, style), make_models(rng, style)]
    with open(os.path.join(folder, "history.hex"), "w") as out:
        for direction in (0, 1):
            out.writelines("%032x\n" % model_word(model) for model in models[direction])
    lines = []
    for index, (width, height, pass_bit, direction, _, density, map_gap, block_gap) in enumerate(passes):
        grid_width, grid_height = (width + 3) >> 2, (height + 3) >> 2
        words = (grid_width + CELLS_PER_WORD - 1) // CELLS_PER_WORD
        palette = list(range(1, 40)) if rng.random() < 0.5 else list(range(1, 256))
        source = source_map(rng, grid_width, grid_height, density, palette)

        # Merge pairs and split children of a second pass; some children also occur as map labels.
        merge, children = {}, {}
        if pass_bit == 1:
            for j in rng.sample(range(2, 40), 16)[:rng.randint(8, 16)]:
                merge[j] = rng.randint(1, j - 1)
            parents = rng.sample([x for x in range(1, 40) if x not in merge], 8)
            spare = [x for x in range(1, 40) if x not in parents and x not in merge][:3]
            children = dict(zip(parents, rng.sample(list(range(40, 256)) + spare, 8)))
        window, dropped = project(width, height, pass_bit, source, models[direction], merge)
        child_labels = list(children.values()) or [7]
        decided = [[rng.choice(palette[:12]) if rng.random() < 0.95 else rng.choice(child_labels)
                    for _ in range(width)] for _ in range(height)]

        prefix = os.path.join(folder, "pass%d_" % index)
        with open(prefix + "map.hex", "w") as out:
            for gy in range(grid_height):
                for w in range(words):
                    word = 0
                    for k in range(CELLS_PER_WORD):
                        gx = CELLS_PER_WORD * w + k
                        word |= (source[gy][gx] if gx < grid_width else rng.randint(1, 255)) << (8 * k)
                    out.write("%032x\n" % word)
        with open(prefix + "decided.hex", "w") as out:
            out.writelines("%02x\n" % decided[by][bx] for by in range(height) for bx in range(width))
        with open(prefix + "lists.hex", "w") as out:
            for by in range(height):
                for bx in range(width):
                    lanes = candidates(width, height, pass_bit, window, decided, children, bx, by)
                    out.write("".join("%02x" % label for label in reversed(lanes)) + "\n")
        with open(prefix + "window.hex", "w") as out:
            out.writelines("%02x\n" % window[gy][gx] for gy in range(grid_height) for gx in range(grid_width))
        with open(prefix + "tables.hex", "w") as out:
            for pairs, size in ((list(merge.items()), 16), (list(children.items()), 8)):
                for i in range(size):
                    if i < len(pairs):
                        out.write("%05x\n" % (1 << 16 | pairs[i][0] << 8 | pairs[i][1]))
                    else:
                        out.write("%05x\n" % (rng.randint(0, 255) << 8 | rng.randint(0, 255)))
        lines.append("%d %d %d %d %d %d %d\n" % (width, height, pass_bit, direction, map_gap, block_gap, dropped))
    with open(os.path.join(folder, "passes.txt"), "w") as out:
        out.write("%d\n" % len(lines))
        out.writelines(lines)


# ===============================================================
# Build and run
# ===============================================================
def unit_file(name):
    """The unit, or the copy named by UNIT_RTL when it has the unit's file name."""
    replacement = os.environ.get("UNIT_RTL", "")
    return replacement if os.path.basename(replacement) == name else os.path.join(RTL, name)


seed, folder = work_folder(sys.argv)
folder = os.path.abspath(folder)
rng = random.Random(seed)
sources = [os.path.join(RTL, "sgt_pkg.sv"), os.path.join(RTL, "sgt_sram_256x128.sv"),
           os.path.join(HERE, "fakeram_256x128.sv")] + [unit_file(name) for name in UNITS] + \
          [os.path.join(HERE, "tb_sgt_candidates.sv")]
build = os.path.join(folder, "obj")
command = ["verilator", "--binary", "-j", "2", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", "tb_sgt_candidates", "--Mdir", build, "-o", "sim"] + sources
result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-3000:] + result.stderr[-3000:])
    sys.exit("testbench build failed")

passed = failed = 0
messages = []
for name in CASES:
    case_folder = os.path.join(folder, name)
    os.makedirs(case_folder, exist_ok=True)
    write_case(name, rng, case_folder)
    result = subprocess.run([os.path.join(build, "sim"), "+case=" + case_folder], cwd=folder,
                            capture_output=True, text=True)
    log = result.stdout + result.stderr
    reports = re.findall(r"^pass \d+: .*errors (\d+)$", log, re.MULTILINE)
    good = sum(1 for errors in reports if errors == "0")
    if result.returncode != 0 or "Assertion failed" in log or "%Error" in log:
        good = 0
    passed += good
    failed += len(CASES[name]) - good
    for line in log.splitlines():
        if "Assertion failed" in line or (line.startswith("pass ") and (name == "wide" or "errors 0" not in line)):
            messages.append(f"{name}: {line}")

finish("sgt_candidates", passed, failed, messages)
