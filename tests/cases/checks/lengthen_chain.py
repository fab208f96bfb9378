# Deliberate test bug: chain 0 one register longer in a chain record (python3 lengthen_chain.py FILE)
import sys

path = sys.argv[1]
with open(path) as text:
    lines = text.read().splitlines()

fields = lines[1].split() if len(lines) > 1 else []
if len(fields) != 6 or fields[0] != "0":
    sys.exit(f"fault: {path} does not list chain 0 first")
fields[2] = str(int(fields[2]) + 1)
fields[3] = "non-inverting" if fields[3] == "inverting" else "inverting"
lines[1] = " ".join(fields)

with open(path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"fault: chain 0 recorded as {fields[2]} registers in {path}")
