#!/usr/bin/env python3
# ============================================================================
# spares_bad.py : DEF with a spare flip-flop removed and an input untied
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove", required=True, help="spare instance to delete")
parser.add_argument("--untie", required=True, help="spare input INSTANCE/PIN to take off its tie net")
args = parser.parse_args()

untie_inst, untie_pin = args.untie.split("/")
removed = untied = False
section = None
lines = []
with open(args.source, encoding="utf-8") as source:
    for line in source:
        if re.match(r"^(COMPONENTS|NETS)\s", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None

        if section == "COMPONENTS" and re.match(rf"^\s*-\s+{re.escape(args.remove)}\s", line):
            removed = True
            continue
        if section == "NETS":
            line = re.sub(rf"\(\s*{re.escape(args.remove)}\s+\S+\s*\)\s?", "", line)
            untie = re.compile(rf"\(\s*{re.escape(untie_inst)}\s+{re.escape(untie_pin)}\s*\)\s?")
            if untie.search(line):
                line = untie.sub("", line)
                untied = True
        lines.append(line)

if not (removed and untied):
    sys.exit(f"spares_bad: {args.source} has no {args.remove} or no {args.untie}")

# Counts of the edited sections
text = "".join(lines)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, flags=re.M)
with open(args.target, "w", encoding="utf-8") as target:
    target.write(text)
print(f"spares_bad: {args.target} lacks {args.remove}, and {args.untie} is open")
