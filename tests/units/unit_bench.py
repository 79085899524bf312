# ---------------------------------------------------------------
# unit_bench.py  build, run and score a unit testbench
# ---------------------------------------------------------------
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.path.join(ROOT, "rtl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MACRO_MODEL = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "fakeram_256x128.v")


def unit_source(name):
    """The unit under test, or the copy named by UNIT_RTL (used to show that a bench catches a fault)."""
    return os.environ.get("UNIT_RTL", os.path.join(RTL, name))


def work_folder(argv):
    """Seed and work folder from the command line: run.py [seed [folder]]."""
    seed = int(argv[1]) if len(argv) > 1 else 1
    folder = argv[2] if len(argv) > 2 else tempfile.mkdtemp(prefix="unit_")
    os.makedirs(folder, exist_ok=True)
    return seed, folder


def simulate(top, sources, folder):
    """Build the testbench with Verilator and run it in folder. A failed build or run ends the bench."""
    build = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "-j", "2", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "--Mdir", build, "-o", "sim"] + sources
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("testbench build failed")
    result = subprocess.run([os.path.join(build, "sim")], cwd=folder, capture_output=True, text=True)
    log = result.stdout + result.stderr
    if result.returncode != 0 or "Assertion failed" in log or "%Error" in log:
        print(log[-3000:])
        sys.exit("simulation failed")


def write_rows(path, rows):
    with open(path, "w") as stimulus:
        for row in rows:
            stimulus.write(" ".join(f"{value:x}" for value in row) + "\n")


def read_rows(path):
    with open(path) as results:
        for line in results:
            fields = line.split()
            yield int(fields[0]), [int(value, 16) for value in fields[1:]]


def finish(name, passed, failed, messages):
    for line in messages[:20]:
        print(line)
    print(f"{name}: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
