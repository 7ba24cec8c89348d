"""Write the [frozen] exceptions of the ECO tile from the start's and the final DEF and the ECO's records."""

import argparse
import json
import os
import re
import sys

PLACED = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|COVER)"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;$")
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
FIELDS = {
    "swept": {"master", "loads", "after", "cone"},
    "removed": {"master", "by"},
    "resized": {"from", "to", "by"},
    "legalized": {"from", "to", "master", "width", "start_width", "by"},
    "moved": {"from", "to", "master", "width", "start_width", "by"},
}
OPTIONAL = {"removed": {"register"}}
SWEEPS = {"rewiring": "the changed registers took their new cones",
          "restitch": "the scan chains were restitched through the new flops"}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def components(path):
    cells = {}
    declared = None
    inside = False
    unparsed = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            match = PLACED.match(text)
            if not match:
                unparsed.append(f"{path}:{number}: {text}")
                continue
            name, master, x, y, orient = match.groups()
            if plain(name) in cells:
                unparsed.append(f"{path}:{number}: {plain(name)} placed twice")
            cells[plain(name)] = (master, int(x), int(y), orient)
        else:
            raise Failure(f"{path}: no COMPONENTS section that ends")
    if unparsed:
        raise Failure(f"{path}: {len(unparsed)} COMPONENTS lines not read as a placed cell:\n  " + "\n  ".join(unparsed[:20]))
    if declared != len(cells):
        raise Failure(f"{path}: COMPONENTS declares {declared} cells, {len(cells)} read")
    return {name: cell for name, cell in cells.items() if not cell[0].startswith("FILLER")}


def widths(paths):
    found = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        for master, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                found[master] = round(float(size.group(1)), 3)
    if not found:
        raise Failure("no cell sizes in " + " ".join(paths))
    return found


def records(paths):
    entries = []
    for path in paths:
        stage = os.path.basename(path).split(".")[0]
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"record {path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                where = f"{path}:{number}"
                if len(words) < 2 or words[1] not in FIELDS or not all("=" in word for word in words[2:]):
                    raise Failure(f"{where}: not a record line: {line.strip()}")
                fields = dict(word.split("=", 1) for word in words[2:])
                action = words[1]
                keys = set(fields)
                if not FIELDS[action] <= keys or keys - FIELDS[action] - OPTIONAL.get(action, set()):
                    raise Failure(f"{where}: a {action} line needs {' '.join(sorted(FIELDS[action]))}: {line.strip()}")
                if action == "swept" and fields["after"] not in SWEEPS:
                    raise Failure(f"{where}: a sweep after {fields['after']} is not one of the patch's")
                if action in ("legalized", "moved") and not (
                        all(re.fullmatch(r"-?\d+,-?\d+,\w+", fields[key]) for key in ("from", "to"))
                        and all(re.fullmatch(r"\d+\.\d+", fields[key]) for key in ("width", "start_width"))):
                    raise Failure(f"{where}: places or widths not read: {line.strip()}")
                entries.append((where, stage, plain(words[0]), action, fields))
    return entries


def place(text):
    x, y, orient = text.split(",")
    return int(x), int(y), ORIENTS.get(orient, orient)


def shown(location):
    x, y, orient = location
    return f"({x} {y}) {orient}"


