# ---------------------------------------------------------------
# kit_variants.py  cell models for the low and super-low Vt cells
# ---------------------------------------------------------------
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()

# The kit models only the regular-Vt cells. The other flavours share their logic, so the copies rename the
# modules and leave out the primitives, which the regular-Vt files already define.
primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
with open(arguments.output, "w") as output:
    for suffix in ("L", "SL"):
        for model in arguments.models:
            text = primitive.sub("", Path(model).read_text())
            output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
