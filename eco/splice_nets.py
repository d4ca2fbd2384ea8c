# ----------------------------------------------------------------------------
# splice_nets.py  Net wiring of one DEF spliced into another
# ----------------------------------------------------------------------------
import re
import sys

base_file, routed_file, names_file, target_file = sys.argv[1:5]


def nets_section(text, source):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if start is None or end is None:
        sys.exit(f"splice: {source} has no NETS section")
    return start.end(), end.start()


def entries(text, source):
    begin, end = nets_section(text, source)
    body = text[begin:end]
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        found[match.group(1)] = (begin + match.start(), begin + match.end(), match.group(0))
    return found


base = open(base_file).read()
routed = open(routed_file).read()
names = [line.split()[0] for line in open(names_file) if line.strip() and not line.startswith("#")]
if not names:
    sys.exit(f"splice: {names_file} names no net")

base_entries = entries(base, base_file)
routed_entries = entries(routed, routed_file)

# The routed DEF must hold every listed net with wires and the same pins
replaced = {}
for name in names:
    key = name if name in base_entries else None
    if key is None:
        escaped = [net for net in base_entries if net.replace("\\", "") == name]
        if len(escaped) != 1:
            sys.exit(f"splice: net {name} is not in {base_file}")
        key = escaped[0]
    if key not in routed_entries:
        sys.exit(f"splice: net {name} is not in {routed_file}")
    old = base_entries[key][2]
    new = routed_entries[key][2]
    if "+ ROUTED" not in new:
        sys.exit(f"splice: net {name} has no wires in {routed_file}")
    pins = lambda entry: entry.split("+")[0]
    if pins(old) != pins(new):
        sys.exit(f"splice: net {name} has other pins in {routed_file}")
    replaced[base_entries[key][0]] = (base_entries[key][1], new)

output = []
position = 0
for start in sorted(replaced):
    end, new = replaced[start]
    output.append(base[position:start])
    output.append(new)
    position = end
output.append(base[position:])
open(target_file, "w").write("".join(output))
print(f"splice: {len(replaced)} nets of {routed_file} spliced into {target_file}")
