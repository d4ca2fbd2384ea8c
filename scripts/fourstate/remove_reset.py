# ----------------------------------------------------------------------------
# remove_reset.py  Netlist copy with one flop's reset tied off
# ----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: remove_reset.py NETLIST TARGET FLOP_NAME_PREFIX")
source, target, prefix = sys.argv[1:]

text = open(source).read()
instance = re.compile(r"^\s*(sg13g2_s?dfrbpq_\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)

# The prefix must name exactly one flop, so that a renamed flop fails here
matches = [match for match in instance.finditer(text) if match.group(2).strip().lstrip("\\").startswith(prefix)]
if len(matches) != 1:
    sys.exit(f"remove_reset: {len(matches)} flops named {prefix}* in {source}, expected one")
match = matches[0]

body, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(3))
if count != 1:
    sys.exit(f"remove_reset: {match.group(2).strip()} has no RESET_B connection")

open(target, "w").write(text[:match.start(3)] + body + text[match.end(3):])
print(f"remove_reset: RESET_B of {match.group(2).strip()} tied high")
