import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--flat", type=Path, required=True)
parser.add_argument("--views", type=Path, required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--judge", choices=["all", "input"], default="all")
arguments = parser.parse_args()


def read(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: {line!r}")
        slacks[fields[0]] = (float(fields[1]), fields[2])
    if not slacks:
        raise ValueError(f"{path}: no pins")
    return slacks


try:
    flat = read(arguments.flat)
    views = read(arguments.views)
except (OSError, ValueError) as error:
    print(f"MISS {arguments.label}: {error}")
    sys.exit(1)

# Each pin's slack through the views against flat timing: the views may be stricter, since they
# take the bound on the input edge, but not kinder by more than the tolerance. Where only the
# inputs are judged, the outputs' figure is printed beside them.
pins = sorted(set(flat) & set(views))
only = sorted(set(flat) ^ set(views))
judged = [pin for pin in pins if arguments.judge == "all" or flat[pin][1] == arguments.judge]
others = [pin for pin in pins if pin not in judged]
if not judged:
    print(f"MISS {arguments.label}: no pin to judge")
    sys.exit(1)


def kindest(names):
    return max(names, key=lambda pin: views[pin][0] - flat[pin][0])


kinder = kindest(judged)
worst_flat = min(judged, key=lambda pin: flat[pin][0])
worst_views = min(judged, key=lambda pin: views[pin][0])
passed = not only and views[kinder][0] - flat[kinder][0] <= arguments.tolerance
line = (f"{'ok' if passed else 'MISS':4} {arguments.label}: {len(judged)} tile pins ({arguments.judge}), worst "
        f"{flat[worst_flat][0]:+.1f} ps flat ({worst_flat}) and {views[worst_views][0]:+.1f} ps through the views "
        f"({worst_views}); the views at most {views[kinder][0] - flat[kinder][0]:+.1f} ps kinder ({kinder}), "
        f"tolerance {arguments.tolerance} ps")
if others:
    other = kindest(others)
    line += (f"; not judged, {len(others)} other pins: worst {min(flat[pin][0] for pin in others):+.1f} ps flat, "
             f"views at most {views[other][0] - flat[other][0]:+.1f} ps kinder ({other})")
if only:
    line += f"; pins timed on one side only: {' '.join(only[:5])}"
print(line)
sys.exit(0 if passed else 1)
