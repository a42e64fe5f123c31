#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# A run-time Liberty library that holds only the named cells, taken from the kit's files, for mapping logic onto a
# fixed set of masters.

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
parser.add_argument("--cells", required=True, help="comma-separated cell names")
parser.add_argument("libraries", nargs="+")
args = parser.parse_args()

wanted = args.cells.split(",")
found = {}
header = None
for path in args.libraries:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    first_cell = re.search(r"\n\s*cell\s*\(", text)
    if header is None and first_cell:
        header = text[:first_cell.start()]
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        found[name] = text[match.start():index]

missing = [name for name in wanted if name not in found]
if missing or header is None:
    sys.exit(f"cells not found in the libraries: {' '.join(missing)}")
with open(args.output, "w") as out:
    out.write(header)
    for name in wanted:
        out.write(found[name] + "\n")
    out.write("\n}\n")
print(f"{args.output}: {len(found)} cells")
