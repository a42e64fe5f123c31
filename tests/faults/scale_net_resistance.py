#!/usr/bin/env python3
import re, sys
path, pin, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("\n*D_NET", 1)[0], re.M))
lines = text.split("\n")
def resolve(token):
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail
net = None
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        start = number
    elif fields[:1] in (["*P"], ["*I"]) and resolve(fields[1]) == pin:
        net = start
        break
changed = 0
section = None
for number in range(net + 1 if net is not None else len(lines), len(lines)):
    fields = lines[number].split()
    if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
        section = fields[0]
        if section == "*END":
            break
    elif section == "*RES" and len(fields) == 4:
        fields[3] = f"{float(fields[3]) * factor:g}"
        lines[number] = " ".join(fields)
        changed += 1
if not changed:
    sys.exit(f"no resistor on the net at {pin} in {path}")
open(path, "w").write("\n".join(lines))
print(f"{changed} resistors on the net at {pin} scaled by {factor:g}")
