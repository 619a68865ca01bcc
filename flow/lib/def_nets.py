# The NETS section of a DEF, split into its statements by net name

import re
import sys


def nets_section(path, tool):
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{tool}: ERROR {path} has no NETS section")
    bodies = re.findall(r"^ *- \S+ .*?;\n", match.group(2), re.S | re.M)
    if len(bodies) != int(match.group(1)):
        sys.exit(f"{tool}: ERROR {path} declares {match.group(1)} nets and holds {len(bodies)}")
    return text, match, {body.split()[1]: body for body in bodies}
