#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_route.py  routed design against the landing rules
# ---------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

LEVEL = "sgt"
# The flow's corners by the sign-off's names.
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SRAM_COUNT = 18
SRAM_LEAD_PS = (60.0, 100.0)


# ===============================================================
# Inputs
# ===============================================================
def read_pending(path, level):
    """Keys of the pending list: sign-off keys of the level as (check, item) pairs, with an empty item for a whole
    check, and the project's own keys, which have no colon, as (key, None)."""
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            parts = words[0].split(":", 2)
            if len(parts) == 1:
                keys.add((parts[0], None))
            elif parts[0] == level:
                keys.add((parts[1], parts[2] if len(parts) == 3 else ""))
    return keys


def listed(keys, check, item):
    if item is None:
        return (check, None) in keys
    for pending_check, pending_item in keys:
        if pending_check != check or pending_item is None:
            continue
        if pending_item in ("", "*") or item.startswith(pending_item.rstrip("*")):
            return True
    return False


def read_facts(path):
    facts = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            facts[fields[0]] = fields[1:]
    return facts


def read_violations(path):
    """Router violations left after detailed routing, counted by rule and layer."""
    with open(path) as report:
        text = report.read()
    found = re.findall(r"violation type: ([^\n]+)\n.*?on Layer (\S+)", text, re.S)
    return collections.Counter(f"{rule.strip()}/{layer}" for rule, layer in found)


# ===============================================================
# Checks
# ===============================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="folder of the routing stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", default=LEVEL, help="name of the sign-off configuration whose pending rows apply")
    parser.add_argument("--unmatched", required=True, help="pattern of the log lines for constraints that match nothing")
    args = parser.parse_args()

    for name in ("facts.tsv", "check_setup.txt", "drc.rpt", "log.txt", "sram_clock.tsv"):
        if not os.path.exists(os.path.join(args.stage, name)):
            print(f"MISS files: {name} is missing in {args.stage}, so the route was not judged")
            print("ROUTE FAIL: the checks could not run")
            return 1

    pending = read_pending(args.pending, args.level)
    facts = read_facts(os.path.join(args.stage, "facts.tsv"))
    results = []

    def judge(name, misses, passed, check=None, item=""):
        if not misses:
            results.append(("PASS", name, passed))
        elif check and listed(pending, check, item):
            key = check if item is None else f"{args.level}:{check}{':' + item if item else ''}"
            results.append(("OPEN", name, f"{misses}, listed as {key}"))
        else:
            results.append(("MISS", name, misses))

    count, *names = facts["untimed"]
    judge("constrained", f"{count} untimed ports or pins: {' '.join(names)}" if int(count) else "",
          "every endpoint and port timed or bounded")

    with open(os.path.join(args.stage, "log.txt")) as log:
        unmatched = sorted({line.strip() for line in log if re.search(args.unmatched, line)})
    judge("sdc", "; ".join(unmatched[:5]) + (f" and {len(unmatched) - 5} more" if len(unmatched) > 5 else ""),
          "every constraint matches an object")

    count, *names = facts["illegal_macros"]
    judge("macros", f"{count} illegal: {' '.join(names)}" if int(count) else "", "every macro fixed, inside the die and clear")

    count = int(facts["floating_supply_pins"][0])
    judge("supply", f"{count} supply pins on no net" if count else "", "every supply pin on its net")

    count, *names = facts["unrouted_nets"]
    judge("unrouted", f"{count} nets without wire, first {' '.join(names)}" if int(count) else "", "every net routed")

    violations = read_violations(os.path.join(args.stage, "drc.rpt"))
    if not violations:
        judge("drc", "", "0 router violations")
    # A class of router violations is listed under the sign-off's routing item, or under the project's own key
    # route-drc-RULE-LAYER, with underscores for the spaces of the rule.
    for rule, number in sorted(violations.items()):
        misses = f"{number} router violations of {rule}"
        if listed(pending, "routing", f"rules/{rule}"):
            judge("drc", misses, "", "routing", f"rules/{rule}")
        else:
            name, layer = rule.rsplit("/", 1)
            judge("drc", misses, "", f"route-drc-{name.replace(' ', '_')}-{layer}", None)

    # SRAM clock pins lead the registers that drive them by 60 to 100 ps, for the 50 ps fakeram hold window.
    with open(os.path.join(args.stage, "sram_clock.tsv")) as table:
        rows = [line.rstrip("\n").split("\t") for line in table][1:]
    outside = [f"{sram} {float(lead):.1f} ps" for sram, _, _, lead in rows
               if not SRAM_LEAD_PS[0] <= float(lead) <= SRAM_LEAD_PS[1]]
    if len(rows) != SRAM_COUNT:
        judge("sram_leads", f"{len(rows)} SRAM leads reported, {SRAM_COUNT} expected", "")
    else:
        judge("sram_leads", f"{len(outside)} of {len(rows)} outside 60 to 100 ps: {', '.join(outside)}" if outside else "",
              f"{len(rows)} SRAM clock leads within 60 to 100 ps", "sram-clock-lead", None)

    for corner in ("slow", "fast"):
        for side in ("setup", "hold"):
            value = facts[f"slack_{side}_{corner}"]
            if not value or not value[0]:
                judge("slack", f"{side} at {corner} was not timed", "")
                continue
            slack = float(value[0])
            judge("slack", f"{side} at {corner} misses by {-slack:.1f} ps" if slack < 0 else "",
                  f"{side} at {corner} {slack:+.1f} ps", "slack", f"{side}/func/{SIGNOFF_CORNER[corner]}")

    for verdict, name, text in results:
        print(f"{verdict} {name}: {text}")
    failed = sum(1 for verdict, _, _ in results if verdict == "MISS")
    print(f"ROUTE {'FAIL' if failed else 'PASS'}: {failed} misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
