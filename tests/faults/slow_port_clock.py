#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slow_port_clock.py : resistive clock leaf at the digitizer port
# ------------------------------------------------------------------------------

import os
import re

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
VIA_OHM = 20000.0

# First digitizer port register and its clock net
with open(f"{RESULTS}/7_eco.def") as handle:
    text = handle.read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
register = re.search(r"^\s*- (u_dig_if\.\S+) (?:SDFH|DFFHQN)\S*_ASAP7_75t_\S+ ", components, re.M)
if not register:
    raise SystemExit("slow_port_clock: no digitizer port register in the final DEF")
nets = text.index("\nNETS ")
pin = text.index(f"( {register.group(1)} CLK )", nets)
net = re.match(r"\s*- (\S+)", text[text.rindex("\n    - ", nets, pin):]).group(1).replace("\\", "")
del text

path = f"{RESULTS}/7_eco.spef"
with open(path) as handle:
    lines = handle.readlines()

# The net's number in the name map
number = None
for line in lines[lines.index("*NAME_MAP\n") + 1:]:
    words = line.split()
    if len(words) != 2 or not re.match(r"\*\d+$", words[0]):
        break
    if words[1].replace("\\", "") == net:
        number = words[0]
        break
if number is None:
    raise SystemExit(f"slow_port_clock: {net} is not in the name map of {path}")

# The resistor at the leaf buffer's output takes the high value
start = next(index for index, line in enumerate(lines) if line.startswith(f"*D_NET {number} "))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))
driver = next(line.split()[1] for line in lines[start:end] if line.startswith("*I ") and line.split()[2] == "O")
section = next(index for index in range(start, end) if lines[index].startswith("*RES"))
resistor = next(index for index in range(section, end)
                if re.match(rf"^\d+ {re.escape(driver)} \S+ \S+$|^\d+ \S+ {re.escape(driver)} \S+$", lines[index].strip()))
words = lines[resistor].split()
lines[resistor] = " ".join(words[:3] + [f"{VIA_OHM:g}"]) + "\n"

with open(path + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".new", path)
print(f"slow_port_clock: {net} (clock of {register.group(1)}) has {VIA_OHM:g} ohm at its driver {driver}")