# the records replayed on the start's cells, in the order of the flow
def explain(start, final, entries, sizes):
    state = {name: [cell[0], cell[1:], True] for name, cell in start.items()}
    history = {}
    problems = []

    def width(master, where):
        if master not in sizes:
            problems.append(f"{where}: {master} is not in the LEF files")
            return None
        return sizes[master]

    for where, stage, name, action, fields in entries:
        if name not in state:
            problems.append(f"{name} is named by {where} but is not a start cell")
            continue
        master, location, present = state[name]
        if not present:
            problems.append(f"{name} is named by {where} after it was removed")
            continue
        if action in ("swept", "removed"):
            if fields["master"] != master:
                problems.append(f"{name} {action} as {fields['master']} by {where}, but it is {master} there")
            if action == "swept" and fields["loads"] != "0":
                problems.append(f"{name} swept by {where} with {fields['loads']} loads")
            state[name][2] = False
            if action == "swept":
                cone = fields["cone"]
                entry = (f"swept {fields['after']}", f"{stage}: swept after the {fields['after']}, no load left"
                         + (f", old cone of {cone}" if cone != "none" else ""))
            elif "register" in fields:
                entry = ("register", f"{stage}: register {fields['register']}, not in the resynthesized netlist")
            else:
                entry = ("repair", f"{stage}: {master} removed by {fields['by']}")
            history.setdefault(name, []).append(entry)
        elif action == "resized":
            if fields["from"] != master:
                problems.append(f"{name} resized from {fields['from']} by {where}, but it is {master} there")
            if fields["to"] == fields["from"]:
                problems.append(f"{name} resized by {where} to its own master {fields['to']}")
            width(fields["to"], where)
            state[name][0] = fields["to"]
            history.setdefault(name, []).append(("resized", f"{stage}: {fields['by']} {fields['from']} to {fields['to']}"))
        else:
            source, target = place(fields["from"]), place(fields["to"])
            if source != location:
                problems.append(f"{name} {action} from {shown(source)} by {where}, but it stands at {shown(location)} there")
            if target == source:
                problems.append(f"{name} {action} by {where} to the place it already had")
            if fields["master"] != master:
                problems.append(f"{name} {action} as {fields['master']} by {where}, but it is {master} there")
            now, then = width(master, where), width(start[name][0], where)
            if now is not None and then is not None:
                if abs(now - float(fields["width"])) > 0.0005 or abs(then - float(fields["start_width"])) > 0.0005:
                    problems.append(f"{name} {action} by {where} with widths {fields['width']} and {fields['start_width']} um, "
                                    f"but {master} is {now} um and {start[name][0]} is {then} um")
                if now == then:
                    problems.append(f"{name} {action} by {where} although it keeps its start width of {now} um, "
                                    "so it should have stayed locked")
            if action == "moved":
                problems.append(f"{name} moved by {fields['by']} ({where}), which is no legalization of a resized cell")
            state[name][1] = target
            history.setdefault(name, []).append(
                (action, f"{stage}: {action} at width {fields['width']} um, {fields['start_width']} um at the start"))

    for name, (master, location, present) in state.items():
        cell = final.get(name)
        if not present:
            if cell is not None:
                problems.append(f"{name} is recorded as removed but stands in the final DEF")
            continue
        if cell is None:
            problems.append(f"{name} is missing from the final DEF, and no record removes it")
            continue
        if cell[0] != master:
            problems.append(f"{name} is {cell[0]} in the final DEF, but {master} by the start and the records")
        if cell[1:] != location:
            if location == start[name][1:]:
                problems.append(f"{name} moved with no record: {shown(location)} at the start, {shown(cell[1:])} in the final DEF")
            else:
                problems.append(f"{name} stands elsewhere than its last record says: {shown(location)} by the records, "
                                f"{shown(cell[1:])} in the final DEF")
    return history, problems


def reason(kinds):
    removed = []
    causes = [cause for kind, cause in SWEEPS.items() if f"swept {kind}" in kinds]
    if causes:
        removed.append("swept in the patch when no load was left on them after " + " or after ".join(causes))
    if "register" in kinds:
        removed.append("registers that the resynthesized netlist no longer has")
    if "repair" in kinds:
        removed.append("removed by repair")
    parts = []
    if removed:
        parts.append("The removed cells were " + " or ".join(removed) + ".")
    if "moved" in kinds:
        parts.append("The moved cells were resized to another width and legalized again, since only start cells "
                     "that keep their width stay locked.")
    if not parts:
        return "The ECO removed and moved no start cell."
    return " ".join(parts + ["Each cell's own record is given beside its name."])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("output")
    parser.add_argument("--records", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        start = components(arguments.start)
        final = components(arguments.final)
        sizes = widths(arguments.lef)
        entries = records(arguments.records)
    except Failure as failure:
        print(f"eco_frozen.py: {failure}", file=sys.stderr)
        print(f"eco_frozen.py: FAIL, {arguments.output} not written", file=sys.stderr)
        return 1

    history, problems = explain(start, final, entries, sizes)
    if problems:
        for problem in problems[:100]:
            print(f"  {problem}", file=sys.stderr)
        if len(problems) > 100:
            print(f"  and {len(problems) - 100} more", file=sys.stderr)
        print(f"eco_frozen.py: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'} above, "
              f"{arguments.output} not written", file=sys.stderr)
        return 1

    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1:] != final[name][1:])
    kinds = set()
    lines = []
    for name in removed + moved:
        notes = [note for _, note in history[name]]
        lines.append(f"  {json.dumps(name)},  # {'; '.join(notes)}")
        kinds.add("moved" if name in moved else history[name][-1][0])

    text = [
        f"# generated by scripts/eco_frozen.py from {arguments.start}, {arguments.final} and the records",
        "# " + ", ".join(arguments.records),
        f"# {len(removed)} start cells removed, {len(moved)} moved",
        "[frozen]",
        "except = [",
        *lines,
        "]",
        f"reason = {json.dumps(reason(kinds))}",
    ]
    temporary = arguments.output + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(temporary, arguments.output)
    print(f"eco_frozen.py: {len(removed)} removed, {len(moved)} moved, each explained by its record, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
