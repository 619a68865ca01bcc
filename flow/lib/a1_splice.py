# Respin A1 splice of the routed nets

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import nets_section  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("connected", help="DEF with the new connections and A0's wires")
parser.add_argument("routed", help="DEF of the scratch session that routed the changed nets")
parser.add_argument("nets", help="the changed nets, one per line")
parser.add_argument("kept", help="A0's mcons to put back on the changed nets: net, x, y and via")
parser.add_argument("branches", help="the changed nets that keep their wiring from the connected design")
parser.add_argument("output")
args = parser.parse_args()

connected_text, connected_match, connected_nets = nets_section(args.connected, "splice")
_, _, routed_nets = nets_section(args.routed, "splice")
with open(args.nets) as names:
    changed = [name for name in names.read().split() if name]
with open(args.branches) as names:
    branches = {name for name in names.read().split() if name}
kept = defaultdict(list)
with open(args.kept) as vias:
    for line in vias:
        if line.strip():
            name, x, y, via = line.split()
            kept[name].append(f"li1 ( {x} {y} ) {via}")


# Take the pins from the connected design and the wiring from the scratch session, and put A0's mcons back
# The scratch session stood a pin for each kept mcon on its met1 pad, which the pins here replace. A net that
# kept its A0 wiring gets the new branches added to that wiring.
def wiring_of(statement, source):
    wiring = statement.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
    if re.search(r"\s\+\s", wiring):
        sys.exit(f"splice: ERROR net {statement.split()[1]} has properties after its wiring in {source}")
    return wiring.strip()


for name in changed:
    if name not in connected_nets or name not in routed_nets:
        sys.exit(f"splice: ERROR net {name} is missing from one of the DEFs")
    head = connected_nets[name].split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
    routed = routed_nets[name]
    elements = []
    if name in branches:
        if "+ ROUTED" not in connected_nets[name]:
            sys.exit(f"splice: ERROR net {name} keeps no wiring in {args.connected}")
        elements.append(wiring_of(connected_nets[name], args.connected))
    if "+ ROUTED" in routed:
        elements.append(wiring_of(routed, args.routed))
    elif name not in branches:
        sys.exit(f"splice: ERROR net {name} has no wiring in {args.routed}")
    elements += kept.pop(name, [])
    connected_nets[name] = f"{head}\n      + ROUTED " + "\n      NEW ".join(elements) + " ;\n"
    print(f"splice: {name} taken from {args.routed}")
if kept:
    sys.exit(f"splice: ERROR kept mcons on nets that were not routed: {' '.join(sorted(kept))}")

section = f"NETS {len(connected_nets)} ;\n" + "".join(connected_nets.values()) + "END NETS\n"
with open(args.output, "w") as output:
    output.write(connected_text[:connected_match.start()] + section + connected_text[connected_match.end():])
print(f"splice: wrote {args.output} with {len(changed)} of {len(connected_nets)} nets routed again")
