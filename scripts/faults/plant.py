#!/usr/bin/env python3
"""deliberate test bug: plants one fault in a copy of the project for a [[fault]] entry of signoff/tdi.toml"""
import argparse
import os
import re
import sys


def fail(message):
    print(f"plant FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


# a new file in place of the old one, so that a linked build file is never written through
def write(path, text):
    with open(path + ".planted", "w") as file:
        file.write(text)
    os.replace(path + ".planted", path)


def drop_reset(args):
    text = read(args.file)
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        if line.strip() == args.line:
            del lines[number]
            write(args.file, "".join(lines))
            return f"{args.file}:{number + 1}: '{args.line}' taken out of the reset branch"
    fail(f"{args.file} has no line '{args.line}'")


def scan_enable(args):
    text = read(args.netlist)
    low = re.search(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\((\S+?)\s*\)", text)
    flop = re.search(r"(sg13g2_sdfrbpq_\d\s+(\S+)\s*\([^;]*?\.SCE\()(\S+?)(\s*\))", text)
    if not low or not flop:
        fail(f"{args.netlist} has no tie-low cell or no scan flop")
    write(args.netlist, text[:flop.start(3)] + low.group(1) + text[flop.end(3):])
    return f"scan enable of {flop.group(2)} tied low"


def liberty(args):
    text = read(args.lib)
    pin = re.search(r"\bpin\s*\(\s*\"?" + re.escape(args.pin) + r"\"?\s*\)\s*\{", text)
    if not pin:
        fail(f"{args.lib} has no pin {args.pin}")
    ends = [match.start() for match in (re.compile(r"\bpin\s*\(").search(text, pin.end()),) if match]
    found = re.compile(r"timing_type\s*:\s*\"?" + re.escape(args.kind) + r"\"?\s*;").search(text, pin.end())
    if not found or (ends and ends[0] < found.start()):
        fail(f"{args.pin} has no {args.kind} arc in {args.lib}")
    following = re.compile(r"\btiming\s*\(\s*\)|\bpin\s*\(").search(text, found.end())
    end = following.start() if following else len(text)

    def shifted(match):
        numbers = [f"{float(value) + args.ns:.5f}" for value in match.group(2).strip('"').split(",")]
        return f'{match.group(1)}"{",".join(numbers)}"'

    body, count = re.subn(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*)'
                          r'("[^"]*")', shifted, text[found.end():end])
    if count == 0:
        fail(f"no delay or constraint table in the {args.kind} arc of {args.pin}")
    write(args.lib, text[:found.end()] + body + text[end:])
    return f"{args.kind} arc of {args.pin}: {count} tables moved by {args.ns:+.3f} ns"


def lef(args):
    text = read(args.lef)
    pin = re.search(r"^\s*PIN\s+" + re.escape(args.pin) + r"\s*$(.*?)^\s*END\s+" + re.escape(args.pin) + r"\s*$",
                    text, re.M | re.S)
    if not pin:
        fail(f"{args.lef} has no pin {args.pin}")

    def moved(match):
        x0, y0, x1, y1 = map(float, match.groups())
        return f"RECT  {x0 + args.um:.2f} {y0:.2f} {x1 + args.um:.2f} {y1:.2f} ;"

    body, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, pin.group(1))
    if count == 0:
        fail(f"pin {args.pin} has no RECT")
    write(args.lef, text[:pin.start(1)] + body + text[pin.end(1):])
    return f"{args.pin} moved {args.um:+.2f} um in x"


def spef(args):
    text = read(args.spef)
    for net in re.finditer(r"^\*D_NET .*?^\*END$", text, re.M | re.S):
        if re.search(r"^\*P " + re.escape(args.port.replace("[", "\\[").replace("]", "\\]")) + r" ", net.group(0), re.M) \
                or re.search(r"^\*P " + re.escape(args.port) + r" ", net.group(0), re.M):
            head, _, resistors = net.group(0).partition("*RES\n")
            resistors, count = re.subn(r"^(\d+ \S+ \S+ )(\S+)",
                                       lambda match: f"{match.group(1)}{float(match.group(2)) * args.factor:.6g}",
                                       resistors, flags=re.M)
            write(args.spef, text[:net.start()] + head + "*RES\n" + resistors + text[net.end():])
            return f"{count} resistors of the net on {args.port} times {args.factor}"
    fail(f"{args.spef} has no net on port {args.port}")


def sdc(args):
    text = read(args.sdc)
    pattern = re.compile(r"^(set_output_delay )(\S+)( .*-max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$", re.M)
    found = pattern.search(text)
    if not found:
        fail(f"{args.sdc} has no -max output delay on {args.port}")
    delay = float(found.group(2)) + args.ns
    write(args.sdc, text[:found.start()] + f"{found.group(1)}{delay:.6f}{found.group(3)}" + text[found.end():])
    return f"-max output delay of {args.port} {found.group(2)} -> {delay:.6f}"


def append(args):
    write(args.file, read(args.file) + args.text + "\n")
    return f"'{args.text}' appended to {args.file}"


def gds(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{args.gds} has {len(top)} top cells")
    layer = layout.layer(args.layer, args.datatype)
    top[0].shapes(layer).insert(db.Box(0, 0, int(20 / layout.dbu), int(20 / layout.dbu)))
    layout.write(args.gds + ".planted.gds")
    os.replace(args.gds + ".planted.gds", args.gds)
    return f"a 20 um square on {args.layer}/{args.datatype} in {top[0].name}"


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("drop-reset")
command.add_argument("file")
command.add_argument("line")
command.set_defaults(plant=drop_reset)
command = commands.add_parser("scan-enable")
command.add_argument("netlist")
command.set_defaults(plant=scan_enable)
command = commands.add_parser("liberty")
command.add_argument("lib")
command.add_argument("pin")
command.add_argument("kind")
command.add_argument("ns", type=float)
command.set_defaults(plant=liberty)
command = commands.add_parser("lef")
command.add_argument("lef")
command.add_argument("pin")
command.add_argument("um", type=float)
command.set_defaults(plant=lef)
command = commands.add_parser("spef")
command.add_argument("spef")
command.add_argument("port")
command.add_argument("factor", type=float)
command.set_defaults(plant=spef)
command = commands.add_parser("sdc")
command.add_argument("sdc")
command.add_argument("port")
command.add_argument("ns", type=float)
command.set_defaults(plant=sdc)
command = commands.add_parser("append")
command.add_argument("file")
command.add_argument("text")
command.set_defaults(plant=append)
command = commands.add_parser("gds")
command.add_argument("gds")
command.add_argument("layer", type=int)
command.add_argument("datatype", type=int)
command.set_defaults(plant=gds)
args = parser.parse_args()
print(f"deliberate test bug: {args.plant(args)}")
