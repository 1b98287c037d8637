import argparse
import itertools
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)

REPEATERS = [(re.compile(r"^(INV|CKINV)"), 1), (re.compile(r"^(BUF|HB)"), 0)]
CONSTANTS = itertools.count()


class ChainError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ChainError(f"unreadable netlist text: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "escaped":
            found.append(match.group()[1:])
        elif match.lastgroup != "space":
            found.append(match.group())
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ChainError(f"netlist: expected {expected!r}, found {item!r}")
        self.at += 1
        return item

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        item = self.take()
        if "'" in item:
            return ("constant", item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", item, high, low)
        return ("name", item)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            found[module.name] = module
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
        return found

    def statement(self, module):
        head = self.take()
        if head in ("input", "output", "inout", "wire"):
            bits = self.range()
            while True:
                name = self.take()
                if bits is not None:
                    module.ranges[name] = bits
                if head != "wire":
                    module.directions[name] = head
                if self.take() == ";":
                    return
        elif head == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            module.aliases.append((left, right))
        else:
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else ("concat", [])
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((head, name, pins))


def bits_of(module, expression):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "constant":
        width = expression[1].split("'")[0]
        return [f"constant:{next(CONSTANTS)}" for _ in range(int(width or 1))]
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def pin_bits(pin, width_range):
    if width_range is None:
        return [pin]
    high, low = width_range
    step = -1 if high >= low else 1
    return [f"{pin}[{index}]" for index in range(high, low + step, step)]


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


class Netlist:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.outputs = {}
        for master, name, pins in module.instances:
            for pin, expression in pins.items():
                connected = bits_of(module, expression)
                if master in modules:
                    child = modules[master]
                    direction = child.directions.get(pin)
                    names = pin_bits(pin, child.ranges.get(pin))
                elif master in cells:
                    direction = cells[master].get(pin, cells[master].get(f"{pin}[0]"))
                    names = [pin] if len(connected) == 1 else [f"{pin}[{i}]" for i in range(len(connected) - 1, -1, -1)]
                else:
                    raise ChainError(f"{module.name}: no view of {master} ({name})")
                if direction is None or len(names) != len(connected):
                    raise ChainError(f"{module.name}: pin {pin} of {name} ({master}) does not match its view")
                for bit_name, net in zip(names, connected):
                    net = self.find(net)
                    if direction == "output":
                        self.outputs[(name, bit_name)] = net
                    else:
                        self.loads[net].append((master, name, bit_name))
        self.ports = defaultdict(list)
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in pin_bits(port, module.ranges.get(port)):
                    self.ports[self.find(bit)].append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("constant:"):
                a, b = b, a
            self.parent[a] = b

    def sinks(self, net):
        found = []
        frontier = [(net, 0)]
        for _ in range(32):
            following = []
            for current, parity in frontier:
                for port in self.ports.get(current, []):
                    if port.startswith("scan_out["):
                        found.append(("port", port, parity))
                for master, name, pin in self.loads.get(current, []):
                    if pin == "SI":
                        found.append(("flop", name, parity))
                    elif master in self.modules and pin.startswith("scan_in["):
                        found.append(("child", (master, name, pin), parity))
                    else:
                        for pattern, inverts in REPEATERS:
                            if pattern.match(master) and (name, "Y") in self.outputs:
                                following.append((self.outputs[(name, "Y")], parity ^ inverts))
            frontier = following
            if not frontier:
                break
        return found


def instance_masters(module):
    return {inst: master for master, inst, pins in module.instances}


def trace(netlists, module_name, index, cache):
    key = (module_name, index)
    if key in cache:
        return cache[key]
    netlist = netlists[module_name]
    net = netlist.find(f"scan_in[{index}]")
    length = 0
    parity = 0
    seen = set()
    where = f"scan_in[{index}]"
    while True:
        found = netlist.sinks(net)
        if len(found) != 1:
            raise ChainError(f"{module_name} chain {index}: {len(found)} chain loads after {where}")
        kind, target, inverts = found[0]
        parity ^= inverts
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise ChainError(f"{module_name} chain {index} ends at {target}")
            break
        if kind == "flop":
            if target in seen:
                raise ChainError(f"{module_name} chain {index} meets {target} twice")
            seen.add(target)
            if (target, "QN") not in netlist.outputs:
                raise ChainError(f"{module_name} chain {index}: {target} has no QN net")
            length += 1
            parity ^= 1
            net = netlist.outputs[(target, "QN")]
        else:
            master, instance, pin = target
            child_index = int(pin[len("scan_in["):-1])
            child_length, child_parity, _ = trace(netlists, master, child_index, cache)
            length += child_length
            parity ^= child_parity
            out_pin = f"scan_out[{child_index}]"
            if (instance, out_pin) not in netlist.outputs:
                raise ChainError(f"{module_name} chain {index}: {instance}.{out_pin} is open")
            net = netlist.outputs[(instance, out_pin)]
            seen.add(f"{instance}/{child_index}")
        where = target if kind == "flop" else f"{target[1]}.{target[2]}"
    cache[key] = (length, parity, seen)
    return cache[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--include", required=True, help="chain table for the testbench")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            with open(path) as source:
                modules.update(Parser(tokens(source.read())).modules())
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        cells = read_lef_directions(arguments.lef)
        netlists = {name: Netlist(module, modules, cells) for name, module in modules.items()}

        top = modules[arguments.top]
        if "scan_in" not in top.ranges:
            raise ChainError(f"{arguments.top} has no scan_in bus")
        high, low = top.ranges["scan_in"]
        chains = list(range(low, high + 1))
        cache = {}
        lengths = []
        inverted = []
        for index in chains:
            length, parity, _ = trace(netlists, arguments.top, index, cache)
            lengths.append(length)
            inverted.append(parity)
            print(f"scan chains: {arguments.top} chain {index}, {length} flops, "
                  f"{'inverted' if parity else 'not inverted'} from scan_in to scan_out")

        # every scan flop of each level lies on one of its chains, but for
        # spare flops whose clock, enable and scan input are tied
        for name, module in modules.items():
            scan_flops = {inst for master, inst, pins in module.instances if "SI" in pins}
            netlist = netlists[name]
            masters = instance_masters(module)
            drivers = {net: masters[inst] for (inst, pin), net in netlist.outputs.items()}
            spares = set()
            for master, inst, pins in module.instances:
                if "SI" not in pins or not inst.startswith("spare_c"):
                    continue
                for pin in ("CLK", "SE", "SI"):
                    nets = bits_of(module, pins[pin]) if pin in pins else []
                    if len(nets) != 1 or not drivers.get(netlist.find(nets[0]), "").startswith("TIE"):
                        raise ChainError(f"{name}: spare flop {inst} has {pin} not tied")
                spares.add(inst)
            if spares:
                print(f"scan chains: {name} holds {len(spares)} tied spare flops on no chain")
            linked = set()
            for (module_name, _), (_, _, seen) in cache.items():
                if module_name == name:
                    linked |= seen
            if spares & linked:
                raise ChainError(f"{name}: spare flop {sorted(spares & linked)[0]} is on a chain")
            missing = scan_flops - linked - spares
            if (name, low) in cache and missing:
                raise ChainError(f"{name}: {len(missing)} of {len(scan_flops)} scan flops on no chain, "
                                 f"such as {sorted(missing)[0]}")
    except (ChainError, OSError, ValueError) as error:
        print(f"scan chains: {error}")
        return 1

    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(f"1'b{bit}" for bit in inverted) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
