# Structural netlist reader and scan chain tracer

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Output pins of the kit's cells and SRAMs, all other pins being inputs
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.driver = {}

    def port_bits(self, port):
        if port not in self.width:
            return [port]
        high, low = self.width[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def read_expression(stream, token, module):
    """Return the bits of one connection, most significant first, and the token after it."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token == ",":
                token = next(stream)
                continue
            more, token = read_expression(stream, token, module)
            bits.extend(more)
        return bits, next(stream)
    if "'" in token:
        size, value = token.split("'")
        base = {"h": 16, "b": 2, "d": 10}[value[0].lower()]
        digits = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(size))[-int(size):]
        return ["1'b" + bit for bit in digits], next(stream)
    name = plain(token)
    lookahead = next(stream)
    if lookahead == "[":
        index = next(stream)
        closing = next(stream)
        if closing == ":":
            low = int(next(stream))
            next(stream)
            high = int(index)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], next(stream)
        return [f"{name}[{index}]"], next(stream)
    if name in module.width:
        return module.port_bits(name), lookahead
    return [name], lookahead


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        stream = tokens(text)
        for token in stream:
            if token != "module":
                continue
            module = Module(plain(next(stream)))
            modules[module.name] = module
            token = next(stream)
            while token != ";":
                if token not in "(),":
                    module.ports.append(plain(token))
                token = next(stream)
            read_body(stream, module)
    return modules


def read_body(stream, module):
    token = next(stream)
    while token != "endmodule":
        if token in ("input", "output", "inout", "wire"):
            kind = token
            token = next(stream)
            width = None
            if token == "[":
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                width = (high, low)
                token = next(stream)
            while token != ";":
                if token != ",":
                    name = plain(token)
                    if width is not None:
                        module.width[name] = width
                    if kind != "wire":
                        module.direction[name] = kind
                token = next(stream)
        elif token == "assign":
            raise ValueError(f"{module.name}: assign statements are not expected in a routed netlist")
        else:
            cell = plain(token)
            name = plain(next(stream))
            connections = {}
            token = next(stream)
            assert token == "(", f"{module.name}: unexpected {token} after {cell} {name}"
            token = next(stream)
            while token != ")":
                if token == ".":
                    pin = plain(next(stream))
                    assert next(stream) == "("
                    token = next(stream)
                    if token == ")":
                        connections[pin] = []
                    else:
                        bits, lookahead = read_expression(stream, token, module)
                        assert lookahead == ")", f"{module.name}: {name}.{pin} not closed"
                        connections[pin] = bits
                token = next(stream)
            assert next(stream) == ";"
            module.instances[name] = (cell, connections)
        token = next(stream)


def index_drivers(modules):
    for module in modules.values():
        for name, (cell, connections) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in connections.items():
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    pin_bits = child.port_bits(pin)
                elif pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                else:
                    continue
                for pin_bit, net in zip(pin_bits, bits):
                    module.driver[net] = (name, pin_bit)


def input_net(module, instance, pin_bit):
    """Net of an instance's input pin bit, in the parent module."""
    cell, connections = module.instances[instance]
    if pin_bit in connections:
        return connections[pin_bit][0]
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
    pin, index = match.group(1), int(match.group(2))
    bits = connections[pin]
    return bits[len(bits) - 1 - index]


def trace(modules, top, port_bit):
    """Follow a scan output back to a scan input. Returns a dict with the flops in shift order."""
    stack = []
    module = modules[top]
    net = port_bit
    flops = []
    inverters = 0
    while True:
        base = re.sub(r"\[\d+\]$", "", net)
        if module.direction.get(base) == "input" and (net in module.port_bits(base)):
            if not stack:
                flops.reverse()
                return {"source": net, "flops": flops, "inverters": inverters, "broken": None}
            parent, instance = stack.pop()
            net = input_net(parent, instance, net)
            module = parent
            continue
        if net.startswith("1'b"):
            return {"source": None, "flops": flops[::-1], "inverters": inverters,
                    "broken": f"tied to {net} ahead of {flops[-1] if flops else 'the scan output'}"}
        if net not in module.driver:
            return {"source": None, "flops": flops[::-1], "inverters": inverters,
                    "broken": f"net {net} in {module.name} has no driver"}
        instance, pin = module.driver[net]
        cell, connections = module.instances[instance]
        path = "/".join([entry[1] for entry in stack] + [instance])
        if cell in modules:
            stack.append((module, instance))
            module = modules[cell]
            net = pin
        elif cell.startswith("SDF"):
            flops.append(path)
            inverters += 1 if pin == "QN" else 0
            net = connections["SI"][0]
        elif re.match(r"(INV|CKINV)", cell):
            inverters += 1
            net = connections["A"][0]
        elif re.match(r"(BUF|HB|CKBUF)", cell):
            net = connections["A"][0]
        else:
            return {"source": None, "flops": flops[::-1], "inverters": inverters,
                    "broken": f"driven by {path} ({cell}.{pin})"}


def scan_flops(modules, top, prefix=""):
    """Every scan flop below a module, by hierarchical name."""
    found = []
    for name, (cell, connections) in modules[top].instances.items():
        if cell in modules:
            found.extend(scan_flops(modules, cell, f"{prefix}{name}/"))
        elif cell.startswith("SDF"):
            found.append(prefix + name)
    return found


def read_chain_report(path):
    """Chain lengths of one level from the flow's report: {bit: flops or (instance, pin bit)}."""
    chains = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.split()
            if len(fields) < 5:
                continue
            if fields[1] == "partition":
                instance, pin = fields[3].split("/", 1)
                chains[int(fields[0])] = (instance, int(re.search(r"\[(\d+)\]", pin).group(1)))
            else:
                chains[int(fields[0])] = int(fields[2])
    return chains
