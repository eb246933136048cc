# Puts the pins of a LEF abstract in the order of the plan's pin table: python3 flow/lef_order.py IN.lef PLAN OUT.lef
import re
import sys

from pin_table import read_lef, team_order, widths_of

source, plan, target = sys.argv[1:4]
text = open(source).read()
macro = read_lef(source)

blocks = {match.group(1): match.group(0)
          for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\s*?\n", text, re.M | re.S)}
first = min(text.index(block) for block in blocks.values())
last = max(text.index(block) + len(block) for block in blocks.values())

signals = [name for name in macro["order"] if macro["pins"][name]["use"] not in ("power", "ground")]
supplies = [name for name in macro["order"] if name not in signals]
order = team_order(plan, widths_of(signals))
missing = sorted(set(signals) - set(order))
unknown = sorted(set(order) - set(signals))
if missing or unknown:
    sys.exit(f"lef_order: the pin table lacks {missing[:8]} and names {unknown[:8]} that the LEF does not have")

with open(target, "w") as stream:
    stream.write(text[:first])
    stream.write("".join(blocks[name] for name in order + supplies))
    stream.write(text[last:])
print(f"lef_order: {len(order)} signal and {len(supplies)} supply pins written to {target}")
