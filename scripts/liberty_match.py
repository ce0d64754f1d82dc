#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import liberty

TOLERANCE = 0.050

parser = argparse.ArgumentParser()
parser.add_argument("view")
parser.add_argument("block")
args = parser.parse_args()


def fail(message):
    print(f"liberty-match FAIL: {message}")
    sys.exit(1)


try:
    pins = liberty.cell_pins(args.view)
    with open(args.block) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
except (OSError, ValueError) as error:
    fail(str(error))
block = {}
for row in rows:
    try:
        block[(row["pin"], row["figure"])] = float(row["ns"])
    except (KeyError, TypeError, ValueError):
        fail(f"unparsed line in {args.block}: {row}")
if ("clk", "period") not in block:
    fail(f"{args.block} gives no clock period")
period = block[("clk", "period")]

# each figure of the view beside the block's own
compared = []
try:
    for name, pin in sorted(pins.items()):
        for arc in pin.arcs:
            if arc.kind in ("setup_rising", "hold_rising"):
                figure = arc.kind.split("_")[0]
                compared.append((name, figure, arc.delay(0.0, "max")))
            elif arc.kind in ("rising_edge", "falling_edge"):
                load = block.get((name, "load"))
                if load is None:
                    fail(f"{args.block} gives no load for {name}")
                offset = period / 2 if arc.kind == "falling_edge" else 0.0
                # the table's index is the net's whole capacitance: the pin's own (its net
                # inside the block) and the load outside, as OpenSTA adds them reading the view
                total = load + pin.capacitance
                compared.append((name, "clock_to_output_max", offset + arc.delay(total, "max")))
            elif arc.kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figure = "insertion_" + arc.kind.split("_")[0]
                compared.append((name, figure, arc.tables["cell_rise"].at(0.0)))
            elif arc.kind == "combinational":
                print(f"     {name}: combinational arc from {arc.related} is not a port figure, left out")
            else:
                fail(f"{name}: {arc.kind} arc is not one this check reads")
except (KeyError, ValueError) as error:
    fail(f"unparsed arc: {error}")

failures = 0
seen = set()
print(f"{'pin':24} {'figure':20} {'view':>8} {'block':>8} {'diff':>8}")
for name, figure, value in compared:
    seen.add((name, figure))
    measured = block.get((name, figure))
    if measured is None:
        print(f"FAIL {name:24} {figure:20} {value:8.3f}  missing from the block")
        failures += 1
        continue
    difference = value - measured
    ok = abs(difference) <= TOLERANCE
    failures += not ok
    print(f"{'    ' if ok else 'FAIL'} {name:24} {figure:20} {value:8.3f} {measured:8.3f} {difference:+8.3f}")
for (name, figure), measured in sorted(block.items()):
    if figure in ("setup", "hold", "clock_to_output_max", "insertion_min", "insertion_max") \
            and (name, figure) not in seen:
        print(f"FAIL {name:24} {figure:20} {'':8} {measured:8.3f}  missing from the view")
        failures += 1

if failures:
    fail(f"{failures} figures differ by more than {TOLERANCE * 1000:.0f} ps or are missing")
print(f"liberty-match PASS: {len(compared)} figures within {TOLERANCE * 1000:.0f} ps")
