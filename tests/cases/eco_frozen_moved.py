"""Copy the ECO tile's final DEF with one start cell that the ECO left in place moved east by one site."""

import re
import sys

start_path, final_path, output_path = sys.argv[1:4]
COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+\S+\s*;\s*)$")


def placed(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                cells[match.group(2)] = line.split("PLACED", 1)[1]
    return cells


start = placed(start_path)
lines = open(final_path).readlines()
step = next(int(match.group(1)) for match in map(re.compile(r"^ROW\s.*\sSTEP\s+(\d+)\s+\d+").match, lines) if match)

chosen = None
inside = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = COMPONENT.match(line) if inside else None
    if not match:
        continue
    head, name, master, x, tail = match.groups()
    if master.startswith(("FILLER", "TAPCELL")) or start.get(name) != line.split("PLACED", 1)[1]:
        continue
    lines[index] = f"{head}{int(x) + step}{tail}"
    chosen = name
    break

if chosen is None:
    sys.exit(f"{final_path}: no start cell left in place by the ECO")
with open(output_path, "w") as handle:
    handle.writelines(lines)
print(chosen.replace("\\", ""))
