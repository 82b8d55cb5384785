#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.#=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}          # multi-bit nets and ports: (msb, lsb)
        self.instances = []       # (master, instance, [(pin, net or None)])


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [match.group(0) for match in TOKEN.finditer(text)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"missing netlist {path}")
        words = tokens_of(Path(path).read_text())
        statement = []
        module = None
        for word in words:
            if word == "endmodule":
                if statement:
                    raise InputError(f"{path}: unfinished statement before endmodule in {module.name}")
                module = None
                continue
            statement.append(word)
            if word != ";":
                continue
            if statement[0] == "module":
                module = Module(plain(statement[1]))
                modules[module.name] = module
            elif module is None:
                raise InputError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            else:
                read_statement(module, statement, path)
            statement = []
    return modules


def read_statement(module, words, path):
    head = words[0]
    if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
        position = 1
        msb_lsb = None
        if words[position] == "[":
            msb_lsb = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        for word in words[position:-1]:
            if word != ",":
                if msb_lsb:
                    module.ranges[plain(word)] = msb_lsb
        return
    if head == "assign":
        raise InputError(f"{path}: assign in {module.name} is not read: {' '.join(words[:8])}")
    # master [#(...)] instance ( .pin(expr), ... ) ;
    position = 1
    if words[position] == "#":
        raise InputError(f"{path}: parameters on {words[0]} in {module.name} are not read")
    instance = plain(words[position])
    if words[position + 1] != "(":
        raise InputError(f"{path}: unread statement in {module.name}: {' '.join(words[:8])}")
    position += 2
    pins = []
    while words[position] != ")":
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            raise InputError(f"{path}: connection by order on {instance} in {module.name}")
        pin = plain(words[position + 1])
        depth = 0
        expression = []
        position += 2
        while True:
            word = words[position]
            if word == "(":
                depth += 1
                if depth == 1:
                    position += 1
                    continue
            elif word == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            expression.append(word)
            position += 1
        pins.append((pin, expression))
    module.instances.append((plain(head), instance, pins))


# One net name a bit, most significant first, and None for a constant bit
def expand(module, expression):
    bits = []
    if expression and expression[0] == "{":
        items = []
        current = []
        for word in expression[1:-1]:
            if word == ",":
                items.append(current)
                current = []
            else:
                current.append(word)
        items.append(current)
        for item in items:
            bits.extend(expand(module, item))
        return bits
    if not expression:
        return []
    name = plain(expression[0])
    if re.match(r"\d", name):
        width = int(name.split("'")[0]) if "'" in name else 32
        return [None] * width
    if len(expression) == 4 and expression[1] == "[":
        return [f"{name}[{expression[2]}]"]
    if len(expression) == 6 and expression[1] == "[" and expression[3] == ":":
        msb, lsb = int(expression[2]), int(expression[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    if len(expression) != 1:
        raise InputError(f"unread connection {' '.join(expression)} in {module.name}")
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


# SAIF
class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = []


ENTRY = re.compile(r"^\((\S+) (\(T0 .*\))\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Power analysis reads escaped brackets, and takes dots and dollars as they are.
def escape(name):
    if re.search(r"[\s()\\]", name):
        raise InputError(f"name {name!r} cannot be written")
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_saif(path):
    if not Path(path).is_file():
        raise InputError(f"missing activity file {path}")
    header = []
    stack = []
    root = None
    in_nets = False
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("(INSTANCE "):
                scope = Scope(unescape(line.split(None, 1)[1]))
                if stack:
                    stack[-1].children.append(scope)
                else:
                    root = scope
                stack.append(scope)
                in_nets = False
            elif line in ("(NET", "(PORT"):
                if not stack:
                    raise InputError(f"{path}:{number}: net section outside an instance")
                in_nets = True
            elif line == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets:
                match = ENTRY.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: unread entry {line[:80]}")
                stack[-1].nets[unescape(match.group(1))] = match.group(2)
            elif root is None:
                header.append(line)
            else:
                raise InputError(f"{path}:{number}: unread line {line[:80]}")
    if root is None:
        raise InputError(f"{path}: no instance")
    return header, root


def find_scope(root, path):
    names = path.split("/")
    if root.name != names[0]:
        raise InputError(f"the activity's root is {root.name}, not {names[0]}")
    scope = root
    chain = [root]
    for name in names[1:]:
        found = [child for child in scope.children if child.name == name]
        if not found:
            raise InputError(f"no scope {name} under {scope.name} in the activity")
        scope = found[0]
        chain.append(scope)
    return chain


# PIN ACTIVITY
# The simulator writes the toggles of a netlist's nets under the scope of its module. Power
# analysis looks activity up by cell pin, in a scope for each cell instance, so each net's
# figures go to every cell pin on it. The module's own nets stay, for its ports.
class Counts:
    def __init__(self):
        self.pins = 0
        self.constant = 0
        self.missing = []


def write_module(out, modules, module, scope, counts, depth):
    pad = " " * depth
    out.write(f"{pad}(NET\n")
    for name in sorted(scope.nets):
        out.write(f"{pad} ({escape(name)} {scope.nets[name]})\n")
    out.write(f"{pad})\n")
    children = {child.name: child for child in scope.children}
    for master, instance, pins in module.instances:
        out.write(f"{pad}(INSTANCE {escape(instance)}\n")
        if master in modules:
            if instance not in children:
                raise InputError(f"no activity scope for {instance} ({master}) in {module.name}")
            write_module(out, modules, modules[master], children[instance], counts, depth + 1)
        else:
            out.write(f"{pad} (NET\n")
            for pin, expression in pins:
                bits = expand(module, expression)
                for index, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if net is None:
                        counts.constant += 1
                    elif net in scope.nets:
                        counts.pins += 1
                        out.write(f"{pad}  ({escape(name)} {scope.nets[net]})\n")
                    else:
                        counts.missing.append(f"{module.name}: {instance}/{name} on {net}")
            out.write(f"{pad} )\n")
        out.write(f"{pad})\n")


def main():
    parser = argparse.ArgumentParser(description="Net activity of a netlist run copied to its cell pins")
    parser.add_argument("--saif", required=True, help="the simulator's activity, nets by module scope")
    parser.add_argument("--netlist", action="append", required=True, help="a netlist file; give every level")
    parser.add_argument("--top", required=True, help="module of the scope")
    parser.add_argument("--scope", required=True, help="the module's scope in the activity, such as prs_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise InputError(f"no module {args.top} in {', '.join(args.netlist)}")
        header, root = read_saif(args.saif)
        chain = find_scope(root, args.scope)
        counts = Counts()
        with open(args.out, "w") as out:
            for line in header:
                out.write(line + "\n")
            for scope in chain[:-1]:
                out.write(f"(INSTANCE {escape(scope.name)}\n")
            out.write(f"(INSTANCE {escape(chain[-1].name)}\n")
            write_module(out, modules, modules[args.top], chain[-1], counts, 1)
            out.write(")\n" * len(chain))
            out.write(")\n")
    except InputError as error:
        print(f"saif_pins: {error}", file=sys.stderr)
        return 2
    print(f"saif_pins: {counts.pins} cell pins with activity, {counts.constant} tied to constants, "
          f"{len(counts.missing)} on nets without activity")
    for line in counts.missing[:10]:
        print(f"  no activity: {line}")
    return 1 if counts.missing else 0


if __name__ == "__main__":
    sys.exit(main())
