#!/usr/bin/env python3
# ---------------------------------------------------------------
# equivalence_job.py  eqcheck of the last netlist against the RTL
# ---------------------------------------------------------------
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

EXIT_EQUAL     = 0
EXIT_DIFFERENT = 1


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def liberty_files(design):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("R", "L", "SL"):
        for group in (f"AO_{vt}VT_SS_nldm_211120.lib.gz", f"INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                      f"OA_{vt}VT_SS_nldm_211120.lib.gz", f"SEQ_{vt}VT_SS_nldm_220123.lib",
                      f"SIMPLE_{vt}VT_SS_nldm_211120.lib.gz"):
            files.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}"))
    files += [os.path.join(lib_dir, f"{macro}.lib") for macro in design["macros"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"equivalence_job: missing libraries: {' '.join(missing)}")
    return files


def write_reference(folder, design, libs, removed):
    reference = os.path.join(folder, "inputs", "ref.v")
    # Synthesis reads the RTL with -arrays bits, so the reference names the bits of unpacked arrays the same
    # way; with the default names no register relation was found within 1,200 s.
    command = ["gatesyn", "ref", "--top", design["top"], "-o", reference, "--names", "slang",
               "--findings", os.path.join(folder, "inputs", "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for port in removed:
        command += ["--remove-port", port]
    command += design["files"]
    with open(os.path.join(folder, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equivalence_job: the reference was not written, see {folder}/ref.log")


def run_job(name, folder, keys, budget):
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(keys + [f"budget_wall_s: {budget}", "report_json: report.json",
                                    "log_file: eqcheck.log"]) + "\n")

    start = time.monotonic()
    with open(os.path.join(folder, "log.txt"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = round(time.monotonic() - start)

    verdict, why = "NO-REPORT", ""
    report_path = os.path.join(folder, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as source:
            report = json.load(source)
        verdict, why = report.get("verdict", verdict), report.get("why", "")
    line = f"{name:10s} {verdict} (exit {status}) in {seconds} s {why}".rstrip()
    print(f"eqcheck: {line}", flush=True)
    return status, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--expect", choices=("equal", "different"), default="equal")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    held = dict(item.split("=", 1) for item in args.hold)
    libs = liberty_files(design)

    # ===============================================================
    # Folders
    # ===============================================================
    # eqcheck refuses paths through a symbolic link and inputs in its working folder, so each job runs in a
    # real folder with its inputs one level below.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    layout = os.path.join(work, "layout")
    synthesis = os.path.join(work, "synthesis")
    for folder in (layout, synthesis):
        os.makedirs(os.path.join(folder, "inputs"))
    shutil.copyfile(args.synthesized, os.path.join(layout, "inputs", "synthesized.v"))
    shutil.copyfile(args.netlist, os.path.join(layout, "inputs", "netlist.v"))
    shutil.copyfile(args.synthesized, os.path.join(synthesis, "inputs", "synthesized.v"))
    write_reference(synthesis, design, libs, args.remove)

    common = [
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(libs)}",
        f"clock: [{', '.join(clocks)}]",
        "control_rule: off",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in held.items()) + "}",
        f"threads: {args.threads}",
    ]

    # ===============================================================
    # Jobs
    # ===============================================================
    # The proof goes through the synthesized netlist, because one job of the RTL against the placed netlist
    # gave no answer in 20 minutes. Layout keeps every register under its synthesized name, so the first job
    # pairs them one to one and takes seconds.
    layout_keys = [
        "input_paths:",
        "  - 'inputs/synthesized.v'",
        "  - 'inputs/netlist.v'",
        "registers: paired",
    ] + common

    # The second job lets registers pair by behaviour after eight ticks of both resets, which pass the three
    # flops of each reset synchronizer.
    reset_levels = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets}
    synthesis_keys = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/synthesized.v', 'inputs/ref.v.boxes']",
        "coarse_cells: true",
        "golden_x: free",
        "mode: replace",
        "reset: {" + ", ".join(f"{port}: {level}" for port, level in reset_levels.items()) + "}",
        "reset_cycles: 8",
    ] + common

    lines = []
    status = EXIT_EQUAL
    for name, folder, keys in (("layout", layout, layout_keys), ("synthesis", synthesis, synthesis_keys)):
        status, line = run_job(name, folder, keys, args.budget)
        lines.append(line)
        if status != EXIT_EQUAL:
            break
    with open(os.path.join(work, "result.txt"), "w") as result:
        result.write("\n".join(lines) + "\n")

    # Only exit 0 is a proof, and a fault must end as a difference, since exit 2 is no answer.
    expected = EXIT_EQUAL if args.expect == "equal" else EXIT_DIFFERENT
    sys.exit(0 if status == expected else 1)


if __name__ == "__main__":
    main()
