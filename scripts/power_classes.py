#!/usr/bin/env python3
"""Power of a level's standard cells by class, from a sign-off run's power report.

Reads the run's per-instance power (power/instances.tsv), its final netlist (layout/final.v)
and its figures (report.json), and prints:

- the sign-off's power groups (clock, sequential, combinational, macro; internal, switching,
  leakage), as report.json gives them;
- the standard cells by class: flops and latches (whose internal power is mostly that of
  their clock pins), clock gates, clock tree buffers, hold buffers on scan links and
  elsewhere, port buffers, scan enable and test mode trees, repair buffers, logic, tie cells,
  spares, and fill, decap and taps; at the top also its scan link buffers, channel repeaters
  and reset trees, and the partitions, which count with the SRAMs;
- the leakage of the standard cells, fill, decap and taps aside, by threshold flavor.

A hold buffer lies on a scan link when every load it drives, through further hold buffers,
is the scan input of a register or a scan output port. Every instance must fall in one class
and every line must parse; the class totals must add up to the run's standard-cell power
(power_mw less macro_power_mw) within 0.1%. Anything else stops the script with exit 1.

With --baseline, the classes of another run's --tsv are set beside this one's.
"""

import argparse
import json
import os
import re
import sys

MW = 1e3

# Classes in the order in which they are printed. Each instance takes the first rule that
# matches, by master (m) or by instance name (n).
CLASSES = [
    ("macro", "SRAMs and partitions (not cells)"),
    ("flops", "flops and latches"),
    ("clock_gates", "clock gates"),
    ("tree", "clock tree buffers"),
    ("hold_scan", "hold buffers on scan links"),
    ("hold", "hold buffers, other"),
    ("ports", "port buffers"),
    ("test_trees", "scan enable and test mode trees"),
    ("scan_links", "scan link buffers (top)"),
    ("repeaters", "channel repeaters (top)"),
    ("resets", "reset trees (top)"),
    ("repair", "repair buffers"),
    ("logic", "logic"),
    ("ties", "tie cells"),
    ("spares", "spare cells"),
    ("fill", "fill, decap and taps"),
]
LABELS = dict(CLASSES)

RULES = [
    ("m", r"^(fakeram_|prs_partition$)", "macro"),
    ("m", r"^(FILLER|DECAP|TAPCELL)", "fill"),
    ("n", r"^spare_", "spares"),
    ("m", r"^TIE(HI|LO)", "ties"),
    ("m", r"^ICG", "clock_gates"),
    ("m", r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)", "flops"),
    ("n", r"^(clkbuf_|clkload|clkinv|u_partition[0-9]+_clock_delay[0-9])", "tree"),
    ("n", r"^(hold|hold_eco|shift_hold_eco)[0-9_]", "hold"),
    ("n", r"^(input[0-9]|output[0-9]|port_buffer_|scan_out_buffer_|scan_in_buffer_)", "ports"),
    ("n", r"^(scan_en_buffer_|test_mode_buffer_)", "test_trees"),
    ("n", r"^scan_link_buffer_", "scan_links"),
    ("n", r"^(vector|window|pass)_repeater[0-9]", "repeaters"),
    ("n", r"^u_(core|bus)_reset_sync_(tree_|removal[0-9])", "resets"),
    # gate_enable_split buffers take the other loads off a port-enabled clock gate's enable
    ("n", r"^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout|buffer|gate_enable_split)[0-9]", "repair"),
    ("n", r"^(_[0-9]+_|remap[0-9]|clone[0-9]|gate_clone[0-9]|eco[0-9])", "logic"),
]

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Failure(Exception):
    pass


def leaf(name):
    """The instance's own name, below its hierarchy."""
    return name.split(".")[-1].split("/")[-1].lstrip("\\")


def classify(instance, master):
    for kind, pattern, cls in RULES:
        text = master if kind == "m" else leaf(instance)
        if re.search(pattern, text):
            return cls
    return None


