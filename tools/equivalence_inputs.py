import re
import sys

# The checker takes the pad cells for boxes, so a constant held on a port
# would stop at its pad. Each input pad becomes a plain wire in the copies
# that the check reads; both designs have the same pads.
pad = re.compile(r"sg13g2_IOPadIn\s+\S+\s*\(\s*(\.\w+\s*\([^()]*\)\s*,\s*\.\w+\s*\([^()]*\))\s*\)\s*;")


def as_wire(match):
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1)))
    return f"assign {pins['p2c'].strip()} = {pins['pad'].strip()} ;"


for path in sys.argv[1:]:
    text = open(path).read()
    text, count = pad.subn(as_wire, text)
    if count == 0:
        sys.exit(f"{path}: no input pad found")
    open(path, "w").write(text)
