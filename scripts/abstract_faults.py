# ============================================================================
# abstract_faults.py  An abstract LEF with seeded faults, for the access check
# ============================================================================
#
# python3 scripts/abstract_faults.py [--covered] IN.lef OUT.lef
#
# Writes a copy of the abstract without its obstructions of M5 and M6 and
# with an obstruction of the Pad layer over the whole die. The access check
# must then fail full_layers (M6 open), metal_covered (M5 and M6 metal
# uncovered) and supply_access (supply pins covered from above), and pass
# the rest.
#
# With --covered the copy instead obstructs every layer of its OBS over the
# whole die, as the release 1.0 abstract did, for a block of another size.
# The access check must then fail clearance and edge_access alone.

import re
import sys

covered = sys.argv[1:2] == ["--covered"]
if covered:
    del sys.argv[1]
source, target = sys.argv[1], sys.argv[2]
with open(source) as channel:
    lines = channel.read().split("\n")
out = []
in_obs = False
skip = False
size = None
covered_layers = 0
for line in lines:
    match = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
    if match:
        size = match.groups()
    if covered:
        if re.match(r"^  OBS\b", line):
            in_obs = True
        elif in_obs and re.match(r"^  END\b", line):
            in_obs = False
        elif in_obs:
            layer = re.match(r"^    LAYER (\S+)", line)
            if layer:
                out.append("    LAYER %s ;" % layer.group(1))
                out.append("      RECT  0 0 %s %s ;" % size)
                covered_layers += 1
            continue
        out.append(line)
        continue
    if re.match(r"^  OBS\b", line):
        in_obs = True
        out.append(line)
        out.append("    LAYER Pad ;")
        out.append("      RECT  0 0 %s %s ;" % size)
        continue
    if in_obs and re.match(r"^  END\b", line):
        in_obs = False
        skip = False
    if in_obs and re.match(r"^    LAYER ", line):
        skip = re.match(r"^    LAYER (M5|M6)\b", line) is not None
    if not skip:
        out.append(line)
if size is None or not (covered_layers if covered else any("LAYER Pad" in line for line in out)):
    sys.exit("abstract_faults: no SIZE or no OBS in %s" % source)
with open(target, "w") as channel:
    channel.write("\n".join(out))
