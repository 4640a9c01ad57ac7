#!/usr/bin/env python3
import argparse
import sys

from liberty import numbers, parse_liberty

parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True)
parser.add_argument("--typical", required=True)
parser.add_argument("--fast", required=True)
args = parser.parse_args()

DELAY_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")


# largest table value of every delay arc, keyed by pin, related pin, arc and early or late
def delay_arcs(path):
    library = [child for child in parse_liberty(open(path).read())[3] if child[0] == "library"]
    cells = [child for child in library[0][3] if child[0] == "cell"] if library else []
    if not cells:
        raise ValueError(f"{path} has no cell")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    arcs = {}
    for _, arguments, _, children in pins:
        for kind, _, timing, tables in children:
            arc = timing.get("timing_type", ["combinational"])[0]
            if kind != "timing" or arc not in DELAY_ARCS:
                continue
            key = (arguments[0], timing.get("related_pin", [""])[0], arc, "early" if "sdf_cond" in timing else "late")
            for table in tables:
                if table[0] in ("cell_rise", "cell_fall"):
                    values = table[2]["values"]
                    values = numbers(values[0]) if isinstance(values[0], list) else numbers(values)
                    arcs[key] = max(arcs.get(key, values[0]), max(values))
    return arcs


try:
    corners = {name: delay_arcs(getattr(args, name)) for name in ("slow", "typical", "fast")}
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"view_corners: FAIL cannot read {error}")
    sys.exit(1)

# Each corner's model comes from a session of its own. A faster corner that reads as slow as a slower one took the
# slower corner's delays, which hides hold misses at the top.
failures = 0
closest = None
for key, slow in sorted(corners["slow"].items()):
    name = " ".join(part for part in key[:3] if part)
    typical = corners["typical"].get(key)
    fast = corners["fast"].get(key)
    if typical is None or fast is None:
        print(f"view_corners: FAIL {name} ({key[3]}) is missing from the {'typical' if typical is None else 'fast'} model")
        failures += 1
        continue
    if not fast < typical < slow:
        print(f"view_corners: FAIL {name} ({key[3]}) reads {fast:.1f}, {typical:.1f} and {slow:.1f} ps at fast, "
              "typical and slow")
        failures += 1
    ratio = fast / slow
    if closest is None or ratio > closest[0]:
        closest = (ratio, name, key[3])
for key in sorted(set(corners["typical"]) | set(corners["fast"])):
    if key not in corners["slow"]:
        print(f"view_corners: FAIL {' '.join(part for part in key[:3] if part)} ({key[3]}) is missing from the slow model")
        failures += 1

if not corners["slow"]:
    print("view_corners: FAIL the slow model has no delay arc")
    sys.exit(1)
print(f"view_corners: {len(corners['slow'])} delay arcs; the fast model's nearest to the slow is {closest[1]} "
      f"({closest[2]}) at {100 * closest[0]:.0f}%")
if failures:
    print(f"view_corners: {failures} failures")
    sys.exit(1)
print("view_corners: PASS")
