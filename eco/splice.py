# Still-limit ECO: splice the routed nets into the rewired DEF

import os
import re
import sys

build = os.environ.get("FLOW_BUILD", "build/eco")
changed = set(open(f"{build}/changed_nets.txt").read().split())
connection = re.compile(r"\( (\S+) (\S+) \)")


# Yield each entry of the NETS section as (name, lines), and every other line as (None, [line]).
def entries(path):
    with open(path) as def_file:
        in_nets = False
        entry = []
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets or (not entry and not line.lstrip().startswith("- ")):
                yield None, [line]
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield entry[0].split()[1], entry
                entry = []


def pins(lines):
    text = "".join(lines).split("+ ROUTED")[0]
    return sorted(connection.findall(text))


routed = {}
for name, lines in entries(f"{build}/rerouted.def"):
    if name in changed:
        routed[name] = lines
if set(routed) != changed:
    sys.exit(f"splice: nets missing from the routed DEF: {sorted(changed - set(routed))}")

spliced = 0
with open(f"{build}/final.def", "w") as output:
    for name, lines in entries(f"{build}/rewired.def"):
        if name in changed:
            if pins(lines) != pins(routed[name]):
                sys.exit(f"splice: {name} connects other pins after routing")
            if "+ ROUTED" in "".join(lines):
                sys.exit(f"splice: {name} has wires in the rewired DEF")
            lines = routed[name]
            spliced += 1
        output.writelines(lines)
print(f"splice: {spliced} nets spliced into {build}/final.def")
if spliced != len(changed):
    sys.exit("splice: not every changed net was found")
