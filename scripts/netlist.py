import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\].,;=:{}#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read the netlist at character {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise ValueError(f"cannot read the netlist at character {position}")


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent != item:
            parent = self.find(parent)
            self.parent[item] = parent
        return parent

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


class Netlist:
    """A flat gate-level module: instances with their pin connections, and assigns as aliases."""

    def __init__(self, path):
        self.instances = {}  # name -> (cell, {pin: net})
        self.ports = {}      # bit name -> direction
        self.aliases = UnionFind()
        self._read(open(path).read())

    def net(self, name):
        return self.aliases.find(name)

    def _read(self, text):
        stream = list(tokens(text))
        index = 0

        def reference(index):
            kind, value = stream[index]
            index += 1
            if index < len(stream) and stream[index][1] == "[" and kind != "escaped":
                bit = stream[index + 1][1]
                if stream[index + 2][1] == ":":
                    raise ValueError(f"part-select of {value} is not supported")
                value = f"{value}[{bit}]"
                index += 3
            return value, index

        while index < len(stream):
            kind, value = stream[index]
            if value in ("module", "endmodule"):
                while value == "module" and stream[index][1] != ";":
                    index += 1
                index += 1
                continue
            if value in DECLARATIONS:
                direction = value
                index += 1
                low = high = None
                if stream[index][1] == "[":
                    high = int(stream[index + 1][1])
                    low = int(stream[index + 3][1])
                    index += 5
                while stream[index][1] != ";":
                    if stream[index][1] != ",":
                        name = stream[index][1]
                        if direction in ("input", "output", "inout"):
                            if high is None:
                                self.ports[name] = direction
                            else:
                                for bit in range(min(low, high), max(low, high) + 1):
                                    self.ports[f"{name}[{bit}]"] = direction
                    index += 1
                index += 1
                continue
            if value == "assign":
                left, index = reference(index + 1)
                if stream[index][1] != "=":
                    raise ValueError(f"unexpected assign to {left}")
                if stream[index + 1][0] == "constant":
                    right = "const:" + stream[index + 1][1]
                    index += 2
                else:
                    right, index = reference(index + 1)
                self.aliases.join(left, right)
                index += 1
                continue
            cell = value
            name = stream[index + 1][1]
            index += 2
            if stream[index][1] != "(":
                raise ValueError(f"unexpected text after {cell} {name}")
            index += 1
            pins = {}
            while stream[index][1] != ")":
                if stream[index][1] == ",":
                    index += 1
                    continue
                if stream[index][1] != ".":
                    raise ValueError(f"{name}: connections by order are not supported")
                pin = stream[index + 1][1]
                index += 3
                if stream[index][1] == ")":
                    index += 1
                    continue
                if stream[index][0] == "constant":
                    net = "const:" + stream[index][1]
                    index += 1
                elif stream[index][1] == "{":
                    # A bus pin as a list of single bits, the most significant first
                    parts = []
                    index += 1
                    while stream[index][1] != "}":
                        if stream[index][1] == ",":
                            index += 1
                        elif stream[index][0] == "constant":
                            parts.append("const:" + stream[index][1])
                            index += 1
                        else:
                            part, index = reference(index)
                            parts.append(part)
                    index += 1
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = part
                    index += 1
                    continue
                else:
                    net, index = reference(index)
                pins[pin] = net
                index += 1
            index += 2
            self.instances[name] = (cell, pins)

    def loads(self):
        """Net -> [(instance, pin)] for every pin, with nets joined through their aliases."""
        table = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                table.setdefault(self.net(net), []).append((name, pin))
        return table


def output_pins(model_paths):
    """Cell name -> set of output pins, read from the Verilog models that the simulation uses."""
    outputs = {}
    module = re.compile(r"^\s*module\s+(\w+)\s*(.*?);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    declared = re.compile(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)")
    for path in model_paths:
        for match in module.finditer(open(path).read()):
            pins = set()
            for names in declared.findall(match.group(2) + ";" + match.group(3)):
                pins |= {name.strip() for name in names.split(",") if name.strip()}
            outputs[match.group(1)] = pins
    return outputs
