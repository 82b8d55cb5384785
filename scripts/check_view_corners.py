#!/usr/bin/env python3
"""Checks that a level's timing views belong to their own corners.

Each view is written in a session with its corner alone, since with several corners loaded a
fast view takes the slow clock-to-output, which hides hold misses at the level above. This
reads the slow, typical and fast views of one level and requires the same delay arcs in all
three, each arc's smallest delay to fall from slow to typical to fast, and the fast view's
clock-to-output and clock tree arcs to lie well under the slow view's (at most FAST_SHARE of
them).

    scripts/check_view_corners.py --slow X_ss.lib --typical X_tt.lib --fast X_ff.lib

Exit 0 when every arc holds, 1 when one does not, 2 when a view can't be read.
"""
import argparse
import re
import sys

# The kit's fast corner is about 0.55 to 0.6 times as slow as its slow corner; a fast view
# whose clock-to-output lies above 0.8 times the slow one's took the slow delays.
FAST_SHARE = 0.8
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")
CLOCKED = ("rising_edge", "falling_edge") + CLOCK_TREE


def fail_read(message):
    print(f"VIEW CORNERS ERROR: {message}")
    sys.exit(2)


def delay_arcs(path):
    """Returns {(pin, related pin, timing type, arc number, table): smallest value}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_read(f"can't read {path}: {error}")
    if not re.search(r"^\s*library\s*\(", text, re.M):
        fail_read(f"{path} holds no library")
    arcs = {}
    pins = list(re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text))
    for number, pin_match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[pin_match.end():end]
        groups = re.split(r"\n\s*timing\(\)\s*\{", body)[1:]
        seen = {}
        for group in groups:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            # Only the clock tree's insertion arcs stand without a related pin.
            if not related and kind not in CLOCK_TREE:
                fail_read(f"{path}: a {kind} group of pin {pin_match.group(1)} has no related pin")
            key = (pin_match.group(1), related.group(1) if related else pin_match.group(1), kind)
            index = seen.get(key, 0)
            seen[key] = index + 1
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r"\([^)]*\)\s*\{\s*values\(([^;]*)\);", group)
                if not found:
                    continue
                values = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", found.group(1))]
                if not values:
                    fail_read(f"{path}: empty {table} of pin {key[0]} from {key[1]}")
                arcs[key + (index, table)] = min(values)
    if not arcs:
        fail_read(f"{path} holds no delay arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()

    slow = delay_arcs(args.slow)
    typical = delay_arcs(args.typical)
    fast = delay_arcs(args.fast)
    problems = []
    for name, view in (("typical", typical), ("fast", fast)):
        missing = sorted(set(slow) - set(view))
        extra = sorted(set(view) - set(slow))
        if missing or extra:
            problems.append(f"the {name} view has {len(missing)} arcs fewer and {len(extra)} more than the slow view, "
                            f"such as {(missing or extra)[0]}")
    shared = sorted(set(slow) & set(typical) & set(fast))
    order = [key for key in shared if not fast[key] <= typical[key] <= slow[key]]
    clock = [key for key in shared if key[2] in CLOCKED]
    close = [key for key in clock if fast[key] > FAST_SHARE * slow[key]]
    for key in order[:5]:
        problems.append(f"{key[0]} from {key[1]} ({key[4]}): slow {slow[key]:.1f}, typical {typical[key]:.1f}, "
                        f"fast {fast[key]:.1f} ps do not fall in that order")
    if len(order) > 5:
        problems.append(f"and {len(order) - 5} more arcs out of order")
    for key in close[:5]:
        problems.append(f"{key[0]} from {key[1]} ({key[4]}): the fast clock-to-output {fast[key]:.1f} ps is over "
                        f"{FAST_SHARE} times the slow one's {slow[key]:.1f} ps")
    if len(close) > 5:
        problems.append(f"and {len(close) - 5} more clock-to-output arcs near the slow view's")
    if not clock:
        problems.append("no clock-to-output arc in the views")

    ratios = sorted(fast[key] / slow[key] for key in clock if slow[key] > 0)
    print(f"{len(shared)} delay arcs in all three views, {len(clock)} of them clock-to-output or clock tree")
    if ratios:
        print(f"fast over slow, clock-to-output and clock tree: {ratios[0]:.3f} to {ratios[-1]:.3f}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("VIEW CORNERS FAILED")
        return 1
    print("VIEW CORNERS MET")
    return 0


if __name__ == "__main__":
    sys.exit(main())
