#!/usr/bin/env python3
# usage: scripts/decap_capacitance.py [cell ...]
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FREQUENCY = 1e6
VACUUM_PERMITTIVITY = 8.8541878128e-12
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9}
CORNERS = [
    ("typ", "mos_tt", 1.20, 25, "typ_1p20V_25C"),
    ("slow", "mos_ss", 1.08, 125, "slow_1p08V_125C"),
    ("fast", "mos_ff", 1.32, -40, "fast_1p32V_m40C"),
]

parser = argparse.ArgumentParser()
parser.add_argument("cells", nargs="*", default=["sg13g2_decap_8", "sg13g2_decap_4"])
parser.add_argument("--timeout", type=int, default=120)
args = parser.parse_args()


def fail(message):
    print(f"decap-capacitance FAIL: {message}")
    sys.exit(1)


def number(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:e[-+]?\d+)?)(meg|[fpnumkg])?", text.strip().lower())
    if not match:
        fail(f"unreadable number {text!r}")
    return float(match.group(1)) * SCALE.get(match.group(2), 1.0)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(str(error))


for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
models = kit / "libs.tech/ngspice/models"
osdi = kit / "libs.tech/ngspice/osdi"
liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"

# gate area per device type
netlist_text = re.sub(r"\n\+", " ", read(netlist))
gates = {}
for cell in args.cells:
    body = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*?)$(.*?)^\.ends", netlist_text, re.M | re.S | re.I)
    if not body:
        fail(f"{cell} is not in {netlist}")
    if body.group(1).split() != ["VDD", "VSS"]:
        fail(f"{cell} has pins {body.group(1)}, not VDD VSS")
    gates[cell] = {"nmos": 0.0, "pmos": 0.0}
    for line in body.group(2).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        if len(fields) < 6 or fields[5] not in ("sg13_lv_nmos", "sg13_lv_pmos"):
            fail(f"{cell}: {fields[0]} is not a low-voltage MOS device")
        values = dict(field.split("=", 1) for field in fields[6:] if "=" in field)
        area = number(values["w"]) * number(values["l"]) * number(values.get("m", "1"))
        gates[cell][fields[5][-4:]] += area * 1e12

# oxide capacitance per corner
parameters = read(models / "sg13g2_moslv_parm.lib")
corner_cards = read(models / "cornerMOSlv.lib")
oxide = {}
for name, section, *_ in CORNERS:
    card = re.search(rf"^\.LIB\s+{section}\s*$(.*?)^\.ENDL", corner_cards, re.M | re.S | re.I)
    if not card:
        fail(f"no section {section} in cornerMOSlv.lib")
    for kind in ("nmos", "pmos"):
        model = re.search(rf"^\.model\s+sg13g2_lv_{kind}_psp\s(.*?)(?=^\.model|\Z)", parameters, re.M | re.S)
        thickness = re.search(rf"toxo\s*=\s*'([\d.e+-]+)\*sg13g2_lv_{kind}_toxo'", model.group(1)) if model else None
        permittivity = re.search(r"epsroxo\s*=\s*([\d.e+-]+)", model.group(1)) if model else None
        factor = re.search(rf"\.param\s+sg13g2_lv_{kind}_toxo\s*=\s*([\d.e+-]+)", card.group(1))
        if not (thickness and permittivity and factor):
            fail(f"no oxide thickness for {kind} at {name}")
        oxide[name, kind] = (float(permittivity.group(1)) * VACUUM_PERMITTIVITY
                             / (float(thickness.group(1)) * float(factor.group(1))) * 1e3)

# liberty leakage in pW
leakage = {}
for name, _, _, _, suffix in CORNERS:
    path = liberty / f"sg13g2_stdcell_{suffix}.lib"
    text = read(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"?([\d.]*)\s*([munpf]?)W"?\s*;', text)
    if not unit:
        fail(f"{path} has no leakage_power_unit")
    unit_scale = float(unit.group(1) or 1) * SCALE.get(unit.group(2), 1.0) / 1e-12
    for cell in args.cells:
        block = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{(.*?)(?=\bcell\s*\(|\Z)", text, re.S)
        value = re.search(r"cell_leakage_power\s*:\s*([\d.e+-]+)\s*;", block.group(1)) if block else None
        if not value:
            fail(f"no cell_leakage_power for {cell} in {path}")
        leakage[cell, name] = float(value.group(1)) * unit_scale

# ac and operating point per cell and corner
results = {}
with tempfile.TemporaryDirectory(prefix="decap_") as folder:
    for cell in args.cells:
        for name, section, supply, temperature, _ in CORNERS:
            deck = Path(folder) / f"{cell}_{name}.sp"
            deck.write_text(f"""decap capacitance {cell} {name}
.lib {models / 'cornerMOSlv.lib'} {section}
.include {netlist}
.temp {temperature}
vdd vdd 0 dc {supply} ac 1
xdecap vdd 0 {cell}
.control
pre_osdi {osdi / 'psp103.osdi'}
pre_osdi {osdi / 'psp103_nqs.osdi'}
op
let supply_current = -i(vdd)
print supply_current
ac lin 1 {FREQUENCY} {FREQUENCY}
let susceptance = -imag(i(vdd))
print susceptance
.endc
.end
""")
            try:
                run = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, capture_output=True, text=True,
                                     timeout=args.timeout, env=dict(os.environ, OMP_NUM_THREADS="1"))
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"ngspice on {cell} at {name}: {error}")
            log = run.stdout + run.stderr
            values = dict(re.findall(r"^(supply_current|susceptance)\s*=\s*(\S+)", log, re.M))
            errors = [line for line in log.splitlines() if re.match(r"\s*error", line, re.I)]
            if run.returncode or errors or len(values) != 2:
                print("\n".join(log.splitlines()[-12:]))
                fail(f"ngspice on {cell} at {name} exited {run.returncode} with {len(values)} of 2 values")
            capacitance = float(values["susceptance"]) / (2 * math.pi * FREQUENCY) * 1e15
            current = float(values["supply_current"])
            if not capacitance > 0:
                fail(f"{cell} at {name}: capacitance {capacitance:.4g} fF is not positive")
            results[cell, name] = (capacitance, current * supply * 1e12)

print(f"{'cell':16} {'corner':6} {'vdd':>5} {'temp':>5} {'cap fF':>8} {'liberty pW':>11} {'spice pW':>9}")
for cell in args.cells:
    for name, _, supply, temperature, _ in CORNERS:
        capacitance, power = results[cell, name]
        print(f"{cell:16} {name:6} {supply:5.2f} {temperature:5d} {capacitance:8.2f} "
              f"{leakage[cell, name]:11.2f} {power:9.2f}")

print()
print(f"{'cell':16} {'corner':6} {'nmos um2':>9} {'pmos um2':>9} {'fF/um2':>7} {'cox fF/um2':>11} {'ratio':>6}")
for cell in args.cells:
    area = gates[cell]["nmos"] + gates[cell]["pmos"]
    if not area > 0:
        fail(f"{cell} has no gate area")
    for name, *_ in CORNERS:
        density = results[cell, name][0] / area
        cox = (gates[cell]["nmos"] * oxide[name, "nmos"] + gates[cell]["pmos"] * oxide[name, "pmos"]) / area
        print(f"{cell:16} {name:6} {gates[cell]['nmos']:9.3f} {gates[cell]['pmos']:9.3f} {density:7.2f} "
              f"{cox:11.2f} {density / cox:6.3f}")
print(f"decap-capacitance PASS: {len(args.cells)} cells at {len(CORNERS)} corners")
