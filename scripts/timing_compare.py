#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ns")
parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "REFERENCE", "OTHER"))
parser.add_argument("--only", help="compare only these figures, separated by commas")
args = parser.parse_args()
# the tables give four decimals of a nanosecond, so figures and the tolerance are compared in
# whole tenths of a picosecond: in floating point, a difference equal to the tolerance could
# fall on either side of it
TENTHS = 10000
tolerance = round(args.tolerance * TENTHS)
wanted = set(args.only.split(",")) if args.only else None


def fail(message):
    print(f"{args.check} FAIL: {message}")
    sys.exit(1)


def read(path):
    figures = {}
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    for row in rows:
        try:
            # the sign-off layout writes a slash in a clock buffer's name without the escape
            key = (row["item"].replace("\\/", "/"), row["figure"])
            value = None if row["ns"] == "none" else float(row["ns"])
        except (KeyError, AttributeError, TypeError, ValueError):
            fail(f"unparsed line in {path}: {row}")
        if wanted is None or key[1] in wanted:
            figures[key] = value
    if not figures:
        fail(f"{path} holds no figure")
    return figures


failures = 0
compared = 0
for label, first, second in args.pair:
    reference, other = read(first), read(second)
    worst = (0.0, None)
    shown = 0
    for key in sorted(set(reference) | set(other)):
        if key not in reference or key not in other:
            text = "missing from " + (second if key in reference else first)
        elif (reference[key] is None) != (other[key] is None):
            text = f"timed in one only: {reference[key]} against {other[key]}"
        elif reference[key] is None:
            continue
        else:
            difference = other[key] - reference[key]
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            compared += 1
            if abs(round(other[key] * TENTHS) - round(reference[key] * TENTHS)) <= tolerance:
                continue
            text = f"{reference[key]:.4f} against {other[key]:.4f}, {difference * 1000:+.1f} ps"
        failures += 1
        shown += 1
        if shown <= 20:
            print(f"FAIL {label}: {key[0]} {key[1]}: {text}")
    if shown > 20:
        print(f"FAIL {label}: {shown - 20} more")
    block = " ".join(f"{figure} {reference[('block', figure)]:.4f}/{other[('block', figure)]:.4f}"
                     for figure in ("setup", "hold")
                     if reference.get(("block", figure)) is not None and other.get(("block", figure)) is not None)
    largest = f"{worst[0] * 1000:+.1f} ps at {worst[1][0]} {worst[1][1]}" if worst[1] else "none"
    print(f"{label}: {len(reference)} figures, largest difference {largest}" + (f", block {block} ns" if block else ""))

if failures:
    fail(f"{failures} figures differ by more than {tolerance / 10:.1f} ps or are missing")
print(f"{args.check} PASS: {compared} figures in {len(args.pair)} comparisons within {tolerance / 10:.1f} ps")
