#!/usr/bin/env python3
# ---------------------------------------------------------------
# spoil_model.py  timing model with one arc dropped, one shifted
# ---------------------------------------------------------------
# make check-model-fault drops the setup arc of mf_data[5] from a copy of the model and delays the late
# clock-to-output arc of lf_valid by three times the check's margin. The model check must report both.
import argparse
import re
import sys

DROPPED = ("mf_data[5]", "setup_rising")
SHIFTED = ("lf_valid", "rising_edge")


def group_end(text, start):
    """Index just past the group whose opening brace is the first one at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("spoil_model: a group is not closed")


def timing_group(text, pin, timing_type):
    """Span of the pin's timing group of this type, the late one where an early twin carries an sdf_cond."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"spoil_model: no pin {pin}")
    end = group_end(text, start)
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        first = start + match.start()
        last = group_end(text, first)
        body = text[first:last]
        if f"timing_type : {timing_type};" in body and "sdf_cond" not in body:
            return first, last
    sys.exit(f"spoil_model: pin {pin} has no {timing_type} arc")


def shift_values(body, shift):
    def shift_row(match):
        values = [float(v) + shift for v in match.group(1).split(",")]
        return '"' + ",".join(f"{v:g}" for v in values) + '"'

    def shift_table(match):
        return re.sub(r'"([^"]*)"', shift_row, match.group(0))

    return re.sub(r"cell_(?:rise|fall)\([^)]*\) \{.*?\}", shift_table, body, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description="timing model with one arc dropped and one shifted")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    first, last = timing_group(text, *SHIFTED)
    text = text[:first] + shift_values(text[first:last], 3 * args.margin) + text[last:]
    first, last = timing_group(text, *DROPPED)
    text = text[:first] + text[last:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
