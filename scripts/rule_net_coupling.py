#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# The shapes of rule-carrying clock nets that stand below the rule's spacing beside another net's wire, from the ECO
# stage's spacing report, and each such pair's coupling capacitance in a SPEF against the clock net's total.

parser = argparse.ArgumentParser()
parser.add_argument("--spacing", required=True, help="rule net spacing report of the ECO stage")
parser.add_argument("--spef", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# SPACING REPORT
line_format = re.compile(r"^(\S+) (\S+) \(([-\d. ]+)\): ([\d.]+) um from (.+), rule ([\d.]+) um$")
pairs = defaultdict(list)
with open(args.spacing) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line:
            continue
        match = line_format.match(line)
        if not match:
            sys.exit(f"{args.spacing}:{number}: unreadable line: {line}")
        clock_net, layer, box, distance, what, rule = match.groups()
        if not what.startswith("net "):
            sys.exit(f"{args.spacing}:{number}: shape below the rule beside {what}, which is not a routed net")
        pairs[(clock_net, what[4:])].append((layer, float(distance), float(rule)))
if not pairs:
    sys.exit(f"no shape below the rule in {args.spacing}")

# SPEF
with open(args.spef) as handle:
    text = handle.read()
header, _, nets_text = text.partition("\n*D_NET")
if not nets_text:
    sys.exit(f"no *D_NET section in {args.spef}")
names = dict(re.findall(r"^(\*\d+) (\S+)$", header, re.M))
cap_unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", header, re.M)
if not cap_unit:
    sys.exit(f"no *C_UNIT in {args.spef}")
scale = float(cap_unit.group(1)) * {"FF": 1.0, "PF": 1000.0}[cap_unit.group(2).upper()]


def name_of(token):
    token = token.replace("\\", "")
    head, _, _ = token.partition(":")
    return names.get(head, head)


clock_nets = {clock for clock, _ in pairs}
totals = {}
coupling = defaultdict(float)
for section in re.split(r"\n(?=\*D_NET)", "*D_NET" + nets_text):
    first, _, body = section.partition("\n")
    fields = first.split()
    if len(fields) < 3:
        continue
    net = name_of(fields[1])
    if net not in clock_nets:
        continue
    totals[net] = float(fields[2]) * scale
    in_caps = False
    for line in body.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("*"):
            in_caps = words[0] == "*CAP"
            if words[0] == "*END":
                break
            continue
        if in_caps and len(words) == 4:
            other = name_of(words[2])
            if other != net and name_of(words[1]) == net:
                coupling[(net, other)] += float(words[3]) * scale
            elif other == net and name_of(words[1]) != net:
                coupling[(net, name_of(words[1]))] += float(words[3]) * scale

missing = sorted(clock for clock in clock_nets if clock not in totals)
if missing:
    sys.exit(f"clock nets not in {args.spef}: {' '.join(missing)}")

# REPORT
rows = []
for (clock, other), shapes in sorted(pairs.items()):
    value = coupling.get((clock, other), 0.0)
    rows.append((clock, other, len(shapes), min(distance for _, distance, _ in shapes), shapes[0][2], value,
                 totals[clock], 100.0 * value / totals[clock]))
with open(args.report, "w") as out:
    out.write(f"{'clock net':28} {'neighbour':16} {'shapes':>6} {'closest um':>10} {'rule um':>7} "
              f"{'coupling fF':>11} {'total fF':>9} {'share %':>7}\n")
    for row in rows:
        out.write(f"{row[0]:28} {row[1]:16} {row[2]:6d} {row[3]:10.3f} {row[4]:7.3f} {row[5]:11.4f} "
                  f"{row[6]:9.2f} {row[7]:7.3f}\n")
    worst = max(rows, key=lambda row: row[7])
    out.write(f"{sum(row[2] for row in rows)} shapes on {len(clock_nets)} clock nets beside "
              f"{len(set(row[1] for row in rows))} nets in {len(rows)} pairs; "
              f"largest share {worst[7]:.3f}% ({worst[0]} to {worst[1]}, {worst[5]:.4f} of {worst[6]:.2f} fF)\n")
print(open(args.report).read(), end="")
