#!/usr/bin/env python3
import re
import sys

SHIFT_NS = -0.030
ARCS = {"slow": ("cost_ready", "setup_rising"), "fast": ("pix_data[0]", "hold_rising")}

corner, model_in, model_out = sys.argv[1:4]
pin, timing_type = ARCS[corner]

with open(model_in) as handle:
    text = handle.read()


def group_end(start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit(f"unbalanced group at {start}")


pin_start = text.find(f'pin("{pin}")')
if pin_start < 0:
    sys.exit(f"{pin} not found in {model_in}")
pin_end = group_end(pin_start)
for match in re.finditer(r"timing\(\) \{", text[pin_start:pin_end]):
    start = pin_start + match.start()
    end = group_end(start)
    if f"timing_type : {timing_type};" in text[start:end]:
        break
else:
    sys.exit(f"{pin} has no {timing_type} arc")


def shifted(values):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + SHIFT_NS:.5f}", values.group())


text = text[:start] + re.sub(r'values\([^)]*\)', shifted, text[start:end]) + text[end:]
with open(model_out, "w") as handle:
    handle.write(text)
print(f"{corner}: {timing_type} of {pin} moved by {SHIFT_NS * 1000:+.0f} ps")
