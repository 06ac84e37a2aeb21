# ============================================================================
# netlist_functions.py : nets of a netlist found by their logic function
# ============================================================================

import random
import re
import sys


class QueryError(Exception):
    pass


# Liberty functions
def read_liberty_functions(path):
    """Output functions of each combinational cell, as Python expressions."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    direction = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        if cell is None:
            continue
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
            sequential.add(cell)
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match:
            direction = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None and direction == "output":
            functions[cell][pin] = liberty_to_python(match.group(1))
    return functions, sequential


def liberty_to_python(function):
    text = function.strip()
    text = re.sub(r"([\w\]\)])\s*'", r"~\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Juxtaposed operands are an AND
    text = re.sub(r"([\w\)])\s+(?=[\w~\(])", r"\1 & ", text)
    return text


# Netlist
def read_netlist(path):
    """Cells of a flat structural netlist: name, master and pin to net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = []
    assigns = []
    ports = {"input": [], "output": []}
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        word = statement.split(" ", 1)[0]
        if word in ("input", "output"):
            ports[word].extend(declared_names(statement))
            continue
        if word in ("wire", "inout", "endmodule"):
            continue
        if word == "assign":
            match = re.match(r"assign (.+?) = (.+)$", statement)
            if not match:
                raise QueryError(f"unparsed assign: {statement}")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            raise QueryError(f"unparsed statement: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)", match.group(3)):
            if net.strip():
                pins[pin] = net_name(net)
        cells.append((match.group(2).strip().lstrip("\\"), match.group(1), pins))
    return cells, assigns, ports


def declared_names(statement):
    match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
    names = []
    for name in match.group(5).split(","):
        name = name.strip().lstrip("\\").strip()
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{name}[{bit}]")
        else:
            names.append(name)
    return names


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


class Netlist:
    """Random simulation of the combinational logic between registers."""

    def __init__(self, netlist_path, liberty_path, patterns=16384, seed=1):
        self.functions, self.sequential = read_liberty_functions(liberty_path)
        self.cells, assigns, self.ports = read_netlist(netlist_path)
        self.segments = 256
        self.densities = {}
        self.segment_bits = patterns // self.segments
        self.mask = (1 << (self.segments * self.segment_bits)) - 1
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = {}
        self.cell_pins = {}
        for name, master, pins in self.cells:
            self.cell_pins[name] = (master, pins)
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs and master not in self.sequential:
                    self.driver[net] = (name, master, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = dict(assigns)
        self.values = {}
        self.free = set()

    def free_vector(self, net):
        """Random vector whose density of ones changes from segment to segment.

        Uniform patterns almost never make a wide AND true (a 14-bit address
        of zero in one of 16,384), so in each segment every bus draws its
        bits with a density of its own between 1/16 and 15/16.
        """
        bus = re.sub(r"\[\d+\]$", "", net)
        if bus not in self.densities:
            self.densities[bus] = [self.random.choice((-4, -2, 0, 2, 4)) for _ in range(self.segments)]
        vector = 0
        for segment, words in enumerate(self.densities[bus]):
            bits = self.random.getrandbits(self.segment_bits)
            for _ in range(abs(words) - 1 if words else 0):
                if words < 0:
                    bits &= self.random.getrandbits(self.segment_bits)
                else:
                    bits |= self.random.getrandbits(self.segment_bits)
            vector |= bits << (segment * self.segment_bits)
        return vector

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def value(self, net):
        """Vector of a net: a free variable where no combinational cell drives it."""
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.free_vector(current)
                self.free.add(current)
                stack.pop()
                continue
            name, master, pin = self.driver[current]
            inputs = {p: self.resolve(n) for p, n in self.cell_pins[name][1].items() if p != pin}
            missing = [n for n in inputs.values() if n not in self.values and n not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            environment = {}
            for input_pin, input_net in inputs.items():
                if input_net == "1'b0":
                    environment[input_pin] = 0
                elif input_net == "1'b1":
                    environment[input_pin] = self.mask
                else:
                    environment[input_pin] = self.values[input_net]
            function = self.functions[master][pin]
            if function.strip() in ("0", "1"):
                result = self.mask if function.strip() == "1" else 0
            else:
                result = eval(function, {}, environment)
            self.values[current] = result & self.mask
            stack.pop()
        return self.values[net]

    def fan_in(self, net, depth=40):
        """Nets in the combinational fan-in of a net, the net included."""
        found = set()
        frontier = [self.resolve(net)]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in found:
                    continue
                found.add(current)
                if current in self.driver:
                    name, _, pin = self.driver[current]
                    following.extend(self.resolve(n) for p, n in self.cell_pins[name][1].items() if p != pin)
            frontier = following
        return found

    def support(self, net):
        """Nets without a combinational driver in the whole fan-in of a net."""
        found = set()
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.driver:
                name, _, pin = self.driver[current]
                stack.extend(self.resolve(n) for p, n in self.cell_pins[name][1].items() if p != pin)
            elif current not in ("1'b0", "1'b1", "1'h0", "1'h1"):
                found.add(current)
        return found

    def prove(self, net, expression, names, limit=20, care=None):
        """Whether a net equals an expression for every value of its support
        where the care expression holds.

        The net's support must lie within the named nets, and every
        combination of them is simulated.
        """
        support = self.support(net)
        outside = support - set(names.values())
        if outside:
            raise QueryError(f"{net} depends on {len(outside)} nets outside the query, such as {sorted(outside)[0]}")
        variables = sorted(names.values())
        if len(variables) > limit:
            raise QueryError(f"{len(variables)} variables are too many to enumerate")
        count = 1 << len(variables)
        saved = (self.values, self.mask)
        self.values = {}
        self.mask = (1 << count) - 1
        try:
            for index, variable in enumerate(variables):
                period = 1 << index
                block = ((1 << period) - 1) << period
                vector = 0
                width = 2 * period
                pattern = block
                filled = width
                while filled < count:
                    pattern |= pattern << filled
                    filled *= 2
                vector = pattern & self.mask
                self.values[variable] = vector
            wanted = self.evaluate(expression, names)
            care_vector = self.mask if care is None else self.evaluate(care, names)
            return self.value(net) & care_vector == wanted & care_vector
        finally:
            self.values, self.mask = saved

    def evaluate(self, expression, names):
        """Vector of an expression whose variables are named nets."""
        environment = {}
        for variable, net in names.items():
            environment[variable] = self.value(net)
        return eval(expression, {}, environment) & self.mask

    def find(self, vector, candidates):
        """Nets among the candidates equal to a vector, and those equal to its complement."""
        equal = []
        complement = []
        inverse = ~vector & self.mask
        for net in sorted(candidates):
            value = self.value(net)
            if value == vector:
                equal.append(net)
            elif value == inverse:
                complement.append(net)
        return equal, complement


if __name__ == "__main__":
    sys.exit("netlist_functions.py is a module of the change scripts")
