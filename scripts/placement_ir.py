import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

parser = argparse.ArgumentParser()
parser.add_argument("--top", type=Path, required=True)
parser.add_argument("--tile", type=Path, required=True)
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit", type=float, default=3.0)
parser.add_argument("--table", type=Path)
arguments = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def read_drops(path, net):
    """Worst drop in volts for each instance in one voltage file."""
    drops = {}
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                voltage = float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: voltage {row[5]!r}") from None
            drop = arguments.supply - voltage if net == "VDD" else voltage
            drops[row[0]] = max(drop, drops.get(row[0], drop))
    if not drops:
        raise ValueError(f"{path}: no rows")
    return drops


def percent(volts):
    return 100 * volts / arguments.supply


# supply that the drops were solved for
for level in (arguments.top, arguments.tile):
    feed = level / "ir" / "VDD.tcl"
    found = re.search(r'set ::so::volts "([0-9.]+)"', feed.read_text()) if feed.exists() else None
    if not found or abs(float(found.group(1)) - arguments.supply) > 1e-6:
        miss(f"{feed}: missing, or VDD not solved at {arguments.supply} V")

# tile power in the top's run
# The sums hold only if the top drew each copy at the power of the tile's own run.
copies = [f"u_tile_{n}" for n in range(arguments.copies)]
try:
    tile_mw = json.loads((arguments.tile / "report.json").read_text())["figures"]["power_mw"]
    feed = (arguments.top / "ir" / "VDD.tcl").read_text()
except (OSError, ValueError, KeyError) as error:
    miss(f"tile power: {error}")
else:
    drawn = {name: 1000 * float(watts) for name, watts in re.findall(r'"(u_tile_\d+)" "([0-9.e+-]+)"', feed)}
    for copy in copies:
        if copy not in drawn:
            miss(f"tile power: no power for {copy} in the top's run")
        elif abs(drawn[copy] - tile_mw) > 1e-3 * tile_mw:
            miss(f"tile power: {copy} drawn at {drawn[copy]:.3f} mW in the top's run, the tile's own run gives {tile_mw:.3f} mW")

# voltages at the top's tile pins and in the tile
top_drop = {}
tile_drop = {}
top_worst = {}
for net in ("VDD", "VSS"):
    try:
        top = read_drops(arguments.top / "ir" / f"{net}.voltage.csv", net)
        tile = read_drops(arguments.tile / "ir" / f"{net}.voltage.csv", net)
    except (OSError, ValueError) as error:
        miss(f"{net} voltages: {error}")
        continue
    tile_drop[net] = max(tile.values())
    top_worst[net] = max(top.values())
    for copy in copies:
        if copy in top:
            top_drop[copy, net] = top[copy]
        else:
            miss(f"{net} voltages: no row for {copy} in the top's file")

if misses:
    print(f"placement IR: {len(misses)} misses")
    sys.exit(1)

# table of placements
# The drop at a tile's pins and the tile's own drop add, and both scale with the power.
rows = []
worst = (0.0, "", "")
for copy in copies:
    cells = []
    failed = False
    for net in ("VDD", "VSS"):
        total = arguments.scale * percent(top_drop[copy, net] + tile_drop[net])
        failed |= total > arguments.limit
        worst = max(worst, (total, copy, net))
        cells += [percent(top_drop[copy, net]), percent(tile_drop[net]), total]
    rows.append(("MISS" if failed else "ok", copy, cells))
    if failed:
        misses.append(copy)

print(f"drop in % of {arguments.supply} V at virus power, and the sum at {arguments.scale} times")
print(f"{'':6}{'placement':12}{'VDD top':>9}{'tile':>7}{'sum':>7}{'VSS top':>10}{'tile':>7}{'sum':>7}")
for label, name, cells in rows:
    print(f"{label:6}{name:12}{cells[0]:9.3f}{cells[1]:7.3f}{cells[2]:7.3f}"
          f"{cells[3]:10.3f}{cells[4]:7.3f}{cells[5]:7.3f}")

total, copy, net = worst
label = "MISS" if total > arguments.limit else "ok"
print(f"{label:4} placement IR: worst {total:.3f} % at {copy} on {net}, limit {arguments.limit} %")
for name, drops in (("top", top_worst), ("tile", tile_drop)):
    print(f"     {name}'s own worst drop: " + ", ".join(
        f"{net} {1000 * drops[net]:.2f} mV ({percent(drops[net]):.3f} %)" for net in ("VDD", "VSS")))

# table for the documents
if arguments.table:
    rule = " ".join("=" * width for width in (12, 8, 8, 8, 8, 8, 8))
    lines = [
        ".. generated by scripts/placement_ir.py from the sign-off runs of ppg_top and ppg_tile",
        "",
        f"Static drop in % of {arguments.supply} V. The top's drop at the tile's pins and the tile's own",
        f"drop are at virus power, and their sum is at {arguments.scale} times virus power, against the",
        f"limit of {arguments.limit}%.",
        "",
        rule,
        f"{'placement':12} {'VDD top':>8} {'tile':>8} {'sum':>8} {'VSS top':>8} {'tile':>8} {'sum':>8}",
        rule,
    ]
    for label, name, cells in rows:
        lines.append(f"{'``' + name + '``':12} " + " ".join(f"{value:8.3f}" for value in cells))
    lines += [rule, "", f"The worst placement is ``{copy}`` on {net}, at {total:.3f}%."]
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    arguments.table.write_text("\n".join(lines) + "\n")

print(f"placement IR: {len(misses)} misses")
sys.exit(1 if misses else 0)
