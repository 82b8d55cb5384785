#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import numpy as np

LIBRARIES = ("R", "L", "SL")
BLOCKS = {"fakeram_256x128", "fakeram_256x64", "prs_partition"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
TIES = {"TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
CLOCK_PORTS = {"core_clk", "bus_clk"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SHOWN = 5

COMPONENT = re.compile(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;")
NET_HEAD = re.compile(r"- (\S+)((?: \( \S+ \S+ \))*)(?: (\+ .*|;))?")
NET_MORE = re.compile(r"((?:\( \S+ \S+ \) ?)*)(\+ .*|;)?")
PIN = re.compile(r"\( (\S+) (\S+) \)")
SPARE = re.compile(r"spare_g(\d+)_(\w+)$")


class InputError(Exception):
    pass


def read_lefs(folder):
    sizes = {}
    directions = {}
    for library in LIBRARIES:
        path = os.path.join(folder, f"asap7sc7p5t_28_{library}_1x_220121a.lef")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"can't read {path}: {error}")
        macro = pin = None
        before = len(sizes)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words == ["END", macro]:
                macro = pin = None
        if len(sizes) == before:
            raise InputError(f"{path} holds no macro")
    return sizes, directions


def read_def(path):
    components = {}
    nets = {}
    ports = defaultdict(list)
    counts = {}
    units = None
    section = None
    net = None
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")

    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS ") or text.startswith("NETS "):
                    section = text.split()[0]
                    counts[section] = int(text.split()[1])
                continue
            if text == f"END {section}":
                section = None
                continue
            if not text:
                continue

            if section == "COMPONENTS":
                found = COMPONENT.fullmatch(text)
                if not found:
                    raise InputError(f"{path}:{number}: component line not understood: {text[:120]}")
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient)
                continue

            # NETS: pins come first, then the routing up to the closing semicolon.
            if text.startswith("- "):
                if net is not None:
                    raise InputError(f"{path}:{number}: net {net} not closed before {text[:60]}")
                found = NET_HEAD.fullmatch(text)
                if not found:
                    raise InputError(f"{path}:{number}: net line not understood: {text[:120]}")
                net = found.group(1)
                if net in nets:
                    raise InputError(f"{path}:{number}: net {net} given twice")
                nets[net] = PIN.findall(found.group(2))
                rest = found.group(3)
                in_pins = rest is None
            elif net is None:
                raise InputError(f"{path}:{number}: line outside a net: {text[:120]}")
            elif in_pins:
                found = NET_MORE.fullmatch(text)
                if not found:
                    raise InputError(f"{path}:{number}: pin line not understood: {text[:120]}")
                nets[net].extend(PIN.findall(found.group(1)))
                rest = found.group(2)
                in_pins = rest is None
            elif text.startswith("NEW ") or text.startswith("+ "):
                rest = text
            else:
                raise InputError(f"{path}:{number}: routing line not understood: {text[:120]}")
            if rest is not None and rest.endswith(";"):
                net = None
                in_pins = False

    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in counts:
            raise InputError(f"{path} has no {name} section")
        if section == name or len(found) != counts[name]:
            raise InputError(f"{path}: {name} declares {counts[name]} and holds {len(found)}, or does not end")
    if net is not None:
        raise InputError(f"{path}: net {net} does not end")

    pin_nets = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                ports[name].append(pin)
            elif instance not in components:
                raise InputError(f"{path}: net {name} names {instance}, which is no component")
            else:
                pin_nets[instance, pin] = name
    return units, components, nets, ports, pin_nets


class Layout:
    def __init__(self, components, nets, ports, pin_nets, directions):
        self.components = components
        self.nets = nets
        self.ports = ports
        self.pin_nets = pin_nets
        self.directions = directions

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        return self.directions.get(self.master(instance), {}).get(pin)

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def driver(self, net):
        for instance, pin in self.nets[net]:
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def has_port(self, net, test):
        return any(test(port) for port in self.ports.get(net, ()))

    def is_flop(self, instance):
        pins = self.directions.get(self.master(instance), {})
        return "CLK" in pins and "QN" in pins and not self.master(instance).startswith("ICG")

    def clock_source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.has_port(net, lambda port: port in CLOCK_PORTS):
                return None
            driver = self.driver(net)
            if driver is None:
                return f"{net} has no driver on the way up from the leaf"
            instance = driver[0]
            master = self.master(instance)
            if master.startswith("ICG"):
                return f"gated by {instance} ({master})"
            if not master.startswith(BUFFERS + INVERTERS) or self.net(instance, "A") is None:
                return f"{net} is driven by {instance} ({master}), neither buffer, inverter nor clock port"
            net = self.net(instance, "A")
        return f"a loop through {net}"

    def back_through_repeaters(self, net):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or not self.master(driver[0]).startswith(BUFFERS + INVERTERS):
                return net, driver, inversions
            inversions += self.master(driver[0]).startswith(INVERTERS)
            net = self.net(driver[0], "A")
            if net is None:
                return None, driver, inversions
        return None, None, inversions

    def forward_through_repeaters(self, net):
        loads = []
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            loads.extend(("PIN", port) for port in self.ports.get(net, ()))
            for instance, pin in self.nets[net]:
                if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                    continue
                master = self.master(instance)
                if master.startswith(BUFFERS + INVERTERS) and pin == "A" and not instance.startswith("scan_out_buffer_"):
                    todo.append(self.net(instance, "Y"))
                else:
                    loads.append((instance, pin))
        return loads


def centre(components, sizes, units, instance):
    master, x, y, orient = components[instance]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def check_flop(layout, instance, tie_net, misses, before_tree=False):
    data = layout.net(instance, "D")
    if data != tie_net or tie_net is None:
        misses.append(f"{instance} D is on {data or 'no net'}, not on the group's tie net")

    leaf = layout.net(instance, "CLK")
    if leaf is None:
        misses.append(f"{instance} CLK is on no net, not on a clock leaf")
    elif before_tree:
        # Before the tree a spare flop hangs on the free clock net, where the tree serves it.
        if not layout.has_port(leaf, lambda port: port in CLOCK_PORTS):
            misses.append(f"{instance} CLK is on {leaf}, not on a clock port's net before the tree")
    else:
        driver = layout.driver(leaf)
        registers = [other for other, pin in layout.nets[leaf]
                     if pin == "CLK" and other != "PIN" and not SPARE.match(other) and layout.is_flop(other)]
        if driver is None or not driver[0].startswith("clkbuf_"):
            misses.append(f"{instance} CLK is on {leaf}, which no clock buffer drives, not on a clock leaf")
        elif not registers:
            misses.append(f"{instance} CLK is on {leaf}, which clocks no other register, not on a clock leaf")
        else:
            problem = layout.clock_source(leaf)
            if problem:
                misses.append(f"{instance} CLK leaf {leaf} does not reach a clock port ungated: {problem}")

    # Timing repair puts inverter pairs on scan links, so the traces below pass inverters as
    # well as buffers. Scan enable must then pass an even number of them.
    enable = layout.net(instance, "SE")
    source, _, inversions = layout.back_through_repeaters(enable) if enable else (None, None, 0)
    if source is None or not layout.has_port(source, lambda port: port == "scan_en"):
        misses.append(f"{instance} SE is on {enable or 'no net'}, which does not come from the scan_en port")
    elif inversions % 2:
        misses.append(f"{instance} SE is on {enable}, which inverts scan_en")

    scan_in = layout.net(instance, "SI")
    if scan_in is None:
        misses.append(f"{instance} SI is on no net, not in a scan chain")
    else:
        source, driver, _ = layout.back_through_repeaters(scan_in)
        chained = driver is not None and driver[1] == "QN" and driver[0] != instance and layout.is_flop(driver[0])
        chained |= source is not None and driver is None and layout.has_port(source, lambda port: port.startswith("scan_in["))
        if not chained:
            what = f"{driver[0]} {driver[1]}" if driver else "no driver"
            misses.append(f"{instance} SI on {scan_in} comes from {what}, neither a flop's QN nor a scan input")

    scan_out = layout.net(instance, "QN")
    loads = layout.forward_through_repeaters(scan_out) if scan_out else []
    chained = any(
        (other == "PIN" and pin.startswith("scan_out["))
        or (other != "PIN" and other != instance and pin == "SI" and layout.is_flop(other))
        or (other != "PIN" and other.startswith("scan_out_buffer_") and pin == "A")
        for other, pin in loads)
    if not chained:
        misses.append(f"{instance} QN on {scan_out or 'no net'} reaches no flop's SI nor a scan output")


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a layout against the plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--radius", type=float, default=25.0)
    parser.add_argument("--before-tree", action="store_true",
                        help="a placed layout: spare flops on a clock port's net, not yet on a leaf")
    parser.add_argument("--least-share", type=float, default=0.5)
    parser.add_argument("--most-share", type=float, default=2.0)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    try:
        sizes, directions = read_lefs(args.lef_dir)
        units, components, nets, ports, pin_nets = read_def(args.def_file)
        unknown = sorted({master for master, *_ in components.values() if master not in sizes and master not in BLOCKS})
        if unknown:
            raise InputError(f"masters in no LEF ({len(unknown)}), such as {unknown[0]}")
    except InputError as error:
        print(f"SPARES ERROR: {error}")
        return 2
    layout = Layout(components, nets, ports, pin_nets, directions)

    # CLASSES
    logic = []
    groups = defaultdict(list)
    misnamed = []
    standard = 0
    for name, (master, *_) in components.items():
        if master in BLOCKS or master.startswith(PHYSICAL):
            continue
        standard += 1
        found = SPARE.match(name)
        if found:
            groups[int(found.group(1))].append(name)
        elif name.startswith("spare_"):
            misnamed.append(name)
        else:
            logic.append(name)
    wrong_class = [name for name, (master, *_) in components.items()
                   if SPARE.match(name) and (master in BLOCKS or master.startswith(PHYSICAL))]

    # GROUPS
    centres = {}
    flops = 0
    spares = 0
    for number in sorted(groups):
        cells = groups[number]
        points = [centre(components, sizes, units, cell) for cell in cells]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        group_flops = sum(layout.master(cell) == SPARE_FLOP for cell in cells)
        flops += group_flops
        spares += sum(not cell.endswith("_tie") for cell in cells)
        print(f"group {number}: centre ({centres[number][0]:.2f}, {centres[number][1]:.2f}) um, "
              f"{len(cells)} cells, {group_flops} flops")

    problems = []

    # COVERAGE
    beyond = 0
    worst = 0.0
    if not groups:
        print("coverage: no spare groups")
        problems.append("no spare groups")
    elif logic:
        points = np.array([centre(components, sizes, units, cell) for cell in logic])
        numbers = sorted(centres)
        targets = np.array([centres[number] for number in numbers])
        nearest = np.empty(len(points))
        which = np.empty(len(points), dtype=int)
        for start in range(0, len(points), 20000):
            block = points[start:start + 20000]
            distances = np.hypot(block[:, None, 0] - targets[None, :, 0], block[:, None, 1] - targets[None, :, 1])
            which[start:start + len(block)] = distances.argmin(axis=1)
            nearest[start:start + len(block)] = distances.min(axis=1)
        index = int(nearest.argmax())
        worst = float(nearest[index])
        beyond = int((nearest > args.radius).sum())
        print(f"coverage: worst cell {logic[index]} at ({points[index][0]:.2f}, {points[index][1]:.2f}) um, "
              f"{worst:.2f} um from group {numbers[which[index]]}, radius {args.radius:g} um")
        if beyond:
            print(f"coverage: {beyond} of {len(logic)} logic cells are farther than {args.radius:g} um from any group")
            problems.append(f"{beyond} cells beyond {args.radius:g} um")
    else:
        print("coverage: no logic cells")

    # SHARE
    share = 100.0 * spares / standard if standard else 0.0
    print(f"share: {spares} spare cells, ties aside, of {standard} standard cells, {share:.2f} % "
          f"(from {args.least_share:g} to {args.most_share:g} %)")
    if not args.least_share <= share <= args.most_share:
        print(f"share: {share:.2f} % lies outside {args.least_share:g} to {args.most_share:g} %")
        problems.append(f"share {share:.2f} %")

    # WIRING
    misses = [f"{name} is named like a spare but not spare_g<N>_<word>" for name in sorted(misnamed)]
    misses += [f"{name} is a spare with master {layout.master(name)}, not a logic cell" for name in sorted(wrong_class)]
    for number in sorted(groups):
        cells = sorted(groups[number])
        tie = f"spare_g{number}_tie"
        tie_net = None
        if tie not in cells:
            misses.append(f"group {number} has no tie cell {tie}")
        elif layout.master(tie) not in TIES:
            misses.append(f"{tie} has master {layout.master(tie)}, not TIELOx1 or TIEHIx1")
        else:
            tie_net = layout.net(tie, "L" if layout.master(tie).startswith("TIELO") else "H")
            if tie_net is None:
                misses.append(f"{tie} drives no net")

        for cell in cells:
            if cell == tie:
                continue
            master = layout.master(cell)
            pins = directions[master]
            if master in TIES:
                misses.append(f"{cell} is a second tie cell in group {number}")
            elif master == SPARE_FLOP:
                check_flop(layout, cell, tie_net, misses, args.before_tree)
            elif "CLK" in pins:
                misses.append(f"{cell} has master {master}, not {SPARE_FLOP}")
            elif not master.endswith("_ASAP7_75t_R"):
                misses.append(f"{cell} has master {master}, not an RVT cell")
            else:
                for pin, direction in sorted(pins.items()):
                    net = layout.net(cell, pin)
                    if direction == "INPUT" and (net != tie_net or tie_net is None):
                        misses.append(f"{cell} {pin} is on {net or 'no net'}, not on the group's tie net")
                    elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                        misses.append(f"{cell} {pin} drives {net} with {len(nets[net]) - 1} other pins, not left open")

    print(f"wiring: {len(misses)} misses in {len(groups)} groups")
    for miss in misses[:SHOWN]:
        print(f"  {miss}")
    if len(misses) > SHOWN:
        print(f"  and {len(misses) - SHOWN} more")
    if misses:
        problems.append(f"{len(misses)} wiring misses")

    summary = f"{len(groups)} groups, {spares} spares, {flops} flops, worst {worst:.2f} um, share {share:.2f} %"
    if problems:
        print(f"SPARES FAIL {summary}: {', '.join(problems)}")
        return 1
    print(f"SPARES PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