def read_instances(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is not a number: {line.strip()!r}")
            if any(value != value or value < 0 for value in values):
                raise Failure(f"{path}:{number}: a power that is negative or not a number: {line.strip()!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0].replace("\\", ""), fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances with their masters and pin connections, and the module's output ports."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Failure(f"{path}: no module")
    outputs = set()
    instances = {}
    # The first statement is the module's name and port list.
    for statement in module.group(1).split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\b(.*)$", statement)
        if declaration:
            if declaration.group(1) == "output":
                for name in re.sub(r"\[[^\]]*\]", " ", declaration.group(2)).replace(",", " ").split():
                    outputs.add(name.lstrip("\\"))
            continue
        if statement.startswith("assign ") or statement.startswith("(") or statement.startswith(")"):
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise Failure(f"{path}: a statement that is not an instance: {statement[:120]!r}")
        master, name, body = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net.replace("\\", "").strip()
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, outputs


def scan_link_holds(holds, instances, outputs):
    """The hold buffers whose loads, through further hold buffers, are all scan inputs."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))
    hold_names = set(holds)
    memo = {}

    def on_link(name, depth=0):
        if name in memo:
            return memo[name]
        if depth > 200:
            raise Failure(f"hold buffer chain through {name} is over 200 deep")
        master, pins = instances[name]
        net = pins.get("Y")
        if net is None:
            raise Failure(f"hold buffer {name} ({master}) has no output Y in the netlist")
        sinks = [sink for sink in loads.get(net, []) if sink[0] != name]
        port = net.split("[")[0] in outputs and net.startswith("scan_out")
        if not sinks and not port:
            memo[name] = False
            return False
        result = True
        for sink, sink_master, pin in sinks:
            if sink in hold_names:
                result = result and on_link(sink, depth + 1)
            else:
                result = result and pin == "SI" and re.match(r"^SDF", sink_master) is not None
        memo[name] = result
        return result

    return {name for name in holds if on_link(name)}


def breakdown(rows, instances, outputs):
    table = {cls: [0, 0.0, 0.0, 0.0] for cls, _ in CLASSES}
    vt = {}
    holds = []
    classes = {}
    unknown = []
    for name, master, internal, switching, leakage, total in rows:
        cls = classify(name, master)
        if cls is None:
            unknown.append(f"{name} ({master})")
            continue
        classes[name] = cls
        if cls == "hold":
            holds.append(name)
    if unknown:
        raise Failure(f"{len(unknown)} instances in no class, such as: " + ", ".join(unknown[:5]))
    for name in holds:
        if name not in instances:
            raise Failure(f"hold buffer {name} is not in the netlist")
    for name in scan_link_holds(holds, instances, outputs):
        classes[name] = "hold_scan"
    for name, master, internal, switching, leakage, total in rows:
        entry = table[classes[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        if classes[name] not in ("macro", "fill"):
            match = VT_SUFFIX.search(master)
            if not match:
                raise Failure(f"{name}: master {master} has no threshold flavor")
            flavor = vt.setdefault(VT_NAMES[match.group(1)], [0, 0.0])
            flavor[0] += 1
            flavor[1] += leakage
    return table, vt


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="a sign-off run's folder (power/, layout/, report.json)")
    parser.add_argument("--tsv", help="write the classes here as tab-separated values")
    parser.add_argument("--baseline", help="another run's --tsv, set beside this run's classes")
    parser.add_argument("--title", default="this run")
    args = parser.parse_args()

    try:
        rows = read_instances(f"{args.run}/power/instances.tsv")
        instances, outputs = read_netlist(f"{args.run}/layout/final.v")
        with open(f"{args.run}/report.json") as file:
            figures = json.load(file)["figures"]
        for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw",
                    "leakage_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
            if not isinstance(figures.get(key), (int, float)):
                raise Failure(f"{args.run}/report.json: no figure {key}")
        table, vt = breakdown(rows, instances, outputs)
        cells_mw = sum(sum(entry[1:]) for cls, entry in table.items() if cls != "macro") * MW
        expected = figures["power_mw"] - figures["macro_power_mw"]
        if abs(cells_mw - expected) > 0.001 * expected:
            raise Failure(f"the classes add up to {cells_mw:.4f} mW of standard cells, the run's figures to {expected:.4f}")
        baseline = None
        if args.baseline:
            baseline = {}
            with open(args.baseline) as file:
                lines = [line for line in file if not line.startswith("#")]
                if not lines or lines[0].split("\t")[0] != "class":
                    raise Failure(f"{args.baseline}: not a table of this script")
                for line in lines[1:]:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 6:
                        raise Failure(f"{args.baseline}: a line with {len(fields)} fields: {line.strip()!r}")
                    baseline[fields[0]] = [float(value) for value in fields[1:]]
    except (Failure, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"power_classes: FAIL {error}", file=sys.stderr)
        return 1

    print(f"Power of {args.run} ({args.title}), mW")
    print()
    print("Sign-off groups: " + ", ".join(f"{key.replace('_power_mw', '')} {figures[key]:.3f}" for key in (
        "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
        "internal_power_mw", "switching_power_mw", "leakage_power_mw")) + f"; total {figures['power_mw']:.3f}")
    print(f"Standard cells (power_mw less macro_power_mw): {expected:.3f}")
    print()
    header = f"{'class':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}"
    if baseline is not None:
        header += f" {'before':>8s} {'change':>8s}"
    print(header)
    for cls, label in CLASSES:
        count, internal, switching, leakage = table[cls]
        total = (internal + switching + leakage) * MW
        share = "" if cls == "macro" else f"{100 * total / cells_mw:5.1f}%"
        line = f"{label:34s} {count:7d} {internal * MW:9.3f} {switching * MW:9.3f} {leakage * MW:8.3f} {total:8.3f} {share:>6s}"
        if baseline is not None:
            before = sum(baseline.get(cls, [0, 0, 0, 0, 0])[1:4])
            line += f" {before:8.3f} {total - before:+8.3f}"
        print(line)
    print(f"{'standard cells, fill aside':34s} {sum(e[0] for c, e in table.items() if c not in ('macro', 'fill')):7d} {'':9s} {'':9s} {'':8s} {cells_mw:8.3f}")
    print()
    print("Standard-cell leakage by threshold: " + ", ".join(
        f"{name} {vt[name][0]} cells {vt[name][1] * MW:.3f}" for name in ("RVT", "LVT", "SLVT") if name in vt))
    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write(f"# generated by scripts/power_classes.py from the sign-off run {os.path.basename(os.path.normpath(args.run))} ({args.title})\n")
            file.write("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for cls, _ in CLASSES:
                count, internal, switching, leakage = table[cls]
                file.write(f"{cls}\t{count}\t{internal * MW:.6f}\t{switching * MW:.6f}\t{leakage * MW:.6f}\t"
                           f"{(internal + switching + leakage) * MW:.6f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
