#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import liberty

FUNC_PERIOD = 8.51
SHIFT_PERIOD = 20.0
SETUP_UNCERTAINTY = 0.25
HOLD_MARGIN = 0.05
SIDE_BUDGET = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--slow", default="build/views/tdi_slow.lib")
parser.add_argument("--fast", default="build/views/tdi_fast.lib")
args = parser.parse_args()

try:
    slow = liberty.cell_pins(args.slow)
    fast = liberty.cell_pins(args.fast)
except (OSError, ValueError) as error:
    print(f"abutment FAIL: {error}")
    sys.exit(1)

# north input, south output, and the mode whose period times the pair
pairs = [(f"cfg_data_i[{bit}]", f"cfg_data_o[{bit}]", "func") for bit in range(16)]
pairs += [("cfg_valid_i", "cfg_valid_o", "func"), ("cfg_last_i", "cfg_last_o", "func")]
pairs += [(f"scan_in_i[{bit}]", f"scan_out_o[{bit}]", "shift") for bit in range(8)]
buffers = [("scan_en_i", "scan_en_o"), ("test_mode_i", "test_mode_o")]

failures = 0


def report(ok, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'    ' if ok else 'FAIL'} {text}")


def launch(pin, load, period, side):
    """clock-to-output counted from the rising clock edge"""
    rising, falling = pin.arc("rising_edge"), pin.arc("falling_edge")
    if bool(rising) == bool(falling):
        return None, "no single clock-to-output arc"
    offset = 0.0 if rising else period / 2
    return offset + (rising or falling).delay(load, side), \
        "rising edge" if rising else f"falling edge + {offset:.3f}"


print(f"{'pair':32} {'clk-to-q':>9} {'setup':>7} {'sum':>7} {'budget':>7}   {'min c-q':>8} {'hold':>7} {'margin':>7}")
try:
    for north, south, mode in pairs:
        for view in (slow, fast):
            if north not in view or south not in view:
                raise ValueError(f"{north} or {south} is missing from a view")
        period = FUNC_PERIOD if mode == "func" else SHIFT_PERIOD
        budget = period - SETUP_UNCERTAINTY
        # the abutted net's capacitance: the south pin's own (its net inside the block) and the
        # north pin it meets, as OpenSTA adds them reading the views
        latest, edge = launch(slow[south], slow[south].capacitance + slow[north].capacitance, period, "max")
        earliest, _ = launch(fast[south], fast[south].capacitance + fast[north].capacitance, period, "min")
        setup, hold = slow[north].arc("setup_rising"), fast[north].arc("hold_rising")
        if latest is None or earliest is None or setup is None or hold is None:
            report(False, f"{south} -> {north}: {edge if latest is None else 'a missing arc'} in a view")
            continue
        setup_time = setup.delay(0.0, "max")
        hold_time = hold.delay(0.0, "max")
        total = latest + setup_time
        margin = earliest - hold_time
        report(total <= budget and margin >= HOLD_MARGIN,
               f"{south + ' -> ' + north:32} {latest:9.3f} {setup_time:7.3f} {total:7.3f} {budget:7.3f}   "
               f"{earliest:8.3f} {hold_time:7.3f} {margin:7.3f}  ({edge})")

    # the buffered copies have no register, so each arc the view gives is held to one side's budget
    for north, south in buffers:
        given = []
        for name, view in (("slow", slow), ("fast", fast)):
            for pin in (view[north], view[south]):
                for arc in pin.arcs:
                    if arc.kind in ("combinational", "setup_rising"):
                        load = view[north].capacitance
                        value = arc.delay(load, "max")
                        given.append(f"{name} {arc.kind} {arc.related} -> {pin.name} {value:.3f}")
                        report(value <= SIDE_BUDGET,
                               f"{south + ' -> ' + north:32} {name} {arc.kind} arc to {pin.name}: "
                               f"{value:.3f} ns against {SIDE_BUDGET:.3f} ns")
        if not given:
            print(f"     {south + ' -> ' + north:32} no timing arc in either view, "
                  f"so the pair is a plain buffer that the view does not time")
except ValueError as error:
    print(f"abutment FAIL: unparsed arc: {error}")
    sys.exit(1)

if failures:
    print(f"abutment FAIL: {failures} pairs miss")
    sys.exit(1)
print(f"abutment PASS: {len(pairs)} registered pairs")
