# ---------------------------------------------------------------
# scan_chains.py  scan chain lengths traced in a gate netlist
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
REPEATER = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("header")
parser.add_argument("--cut", nargs=3, metavar=("CHAIN", "POSITION", "NETLIST"))
arguments = parser.parse_args()

# ===============================================================
# Loads of every net
# ===============================================================
loads = defaultdict(list)
outputs = {}
with open(arguments.netlist) as source:
    text = source.read()
for statement in text.split(";"):
    match = INSTANCE.match(statement)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name, body = match.groups()
    pins = dict(PIN.findall(body))
    for pin, net in pins.items():
        if pin in ("A", "SI"):
            loads[net].append((master, name, pin))
    for pin in ("Y", "QN"):
        if pin in pins:
            outputs[name] = pins[pin]

# Each link is searched through buffers and inverters, and must end at exactly one scan input or gate.
def next_link(net):
    found = []
    frontier = [(net, 0)]
    for depth in range(16):
        widened = []
        for current, inversions in frontier:
            for master, name, pin in loads.get(current, []):
                if pin == "SI" and master.startswith("SDFH"):
                    found.append((name, inversions, "flop"))
                elif pin == "A" and name.startswith("scan_out_gate"):
                    found.append((name, inversions, "gate"))
                elif pin == "A" and REPEATER.match(master) and name in outputs:
                    widened.append((outputs[name], inversions + ("INV" in master)))
        frontier = widened
    return found

# ===============================================================
# Chains from scan_in to scan_out
# ===============================================================
lengths = []
inverted = []
orders = []
status = 0
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    order = []
    while True:
        found = next_link(net)
        if len(found) != 1:
            print(f"chain {chain}: {len(found)} successors after {length} flip-flops")
            status = 1
            length = -1
            break
        name, extra, kind = found[0]
        inversions += extra
        if kind == "gate":
            break
        length += 1
        inversions += 1
        order.append(name)
        net = outputs[name]
    orders.append(order)
    lengths.append(length)
    inverted.append(inversions % 2)
    print(f"chain {chain}: {length} flip-flops, {'inverted' if inversions % 2 else 'true'}")

with open(arguments.header, "w") as header:
    header.write("localparam int CHAIN_LENGTH [16] = '{" + ", ".join(map(str, lengths)) + "};\n")
    header.write("localparam bit CHAIN_INVERTED [16] = '{" + ", ".join(map(str, inverted)) + "};\n")

# ===============================================================
# Copy with one link cut
# ===============================================================
# The cut ties one flip-flop's scan input low, so every flip-flop after it loses the pattern.
if arguments.cut:
    chain, position, netlist = int(arguments.cut[0]), int(arguments.cut[1]), arguments.cut[2]
    flop = orders[chain][position]
    start = re.search(r"SDFH\w+\s+" + re.escape(flop) + r"\s", text).start()
    end = text.index(";", start)
    cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    with open(netlist, "w") as output:
        output.write(text[:start] + cut + text[end:])
    print(f"cut: chain {chain} scan input of {flop} tied low")

sys.exit(status)
