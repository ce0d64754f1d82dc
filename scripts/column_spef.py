#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    print(f"column_spef FAIL: {message}")
    sys.exit(1)


if len(sys.argv) < 7:
    fail("usage: column_spef.py BLOCK.spef NETLIST COPIES OUT.spef CELLS.tsv SOUTH=NORTH... SHARED...")
block, netlist, copies, out, cells = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3]), Path(sys.argv[4]), Path(sys.argv[5])
pairs = dict(pair.split("=") for pair in sys.argv[6:] if "=" in pair)
shared = [port for port in sys.argv[6:] if "=" not in port]
try:
    text = block.read_text()
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\S+)\s*\(", netlist.read_text(), re.M)) - {"module"}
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


# the D_NET of each port that meets an abutment or a port of the column, by the port it holds
bodies = re.findall(r"^\*D_NET .*?^\*END$", text, re.M | re.S)
nets = {}
for body in bodies:
    ports = re.findall(r"^\*P (\S+) ([IOB])", body, re.M)
    if len(ports) == 1 and re.sub(r"\[\d+\]$", "", plain(ports[0][0])) in set(pairs) | set(pairs.values()) | set(shared):
        nets[plain(ports[0][0])] = body
for port in list(pairs) + shared:
    if not any(re.fullmatch(re.escape(port) + r"(\[\d+\])?", name) for name in nets):
        fail(f"{block} has no net on {port}")

# cells that the netlist leaves out (the antenna diodes of write_verilog -remove_cells) but whose
# pins the SPEF names. The column session makes them in every copy, so that no wire is cut at
# their pins and their pin capacitance counts as in the layout.
left_out = []
for body in bodies:
    for instance, pin, master in re.findall(r"^\*I (\S+):(\S+) [IOB] \*D (\S+)$", body, re.M):
        if master not in masters:
            net = body.split()[1]
            left_out.append((names.get(instance, instance), master, pin, names.get(net, net)))
cells.write_text("".join("\t".join(cell) + "\n" for cell in left_out))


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


def write_net(file, top, ports, sides):
    """one D_NET of the column from the copies' sides, every copy's port folded into one node"""
    meeting = ports[0].split()[1] if ports else f"{top}:1"
    pins, caps, resistors = list(ports), {}, []
    for index, (body, port, prefix) in enumerate(sides):
        side = segment(body, port, prefix, 1000 * (index + 1), meeting)
        pins += side[0]
        for name, value in side[1].items():
            caps[name] = caps.get(name, 0.0) + value
        resistors += side[2]
    file.write(f"*D_NET {top} {sum(caps.values()):.6g}\n*CONN\n" + "\n".join(pins) + "\n*CAP\n")
    file.write("".join(f"{index} {name} {value:.6g}\n" for index, (name, value) in enumerate(caps.items(), 1)))
    file.write("*RES\n" + "".join(f"{index} {a} {b} {value:.6g}\n"
                                  for index, (a, b, value) in enumerate(resistors, 1)) + "*END\n\n")


def bits(port):
    return sorted(name[len(port):] for name in nets if re.fullmatch(re.escape(port) + r"(\[\d+\])?", name))


with open(out, "w") as file:
    file.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "tdi_column"\n*DATE ""\n*VENDOR ""\n*PROGRAM "scripts/column_spef.py"\n'
               f'*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
               f'*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT {c_unit}\n*R_UNIT {r_unit}\n*L_UNIT 1 HENRY\n\n')
    joined = 0
    for level in range(1, copies):
        for south, north in pairs.items():
            for bit in bits(south):
                if north + bit not in nets:
                    fail(f"{block} has no net on {north + bit}")
                write_net(file, f"{south}_{level}{bit}", [],
                          [(nets[south + bit], south + bit, f"u_copy{level - 1}"),
                           (nets[north + bit], north + bit, f"u_copy{level}")])
                joined += 1

    # the column's own ports: the stream into the top copy, out of the bottom one, and the
    # ports that every copy shares
    ported = 0
    for south, north in pairs.items():
        for bit in bits(south):
            write_net(file, f"{south}_0{bit}", [f"*P {south}_0{bit} I"], [(nets[north + bit], north + bit, "u_copy0")])
            write_net(file, f"{south}_{copies}{bit}", [f"*P {south}_{copies}{bit} O"],
                      [(nets[south + bit], south + bit, f"u_copy{copies - 1}")])
            ported += 2
    for port in shared:
        for bit in bits(port):
            write_net(file, port + bit, [f"*P {port}{bit} I"],
                      [(nets[port + bit], port + bit, f"u_copy{copy}") for copy in range(copies)])
            ported += 1
print(f"{out}: {joined} abutting nets joined across {copies - 1} abutments, {ported} nets on the column's ports, "
      f"{len(left_out)} pins of cells left out of the netlist")
