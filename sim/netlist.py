# Structural netlist reader
import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\(\*.*?\*\)"
    r"|\S",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

# Output pins of the kit's cells, for cells whose model was not read
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        """Bit nets of a port or wire, most significant first."""
        direction, high, low = self.ports.get(name, (None,) + self.widths.get(name, (None, None)))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    """Reads modules, instances, ports and assigns; behavioural code is not supported."""

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = TOKEN.finditer(text)
        self.current = None
        self.advance()

    def advance(self):
        for match in self.tokens:
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
                continue
            self.current = match
            return
        self.current = None

    @property
    def token(self):
        return self.current.group(0) if self.current else None

    def take(self, expected=None):
        token = self.token
        if token is None:
            raise SyntaxError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            line = self.text.count("\n", 0, self.current.start()) + 1
            raise SyntaxError(f"{self.path}:{line}: expected '{expected}', found '{token}'")
        self.advance()
        return token

    def modules(self):
        found = {}
        while self.token is not None:
            if self.token == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.advance()
        return found

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()))
        if self.token == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while self.token != "endmodule":
            token = self.token
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            elif token in ("reg", "always", "initial", "specify", "function", "task"):
                raise SyntaxError(f"{self.path}: module {module.name} is not structural ({token})")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def range(self):
        if self.token != "[":
            return None, None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module):
        kind = self.take()
        high, low = self.range()
        while True:
            name = identifier(self.take())
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, high, low)
            if high is not None:
                module.widths[name] = (high, low)
            if self.token == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise SyntaxError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        start = self.current.start()
        master = identifier(self.take())
        if self.token == "#":
            raise SyntaxError(f"{self.path}: parameters on {master} are not supported")
        instance = Instance(master, identifier(self.take()), start)
        self.take("(")
        while self.token != ")":
            if self.token == ",":
                self.take(",")
                continue
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.token != ")" else []
            self.take(")")
        self.take(")")
        instance.end = self.current.end()
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """Bit nets of an expression, most significant first."""
        if self.token == "{":
            self.take("{")
            bits = []
            while self.token != "}":
                if self.token == ",":
                    self.take(",")
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if self.token == "[":
            self.take("[")
            high = int(self.take())
            if self.token == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.port_bits(name)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xXzZ" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_modules(paths):
    found = {}
    for path in paths:
        with open(path) as stream:
            found.update(Parser(stream.read(), path).modules())
    return found


def read_cell_outputs(paths):
    """Output pins of each cell in the kit's behavioural models."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\S+)\s*\(", re.M)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in header.finditer(text):
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
            pins = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?([^;)]*)", body):
                for name in declaration.group(1).split(","):
                    words = name.split()
                    if not words or words[0] in ("input", "inout"):
                        break
                    pins.add(words[-1])
            outputs[match.group(1)] = pins
    return outputs


class Connectivity:
    """Drivers and loads of every net of one module, with assigns folded into aliases."""

    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.alias = dict(module.assigns)
        self.drivers = {}
        self.loads = {}
        for instance in module.instances:
            outputs = self.output_pins(instance.master, modules, cell_outputs)
            instance.nets = {}
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance.master, pin, len(bits), modules)
                for bit, net in zip(names, bits):
                    net = self.resolve(net)
                    instance.nets[bit] = net
                    if pin in outputs:
                        self.drivers[net] = (instance, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, bit))
        self.output_ports = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(name):
                    self.output_ports.setdefault(self.resolve(bit), []).append(bit)

    @staticmethod
    def output_pins(master, modules, cell_outputs):
        if master in modules:
            return {name for name, (direction, _, _) in modules[master].ports.items() if direction == "output"}
        return cell_outputs.get(master, CELL_OUTPUTS)

    @staticmethod
    def pin_bits(master, pin, count, modules):
        """Names of the bits of a pin, most significant first, as the instantiated module calls them."""
        if master in modules and pin in modules[master].ports:
            bits = modules[master].port_bits(pin)
            if len(bits) == count:
                return bits
        if count == 1:
            return [pin]
        return [f"{pin}[{count - 1 - offset}]" for offset in range(count)]

    def resolve(self, net):
        for _ in range(64):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net


def rewire(text, instance, pin, net):
    """Text of a netlist with one pin of an instance moved to another net."""
    statement = text[instance.start:instance.end]
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), lambda _: f".{pin}({net})", statement)
    if count != 1:
        raise ValueError(f"{instance.name} has no single pin {pin}")
    return text[:instance.start] + changed + text[instance.end:]


def escaped(name):
    """A name as the netlist writes it."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else f"\\{name} "
