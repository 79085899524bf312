#!/usr/bin/env python3
# ---------------------------------------------------------------
# kit_lefs.py  run-time cell LEFs without the one-site filler
# ---------------------------------------------------------------
import os
import re
import sys

import sgt_design


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    # The legalizer avoids one-site gaps only where the library has no one-site filler, so the flow reads
    # copies of the cell LEFs without FILLERxp5; the kit's own files stay as they are.
    for path in sgt_design.CELL_LEFS:
        vt = re.search(r"_28_(\w+?)_1x_", path).group(1)
        name = f"FILLERxp5_ASAP7_75t_{vt}"
        with open(path) as lef:
            text = lef.read()
        kept, count = re.subn(rf"^MACRO {name}\n.*?^END {name}\n", "", text, flags=re.S | re.M)
        if count != 1:
            sys.exit(f"kit_lefs: {name} not found once in {path}")
        with open(os.path.join(out, os.path.basename(path)), "w") as copy:
            copy.write(kept)


if __name__ == "__main__":
    main()
