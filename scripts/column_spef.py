#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    print(f"column_spef FAIL: {message}")
    sys.exit(1)


if len(sys.argv) < 5:
    fail("usage: column_spef.py BLOCK.spef COPIES OUT.spef SOUTH=NORTH...")
block, copies, out = Path(sys.argv[1]), int(sys.argv[2]), Path(sys.argv[3])
pairs = dict(pair.split("=") for pair in sys.argv[4:])
try:
    text = block.read_text()
except OSError as error:
    fail(str(error))

header = re.search(r"^\*DIVIDER (\S)$.*?^\*C_UNIT (\S+) (\S+)$.*?^\*R_UNIT (\S+) (\S+)$", text, re.M | re.S)
if not header or header.group(1) != "/":
    fail(f"{block}: no '/' divider or no units")
c_unit = f"{header.group(2)} {header.group(3)}"
r_unit = f"{header.group(4)} {header.group(5)}"
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))


def plain(port):
    return port.replace("\\[", "[").replace("\\]", "]")


# the D_NET of each port that meets an abutment, by the port it holds
nets = {}
for body in re.findall(r"^\*D_NET .*?^\*END$", text, re.M | re.S):
    ports = re.findall(r"^\*P (\S+) ([IOB])", body, re.M)
    if len(ports) == 1 and re.sub(r"\[\d+\]$", "", plain(ports[0][0])) in set(pairs) | set(pairs.values()):
        nets[plain(ports[0][0])] = body
for south, north in pairs.items():
    if not any(re.fullmatch(re.escape(south) + r"(\[\d+\])?", port) for port in nets):
        fail(f"{block} has no net on {south}")


def segment(body, port, prefix, offset, meeting):
    """caps and resistors of one copy's side, its port folded into the meeting node"""
    own = body.split()[1]
    pins, caps, resistors = [], {}, []

    def node(name):
        if plain(name) == port:
            return meeting
        net, _, pin = name.partition(":")
        if net == own and pin.isdigit():
            return f"{meeting.split(':')[0]}:{offset + int(pin)}"
        return f"{prefix}/{names.get(net, net)}:{pin}"

    def mine(name):
        return plain(name) == port or name.split(":")[0] == own or node(name) in connected

    connected = set()
    section = None
    for line in body.splitlines()[1:-1]:
        if line in ("*CONN", "*CAP", "*RES"):
            section = line
            continue
        words = line.split()
        if section == "*CONN" and words[0] == "*I":
            pins.append(f"*I {node(words[1])} {words[2]}")
            connected.add(node(words[1]))
        elif section == "*CAP" and len(words) == 3:
            caps[node(words[1])] = caps.get(node(words[1]), 0.0) + float(words[2])
        elif section == "*CAP" and len(words) == 4:
            # a coupling capacitance is grounded at this net's node, as the timer takes it
            # without the coupled net's activity
            ours = [name for name in words[1:3] if mine(name)]
            if not ours:
                fail(f"coupling capacitance on no node of {own} in {block}: {line}")
            caps[node(ours[0])] = caps.get(node(ours[0]), 0.0) + float(words[3])
        elif section == "*RES" and len(words) == 4:
            resistors.append((node(words[1]), node(words[2]), float(words[3])))
        elif not (section == "*CONN" and words[0] == "*P"):
            fail(f"unparsed line in {block}: {line}")
    return pins, caps, resistors


with open(out, "w") as file:
    file.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "tdi_column"\n*DATE ""\n*VENDOR ""\n*PROGRAM "scripts/column_spef.py"\n'
               f'*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
               f'*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT {c_unit}\n*R_UNIT {r_unit}\n*L_UNIT 1 HENRY\n\n')
    joined = 0
    for level in range(1, copies):
        for south, north in pairs.items():
            for port in sorted(port for port in nets if re.fullmatch(re.escape(south) + r"(\[\d+\])?", port)):
                bit = port[len(south):]
                partner = north + bit
                if partner not in nets:
                    fail(f"{block} has no net on {partner}")
                top = f"{south}_{level}{bit}"
                meeting = f"{top}:1"
                above = segment(nets[port], port, f"u_copy{level - 1}", 1000, meeting)
                below = segment(nets[partner], partner, f"u_copy{level}", 2000, meeting)
                pins = above[0] + below[0]
                caps = {**above[1]}
                for name, value in below[1].items():
                    caps[name] = caps.get(name, 0.0) + value
                resistors = above[2] + below[2]
                file.write(f"*D_NET {top} {sum(caps.values()):.6g}\n*CONN\n" + "\n".join(pins) + "\n*CAP\n")
                file.write("".join(f"{index} {name} {value:.6g}\n" for index, (name, value) in enumerate(caps.items(), 1)))
                file.write("*RES\n" + "".join(f"{index} {a} {b} {value:.6g}\n"
                                              for index, (a, b, value) in enumerate(resistors, 1)) + "*END\n\n")
                joined += 1
print(f"{out}: {joined} abutting nets joined across {copies - 1} abutments")
