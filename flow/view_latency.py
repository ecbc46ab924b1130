import re
import sys

# The insertion delay of a block's clock pin in ps, midway between the min_clock_tree_path and max_clock_tree_path
# arcs of its timing model, for a rising clock.
path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"{path}: no time_unit")
scale = 1000.0 if unit.group(1) == "ns" else 1.0
block = re.search(r'pin\("?%s"?\)\s*\{(.*?)\n    \}' % re.escape(pin), text, re.S)
if not block:
    sys.exit(f"{path}: no pin {pin}")
latency = []
for side in ("min", "max"):
    arc = re.search(r'timing_type\s*:\s*%s_clock_tree_path;(.*?)\n      \}' % side, block.group(1), re.S)
    rise = arc and re.search(r'cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)', arc.group(1))
    if not rise:
        sys.exit(f"{path}: pin {pin} has no {side}_clock_tree_path rise value")
    latency.append(float(rise.group(1)) * scale)
print(f"{sum(latency) / 2:.1f}")
