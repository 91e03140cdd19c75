"""Reader of a flat gate-level netlist as the router writes it, with pin directions from LEF."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[().,;:=]|\S")
REPEATER_PREFIXES = ("BUF", "INV", "HB")


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.top = modules[0]
        self.ports = {}
        self.assigns = []
        self.instances = {}
        tokens = TOKEN.findall(text)
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            self._statement(statement, path)
        if not self.instances:
            raise ValueError(f"{path}: no cell instances")

    def _statement(self, words, path):
        if not words or words[0] in ("module", "wire"):
            return
        if words[0] in ("input", "output", "inout"):
            width = 1
            rest = words[1:]
            if rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                low = min(int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                bits = [f"{plain_name(name)}[{low + index}]" for index in range(width)] if width > 1 else [plain_name(name)]
                for bit in bits:
                    self.ports[bit] = words[0]
            return
        if words[0] == "assign":
            equal = words.index("=")
            self.assigns.append((self._net(words[1:equal]), self._net(words[equal + 1:])))
            return
        if len(words) < 4 or words[2] != "(":
            raise ValueError(f"{path}: statement not understood: {' '.join(words[:12])}")
        master, name = words[0], plain_name(words[1])
        pins = {}
        index = 3
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise ValueError(f"{path}: connection of {name} not understood")
            pin = words[index + 1]
            close = words.index(")", index + 3)
            expression = words[index + 3:close]
            if expression and expression[0] == "{":
                # A bus pin of a macro is joined to a concatenation, most significant bit first
                if expression[-1] != "}":
                    raise ValueError(f"{path}: connection of {name}.{pin} not understood")
                bits = self._concatenation(expression[1:-1])
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            elif expression:
                pins[pin] = self._net(expression)
            index = close + 1
        self.instances[name] = (master, pins)

    @classmethod
    def _concatenation(cls, words):
        bits, item = [], []
        for word in words + [","]:
            if word == ",":
                bits.append(cls._net(item))
                item = []
            else:
                item.append(word)
        return bits

    @staticmethod
    def _net(words):
        if not words:
            raise ValueError("empty net expression")
        if len(words) == 1:
            return plain_name(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{plain_name(words[0])}[{words[2]}]"
        raise ValueError(f"net expression not understood: {' '.join(words)}")


def lef_pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[match.group(1)] = pins
    if not directions:
        raise ValueError("no cell pins in the LEF files")
    return directions


class Connectivity:
    """Drivers and loads of every net, with the netlist's assigns taken as plain wires."""

    def __init__(self, netlist, directions):
        unknown = sorted({master for master, _ in netlist.instances.values() if master not in directions})
        if unknown:
            raise ValueError(f"no LEF pins for {unknown[:5]}")
        self.netlist = netlist
        self.directions = directions
        alias = {}
        for target, source in netlist.assigns:
            alias[target] = source
        self.alias = alias
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{name}: pin {pin} is not in the LEF of {master}")
                net = self.resolve(net)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("PIN", port))
            else:
                self.loads.setdefault(net, []).append(("PIN", port))

    def resolve(self, net):
        for _ in range(8):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise ValueError(f"assign loop at {net}")

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.resolve(net)

    def output_net(self, instance):
        master, pins = self.netlist.instances[instance]
        outputs = [pin for pin in pins if self.directions[master].get(pin) == "OUTPUT"]
        return self.resolve(pins[outputs[0]]) if len(outputs) == 1 else None

    def is_repeater(self, instance):
        return instance != "PIN" and self.master(instance).startswith(REPEATER_PREFIXES)

    def leaves(self, net):
        """Leaf input pins behind a net, through buffers and inverters, each with its inverter parity."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if self.is_repeater(instance):
                    inverted = self.master(instance).startswith("INV")
                    pending.append((self.output_net(instance), parity ^ inverted))
                else:
                    found.append((instance, pin, parity))
        return found
