#!/usr/bin/env python3
"""Copy a scan-inserted netlist with one SRAM pin joined to its select register, past the scan_en gate."""

import re
import sys
from pathlib import Path

netlist, out, macro, pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCKS = {"CLK", "CLK_N", "GATE", "GATE_N"}


def plain(name):
    return name.replace("\\", "").strip()


# cells with their pin connections, and the driver of every net
text = netlist.read_text()
cells = {}
driver = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S | re.M):
    name = plain(match[2])
    pins = {}
    for connection in re.finditer(r"\.(\w+)\(([^()]*)\)", match[3]):
        net = connection[2].strip()
        if net and not net.startswith("{"):
            pins[connection[1]] = net
    cells[name] = (match[1], pins, match.start(3))
    for output, net in pins.items():
        if output in OUTPUTS:
            driver[net] = name

if macro not in cells or pin not in cells[macro][1]:
    sys.exit(f"{macro} with pin {pin} not found in {netlist}")


def sequential(name):
    return bool(CLOCKS & cells[name][1].keys())


# the pin's logic cone, back to registers and ports
leaves = set()
pending = [cells[macro][1][pin]]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    source = driver.get(net)
    if source is None or sequential(source):
        leaves.add(net)
        continue
    pending.extend(net for input, net in cells[source][1].items() if input not in OUTPUTS)
    if len(seen) > 100:
        sys.exit(f"the cone of {macro} {pin} has more than 100 nets, a scan_en gate expected")

registers = sorted(net for net in leaves if net in driver)
if leaves - set(registers) != {"scan_en"} or len(registers) != 1:
    sys.exit(f"{macro} {pin} depends on {sorted(leaves)}, scan_en and one register expected")
select = registers[0]

# the pin's connection rewritten in place
start = cells[macro][2]
connection = re.compile(r"\.%s\(([^()]*)\)" % pin).search(text, start)
written = select + " " if select.startswith("\\") else select
ungated = text[:connection.start(1)] + written + text[connection.end(1):]
out.write_text(ungated)
print(f"{macro} {pin}: {cells[macro][1][pin]} replaced by {select}, Q of {driver[select]}, in {out}")
