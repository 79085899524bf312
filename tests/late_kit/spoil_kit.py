#!/usr/bin/env python3
# ---------------------------------------------------------------
# spoil_kit.py  kit copies with one bad input each
# ---------------------------------------------------------------
# make late-kit-fault runs the late kit script on each copy and expects it to stop with the message below and to
# write nothing. A copy links every kit file but the spoiled one, so it costs no disk.
import os
import re
import shutil
import sys

CASES = {
    "row": "rcx_patterns.rules",
    "layer": "setRC.tcl",
    "missing": os.path.join("lib", "NLDM", "asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz"),
}


def mirror(source, target, spoiled):
    """Link every entry of source into target; the folders on the way to the spoiled file are made anew."""
    os.makedirs(target)
    head = spoiled.split(os.sep, 1)
    for name in os.listdir(source):
        if name == head[0] and len(head) > 1:
            mirror(os.path.join(source, name), os.path.join(target, name), head[1])
        elif name != head[0]:
            os.symlink(os.path.join(source, name), os.path.join(target, name))


def main():
    platform, out = sys.argv[1], sys.argv[2]
    for case, spoiled in CASES.items():
        target = os.path.join(out, case, "platforms", "asap7")
        shutil.rmtree(os.path.join(out, case), ignore_errors=True)
        mirror(platform, target, spoiled)
        with open(os.path.join(platform, spoiled), "rb") as original:
            data = original.read()

        # The second row of the first M4 table loses its resistance column.
        if case == "row":
            text = data.decode()
            table = re.search(r"^Metal 4 OVER 0\nDIST count \d+ width \S+\n[^\n]*\n([^\n]*) \S+\n", text, re.M)
            if not table:
                sys.exit("spoil_kit: no Metal 4 OVER 0 table in the rules")
            data = (text[:table.start(1)] + table.group(1) + "\n" + text[table.end():]).encode()

        # M5 has no layer RC.
        elif case == "layer":
            text = data.decode()
            kept, count = re.subn(r"^set_layer_rc -layer M5 .*\n", "", text, flags=re.M)
            if count != 1:
                sys.exit("spoil_kit: no layer RC line of M5 in setRC.tcl")
            data = kept.encode()

        # One Liberty file of the FF corner is gone.
        elif case == "missing":
            continue

        with open(os.path.join(target, spoiled), "wb") as copy:
            copy.write(data)


if __name__ == "__main__":
    main()
