"""Bit-parallel logic simulation of a flat gate-level netlist, for finding nets by their function."""

import glob
import gzip
import os
import random
import re

# LIBERTY FUNCTIONS


def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*+^&|]|\S", text)


def _to_python(function):
    """A Liberty function as a fully parenthesized Python expression over the names and the mask M."""
    tokens = _tokens(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
            result = inner
        elif token in ("0", "1"):
            result = "M" if token == "1" else "0"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v['{token}']"
        else:
            raise ValueError(f"unreadable function {function}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def expr_xor():
        left = primary()
        while peek() == "^":
            take()
            left = f"({left} ^ {primary()})"
        return left

    def expr_and():
        left = expr_xor()
        while peek() in ("*", "&") or (peek() is not None and (re.match(r"[A-Za-z_(!]", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {expr_xor()})"
        return left

    def expr_or():
        left = expr_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {expr_and()})"
        return left

    result = expr_or()
    if position != len(tokens):
        raise ValueError(f"unread tail in function {function}")
    return result


def read_liberty(files, wanted=None):
    """Cells as {name: {"inputs": [...], "outputs": {pin: compiled or None}, "sequential": bool}}."""
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        headers = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(headers):
            name = match.group(1)
            if (wanted is not None and name not in wanted) or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body))
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin_start:pin_start + 4000])
                if direction is None:
                    continue
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", body[pin_start:pin_start + 400], re.M)
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    if function and not sequential:
                        code = _to_python(function.group(1))
                        outputs[pin.group(1)] = compile(code, f"{name}/{pin.group(1)}", "eval")
                    else:
                        outputs[pin.group(1)] = None
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


def kit_liberty_files(lib_dir, corner="TT"):
    files = sorted(glob.glob(os.path.join(lib_dir, f"*_{corner}_nldm_*.lib*")))
    return [path for path in files if "FAKE" not in path]


# NETLIST


class Netlist:
    """A flat structural Verilog module: ports, instances and their connections."""

    def masters(self):
        return {cell for cell, _ in self.instances.values()}

    def __init__(self, path, top=None):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        modules = list(re.finditer(r"\bmodule\s+(\S+)\s*\(", text))
        chosen = None
        for index, match in enumerate(modules):
            if top is None or match.group(1) == top:
                end = modules[index + 1].start() if index + 1 < len(modules) else len(text)
                chosen = (match.group(1), text[match.end():end])
                break
        if chosen is None:
            raise ValueError(f"module {top} not found in {path}")
        self.name, body = chosen
        body = body[body.index(";") + 1:]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        for statement in self._statements(body):
            self._read_statement(statement)

    @staticmethod
    def _statements(body):
        statement = []
        index = 0
        length = len(body)
        while index < length:
            character = body[index]
            if character == "\\":
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                statement.append(body[index:end] + " ")
                index = end
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            index += 1

    @staticmethod
    def _name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def _expand(self, declaration):
        declaration = declaration.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", declaration)
        names = []
        if bus:
            high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            for name in rest.split(","):
                name = self._name(name)
                step = 1 if high >= low else -1
                names += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
        else:
            names = [self._name(name) for name in declaration.split(",")]
        return [name for name in names if name]

    def _read_statement(self, statement):
        keyword = re.match(r"(input|output|inout|wire|assign|endmodule)\b", statement)
        if keyword:
            kind = keyword.group(1)
            rest = statement[keyword.end():]
            if kind == "input":
                self.inputs += self._expand(rest)
            elif kind == "output":
                self.outputs += self._expand(rest)
            elif kind == "assign":
                left, right = rest.split("=", 1)
                self.assigns.append((self._name(left), self._name(right)))
            return
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if statement and not statement.startswith(")"):
                raise ValueError(f"unread statement: {statement[:120]}")
            return
        cell, name, connections = match.group(1), self._name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", connections):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = self._name(net)
        self.instances[name] = (cell, pins)


# SIMULATION


class Simulator:
    """Evaluates every net driven by a combinational cell from values given to the sources, patterns at a time."""

    def __init__(self, netlist, cells, constants=None):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.sources = set(netlist.inputs)
        self.constants = dict(constants or {})
        self.constants.update({"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1})
        combinational = []
        for name, (cell, pins) in netlist.instances.items():
            view = cells.get(cell)
            for pin, net in pins.items():
                if view is None or pin not in view["outputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
                    continue
                self.drivers[net] = (name, pin)
                if view["sequential"] or view["outputs"][pin] is None:
                    self.sources.add(net)
            if view is not None and not view["sequential"] and view["outputs"] and \
                    all(code is not None for code in view["outputs"].values()):
                if not view["inputs"]:
                    for pin, net in pins.items():
                        if pin in view["outputs"]:
                            self.constants[net] = eval(view["outputs"][pin], {}, {"v": {}, "M": 1})
                    continue
                combinational.append(name)
        for left, right in netlist.assigns:
            self.drivers[left] = ("assign", right)
        self.order = self._levelize(combinational)

        # Nets that a cell reads but nothing known drives (macro outputs, open inputs) take random values too.
        self.free_nets = set()
        for name in self.order:
            cell, pins = netlist.instances[name]
            for pin in cells[cell]["inputs"]:
                if pin not in pins:
                    raise ValueError(f"{name} ({cell}): input {pin} is not connected")
                net = pins[pin]
                if net not in self.drivers and net not in self.constants:
                    self.free_nets.add(net)

    def _levelize(self, combinational):
        pending = {}
        users = {}
        for name in combinational:
            cell, pins = self.netlist.instances[name]
            pending[name] = [pins[pin] for pin in self.cells[cell]["inputs"] if pin in pins]
        combinational_set = set(combinational)
        output_of = {}
        for name in combinational:
            cell, pins = self.netlist.instances[name]
            for pin in self.cells[cell]["outputs"]:
                if pin in pins:
                    output_of[pins[pin]] = name
        waiting = {}
        for name in combinational:
            count = 0
            for net in pending[name]:
                driver = output_of.get(net)
                if driver is not None:
                    count += 1
                    users.setdefault(driver, []).append(name)
            waiting[name] = count
        ready = [name for name in combinational if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational_set):
            raise ValueError(f"combinational loop: {len(combinational_set) - len(order)} cells not ordered")
        return order

    def run(self, given, patterns, seed=1):
        """Net values for patterns bits: given sources as ints, other sources random, constants fixed."""
        mask = (1 << patterns) - 1
        generator = random.Random(seed)
        values = {}
        for net in sorted(self.sources | self.free_nets):
            values[net] = given[net] & mask if net in given else generator.getrandbits(patterns)
        for net, value in self.constants.items():
            values[net] = mask if value else 0
        for left, right in self.netlist.assigns:
            if right in values:
                values[left] = values[right]
        for name in self.order:
            cell, pins = self.netlist.instances[name]
            view = self.cells[cell]
            inputs = {pin: values[pins[pin]] for pin in view["inputs"]}
            for pin, code in view["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, {"v": inputs, "M": mask})
        return values
