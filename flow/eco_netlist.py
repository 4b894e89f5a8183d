import re

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
BUFFER = re.compile(r"^(BUF|HB\d)")
DRIVE = re.compile(r"^(.*?)(x[0-9p]+|xp[0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def function(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*I?$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def canonical(base, inputs):
    """Input signatures with the cell's interchangeable pins in a fixed order."""
    if SYMMETRIC.match(base):
        return ("set", tuple(sorted(inputs.values())))
    if GROUPED.match(base):
        groups = {}
        for pin, value in inputs.items():
            groups.setdefault(pin.rstrip("0123456789"), []).append(value)
        return ("groups", tuple(sorted(tuple(sorted(values)) for values in groups.values())))
    return ("pins", tuple(sorted(inputs.items())))


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        header = text[:text.index(");", text.index("module")) + 2] + body
        for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.loads.setdefault(f"{name}[{bit}]", []).append(("port", name))
                else:
                    self.loads.setdefault(name, []).append(("port", name))
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(self.master(cell)))

    def cone(self, nets, through_buffers=True):
        """Combinational cells behind the nets, up to registers, macros and ports."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            cell, _ = self.driver[net]
            if cell in seen or self.sequential(cell):
                continue
            seen.add(cell)
            master, connections = self.cells[cell]
            for pin, input_net in connections.items():
                if not is_output(master, pin):
                    stack.append(input_net)
        return seen

    def signature(self, net, memo):
        """Structure behind a net, with buffers transparent and registers by name."""
        if net in memo:
            return memo[net]
        if net not in self.driver:
            memo[net] = ("net", net)
            return memo[net]
        cell, pin = self.driver[net]
        master, connections = self.cells[cell]
        if SEQUENTIAL.match(master):
            result = ("reg", cell, pin)
        elif BUFFER.match(master):
            result = self.signature(connections["A"], memo)
        elif master.startswith("TIE"):
            result = ("tie", pin)
        else:
            inputs = {p: self.signature(n, memo) for p, n in connections.items()
                      if not is_output(master, p)}
            result = (function(master), pin, canonical(function(master), inputs))
            if function(master) == "INV" and inputs["A"][0] == "INV":
                result = inputs["A"][2][1][0][1]
        memo[net] = result
        return result


LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def read_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIB_FUNCTION.match(line)
                if match and cell:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def truth_tables(netlist, cells, leaves, functions):
    """Truth table of every output net of the cells over the leaf nets, as integers."""
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    table = {}
    for position, net in enumerate(leaves):
        table[net] = sum(1 << row for row in range(width) if (row >> position) & 1)

    def evaluate(net):
        if net in table:
            return table[net]
        cell, pin = netlist.driver[net]
        master, connections = netlist.cells[cell]
        if master.startswith("TIEHI"):
            value = mask
        elif master.startswith("TIELO"):
            value = 0
        else:
            values = {p: evaluate(n) for p, n in connections.items() if not is_output(master, p)}
            value = eval(functions[master][pin], {}, values) & mask
        table[net] = value
        return value

    for cell in cells:
        master, connections = netlist.cells[cell]
        for pin, net in connections.items():
            if is_output(master, pin):
                evaluate(net)
    return table
