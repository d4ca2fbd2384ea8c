# ----------------------------------------------------------------------------
# held_wires.py  Held wires, cells and masks against the start DEF
# ----------------------------------------------------------------------------
import re
import sys

start_file, final_file, names_file = sys.argv[1:4]
held_layers = sys.argv[4:]
if not held_layers:
    sys.exit("held: no held layers given")


def section(text, name, source):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        sys.exit(f"held: {source} has no {name} section")
    return match.group(1)


def nets(text, source):
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", section(text, "NETS", source), re.M | re.S):
        found[match.group(1).replace("\\", "")] = match.group(0)
    return found


def layers_of(entry):
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    for via in re.findall(r"\)\s+([A-Za-z]\w*)\s*(?=NEW|;|\n)", entry):
        layers.add(via.split("_")[0])
    return layers


start = open(start_file).read()
final = open(final_file).read()
names = {line.split()[0] for line in open(names_file) if line.strip() and not line.startswith("#")}
if not names:
    sys.exit(f"held: {names_file} names no net")

faults = []
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    if section(start, name, start_file) != section(final, name, final_file):
        faults.append(f"{name} differ")

start_nets = nets(start, start_file)
final_nets = nets(final, final_file)
held = 0
for name, entry in start_nets.items():
    if name in names:
        continue
    if final_nets.get(name) != entry:
        faults.append(f"held net {name} differs")
    held += 1
for name in final_nets:
    if name not in start_nets and name not in names:
        faults.append(f"net {name} is new and not listed")

changed = 0
for name in sorted(names):
    if name not in final_nets:
        faults.append(f"changed net {name} is missing")
        continue
    on_held = layers_of(final_nets[name]) & set(held_layers)
    if on_held:
        faults.append(f"changed net {name} has wires on {', '.join(sorted(on_held))}")
    if name in start_nets and layers_of(start_nets[name]) & set(held_layers):
        faults.append(f"changed net {name} had wires on held layers in the start")
    changed += 1

for fault in faults[:20]:
    print(f"held: {fault}")
if faults:
    sys.exit(f"held: {len(faults)} faults")
print(f"held: {held} nets, the cells, pins and special nets equal the start; {changed} changed nets route "
      f"outside {', '.join(held_layers)}")
