#!/usr/bin/env python3
# ---------------------------------------------------------------
# spoil_stage.py  routed stage reports with planted misses
# ---------------------------------------------------------------
import shutil
import sys

FILES = ("facts.tsv", "check_setup.txt", "drc.rpt", "log.txt", "sram_clock.tsv")


def main():
    source, target = sys.argv[1:3]
    for name in FILES:
        shutil.copy(f"{source}/{name}", f"{target}/{name}")

    # One short on M3 that no pending row lists.
    with open(f"{target}/drc.rpt", "a") as report:
        report.write("violation type: Short\n\tsrcs: net:planted_a net:planted_b\n"
                     "\tbbox = (10.0000, 10.0000) - (10.0360, 10.0360) on Layer M3\n")

    # One net left without wire and a setup miss at the slow corner.
    with open(f"{target}/facts.tsv") as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    for row in rows:
        if row[0] == "unrouted_nets":
            row[1:] = ["1", "planted_net"]
        elif row[0] == "slack_setup_slow":
            row[1:] = ["-12.5"]
    with open(f"{target}/facts.tsv", "w") as table:
        table.write("".join("\t".join(row) + "\n" for row in rows))

    # The first SRAM clocked 120 ps ahead of its registers.
    with open(f"{target}/sram_clock.tsv") as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    rows[1][3] = "120.0"
    with open(f"{target}/sram_clock.tsv", "w") as table:
        table.write("".join("\t".join(row) + "\n" for row in rows))


if __name__ == "__main__":
    main()
