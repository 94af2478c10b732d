import re
import sys

# a copy of a netlist in which the first spare inverter drives the D pin of the first functional register in
# place of its own cone, for the equivalence proof's test on a bad input
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

spare = re.search(r"(INVx\w+ +(spare_\d+_invx\w+_0) *\(\.A\(([\w\\\[\].$]+)\))\);", text)
if not spare:
    sys.exit(f"{source} holds no spare inverter")
text = text.replace(spare.group(0), f"{spare.group(1)},\n    .Y(spare_fault));", 1)

register = None
for match in re.finditer(r"SDFH\w+ +(\\?[^ ]+) +\(([^;]*)\);", text):
    name = match.group(1)
    if name.startswith("spare_") or "sync" in name:
        continue
    if re.search(r"\.D\(", match.group(2)):
        register = match
        break
if not register:
    sys.exit(f"{source} holds no functional register with a D pin")
body = re.sub(r"\.D\([^)]*\)", ".D(spare_fault)", register.group(2), count=1)
text = text[:register.start(2)] + body + text[register.end(2):]

first_wire = re.search(r"\n wire ", text)
text = text[:first_wire.start()] + "\n wire spare_fault;" + text[first_wire.start():]
open(target, "w").write(text)
print(f"spare_fault {spare.group(2)} drives D of {register.group(1)}")
