"""Gate-level netlists, cell functions and random-pattern signatures for the
metal-only ECO."""
import random
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    """Pin directions and output functions of every cell; bus pins by base name."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)(\[[\d:]+\])?\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cell.sequential = True
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                if match.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                elif pin not in cell.inputs:
                    cell.inputs.append(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and pin in cell.outputs:
                cell.outputs[pin] = match.group(1)
    return cells


class Expression:
    """Liberty function text to a Python expression over bit vectors."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()01]", text)
        self.at = 0
        self.names = set()
        self.code = self.any_or()
        if self.at != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def any_or(self):
        code = self.any_and()
        while self.peek() in ("|", "+"):
            self.take()
            code = f"({code}|{self.any_and()})"
        return code

    def any_and(self):
        code = self.any_xor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", ")", "^", "'"):
                break
            code = f"({code}&{self.any_xor()})"
        return code

    def any_xor(self):
        code = self.unary()
        while self.peek() == "^":
            self.take()
            code = f"({code}^{self.unary()})"
        return code

    def unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.unary()}&M)"
        token = self.take()
        if token == "(":
            code = self.any_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "M"
        else:
            self.names.add(token)
            code = f"v[{token!r}]"
        while self.peek() == "'":
            self.take()
            code = f"(~{code}&M)"
        return code


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index("module"):]
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] == "endmodule":
                continue
            kind = tokens[0]
            if kind in ("input", "output", "inout"):
                names, width = self.declared(tokens[1:])
                for name in names:
                    if width is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(width[1], width[0] + 1):
                            self.ports[f"{name}[{bit}]"] = kind
            elif kind in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif kind == "assign":
                at = tokens.index("=")
                self.assigns.append((self.net(tokens[1:at])[0], self.net(tokens[at + 1:])[0]))
            else:
                self.instance(tokens)

    def declared(self, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        return [plain(token) for token in tokens if token != ","], width

    def net(self, tokens):
        """One net or constant, or a list for a concatenation (MSB first)."""
        if not tokens:
            return [None]
        if tokens[0] == "{":
            nets = []
            part = []
            for token in tokens[1:]:
                if token in (",", "}"):
                    if part:
                        nets.extend(self.net(part))
                    part = []
                else:
                    part.append(token)
            return nets
        first = tokens[0]
        if "'" in first:
            return ["1'b1" if first.endswith("1") else "1'b0"]
        name = plain(first)
        if len(tokens) >= 4 and tokens[1] == "[":
            name = f"{name}[{tokens[2]}]"
        return [name]

    def instance(self, tokens):
        cell = tokens[0]
        name = plain(tokens[1])
        pins = {}
        at = 3
        while at < len(tokens):
            if tokens[at] != ".":
                at += 1
                continue
            pin = tokens[at + 1]
            depth = 0
            end = at + 2
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.net(tokens[at + 3:end])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            at = end + 1
        self.instances[name] = (cell, pins)

    def bind(self, library):
        """Drivers of every net: (instance, pin), ('port', name) or a constant."""
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            view = library.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if view is not None and base in view.outputs:
                    self.driver[net] = (name, pin)
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)


def register_name(name):
    """Register instance name without the synthesis suffix."""
    return re.sub(r"\$_\w+$", "", name)


class Simulator:
    """Bit-parallel random simulation. Register and macro outputs, input
    ports and undriven nets are free variables, shared between netlists by
    name, so that equal signatures mean equal functions of those."""

    def __init__(self, width, seed, held):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.free = {}
        self.held = held

    def variable(self, key):
        if key not in self.free:
            self.free[key] = self.random.getrandbits(self.width)
        return self.free[key]

    def signatures(self, netlist, library):
        compiled = {}
        values = {}
        mask = self.mask
        for net, held in self.held.items():
            values[net] = mask if held else 0
        values["1'b0"] = 0
        values["1'b1"] = mask

        def leaf(net):
            source = netlist.driver.get(net)
            if source is None:
                return self.variable(("undriven", net))
            instance, pin = source
            if instance == "port":
                return self.variable(("port", pin))
            cell, pins = netlist.instances[instance]
            view = library.get(cell)
            if view is None:
                return self.variable(("macro", instance, pin))
            function = view.outputs.get(pin.split("[")[0])
            if function is None and not view.sequential:
                return self.variable(("macro", instance, pin))
            if view.sequential:
                key = ("register", register_name(instance))
                if function == "IQ_N":
                    return ~self.variable(key) & mask
                if function == "IQ":
                    return self.variable(key)
                return self.variable(("sequential", instance, pin))
            return None

        open_nets = set()
        for start in list(netlist.driver):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                value = leaf(net)
                if value is not None:
                    values[net] = value
                    stack.pop()
                    continue
                instance, pin = netlist.driver[net]
                if instance == "assign":
                    if pin in values:
                        values[net] = values[pin]
                        stack.pop()
                    else:
                        stack.append(pin)
                    continue
                cell, pins = netlist.instances[instance]
                view = library[cell]
                waiting = [pins.get(name) for name in view.inputs
                           if pins.get(name) is not None and pins.get(name) not in values]
                if waiting:
                    if net in open_nets or any(w in open_nets for w in waiting):
                        raise ValueError(f"combinational loop through {net}")
                    open_nets.add(net)
                    stack.extend(waiting)
                    continue
                open_nets.discard(net)
                key = (cell, pin)
                if key not in compiled:
                    function = view.outputs[pin]
                    if function is None:
                        raise ValueError(f"{cell}/{pin} has no function")
                    compiled[key] = eval("lambda v, M: " + Expression(function).code)
                inputs = {name: values.get(pins.get(name), 0) if pins.get(name) is not None
                          else self.variable(("open", instance, name)) for name in view.inputs}
                values[net] = compiled[key](inputs, mask)
                stack.pop()
        return values
