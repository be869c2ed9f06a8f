import re
import sys

# flow copy of an sram timing view with the input slew limits scaled down
source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
count = 0


def scaled(match):
    global count
    value = float(match.group(2))
    if value >= 1.0:
        return match.group(0)
    count += 1
    return f'{match.group(1)}"{value * scale:.4f}"'


text = re.sub(r'(max_transition\s*:\s*)"([0-9.]+)"', scaled, text)
if count == 0:
    sys.exit(f"{source}: no input slew limit below 1 ns found")
with open(target + ".tmp", "w") as out:
    out.write(text)
