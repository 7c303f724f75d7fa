# Flat netlist reader

import glob
import os
import re


class NetlistError(Exception):
    pass


def kit_liberty_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    files = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(platform, "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    files += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"missing Liberty file {path}")
    return files


class Cell:
    """What a Liberty cell tells about its pins and kind."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None:
                    cell.directions.setdefault(pin, match.group(1))
                    continue
                match = function_pattern.match(line)
                if match and pin is not None:
                    cell.functions[pin] = match.group(1).replace(" ", "")
                    continue
                stripped = line.strip()
                if stripped.startswith("ff ") or stripped.startswith("ff("):
                    cell.sequential = "flop"
                elif stripped.startswith("latch ") or stripped.startswith("latch("):
                    cell.sequential = cell.sequential or "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
    return cells


def tokens(text):
    """Split Verilog netlist text into tokens, keeping escaped names whole."""
    position = 0
    length = len(text)
    single = set("();,.{}=:[]")
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position)
            if end < 0:
                raise NetlistError("unclosed comment")
            position = end + 2
        elif char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char in single:
            yield char
            position += 1
        else:
            match = re.compile(r"[A-Za-z0-9_$']+").match(text, position)
            if not match:
                raise NetlistError(f"unexpected character {char!r} at offset {position}")
            yield match.group(0)
            position = match.end()


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One flat module: instances with their pins' nets, and the nets' drivers."""

    def __init__(self, path, cells, top="octans"):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.aliases = {}
        self._read(path, top)
        self._index()

    def _read(self, path, top):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        index = 0
        found = False
        while index < len(stream):
            if stream[index] == "module" and stream[index + 1] == top:
                found = True
                index = self._read_module(stream, index + 2)
            elif stream[index] == "module":
                while stream[index] != "endmodule":
                    index += 1
            index += 1
        if not found:
            raise NetlistError(f"no module {top} in {path}")

    def _read_module(self, stream, index):
        while stream[index] != ";":
            index += 1
        index += 1
        while stream[index] != "endmodule":
            word = stream[index]
            if word in ("input", "output", "inout", "wire"):
                index = self._read_declaration(stream, index)
            elif word == "assign":
                index = self._read_assign(stream, index + 1)
            else:
                index = self._read_instance(stream, index)
        return index

    def _read_declaration(self, stream, index):
        kind = stream[index]
        index += 1
        width = None
        if stream[index] == "[":
            width = (int(stream[index + 1]), int(stream[index + 3]))
            index += 5
        while True:
            name = stream[index]
            if kind != "wire":
                self.ports[name] = kind
            if width is not None:
                self.buses[name] = width
            index += 1
            if stream[index] == ";":
                return index + 1
            if stream[index] != ",":
                raise NetlistError(f"unparsed declaration of {name}")
            index += 1

    def _read_bits(self, stream, index):
        """Read one connection expression as a list of bit names, most significant first."""
        if stream[index] == "{":
            bits = []
            index += 1
            while stream[index] != "}":
                part, index = self._read_bits(stream, index)
                bits.extend(part)
                if stream[index] == ",":
                    index += 1
            return bits, index + 1
        word = stream[index]
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:]
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(size) if size else len(digits)
            return [f"1'b{number >> bit & 1}" for bit in reversed(range(width))], index + 1
        index += 1
        if stream[index] == "[":
            high = int(stream[index + 1])
            if stream[index + 2] == ":":
                low = int(stream[index + 3])
                step = 1 if high < low else -1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)], index + 5
            return [f"{word}[{high}]"], index + 3
        if word in self.buses:
            high, low = self.buses[word]
            step = 1 if high < low else -1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)], index
        return [word], index

    def _read_assign(self, stream, index):
        left, index = self._read_bits(stream, index)
        if stream[index] != "=":
            raise NetlistError("unparsed assign")
        right, index = self._read_bits(stream, index + 1)
        if stream[index] != ";" or len(left) != len(right):
            raise NetlistError(f"unparsed assign to {left[0]}")
        for target, source in zip(left, right):
            self.aliases[target] = source
        return index + 1

    def _read_instance(self, stream, index):
        cell_name = stream[index]
        name = stream[index + 1]
        if stream[index + 2] != "(":
            raise NetlistError(f"unparsed statement at {cell_name} {name}")
        if cell_name not in self.cells:
            raise NetlistError(f"cell {cell_name} of {name} is in no Liberty file")
        instance = Instance(name, self.cells[cell_name])
        index += 3
        while stream[index] != ")":
            if stream[index] == ",":
                index += 1
                continue
            if stream[index] != ".":
                raise NetlistError(f"unparsed pin list of {name}")
            pin = stream[index + 1]
            index += 3
            if stream[index] == ")":
                bits = []
            else:
                bits, index = self._read_bits(stream, index)
            if stream[index] != ")":
                raise NetlistError(f"unparsed connection of {name}/{pin}")
            instance.pins[pin] = bits
            index += 1
        if stream[index + 1] != ";":
            raise NetlistError(f"unparsed end of {name}")
        self.instances[name] = instance
        return index + 2

    def _index(self):
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                direction = instance.cell.directions.get(pin)
                if direction is None and len(bits) > 0:
                    direction = instance.cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise NetlistError(f"pin {pin} of {instance.name} is not on cell {instance.cell.name}")
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"pin {pin} of {instance.name} has {len(bits)} bits")
        return bits[0]

    def resolve(self, net):
        """Follow assigns back to the net that carries the value."""
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def count(self, kind):
        return sum(1 for instance in self.instances.values() if instance.cell.sequential == kind
                   and not instance.cell.clock_gate)


def is_buffer(cell):
    """A cell that passes one input to one output, inverted or not."""
    outputs = cell.outputs()
    inputs = cell.inputs()
    if len(outputs) != 1 or len(inputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "")
    if function == inputs[0]:
        return (inputs[0], False)
    if function in (f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'", f"!({inputs[0]})"):
        return (inputs[0], True)
    return None


def clock_pin(cell):
    """The clock pin of a flop or latch cell."""
    for pin in ("CLK", "GATE", "GATE_N"):
        if pin in cell.directions:
            return pin
    raise NetlistError(f"no clock pin on {cell.name}")


def drives_from_port(netlist, net, port, depth_limit=100):
    """Whether a net carries a port through buffers alone, and inverted or not."""
    net = netlist.resolve(net)
    inverted = False
    for _ in range(depth_limit):
        if net == port:
            return True, inverted
        if net not in netlist.drivers:
            return False, inverted
        driver, _ = netlist.drivers[net]
        through = is_buffer(driver.cell)
        if through is None:
            return False, inverted
        net = netlist.resolve(netlist.net(driver, through[0]))
        inverted ^= through[1]
    return False, inverted


def trace_clock(netlist, instance, pin=None, test_mode=False, depth_limit=100):
    """Walk back from a clock pin. Returns (root, gates, inverted), root a port or an instance name.

    With test_mode, a two-input mux whose select is the test_mode port passes its A1 input.
    """
    net = netlist.resolve(netlist.net(instance, pin or clock_pin(instance.cell)))
    gates = []
    inverted = False
    for _ in range(depth_limit):
        if net in netlist.ports:
            return net, gates, inverted
        if net not in netlist.drivers:
            raise NetlistError(f"clock net {net} of {instance.name} has no driver")
        driver, _ = netlist.drivers[net]
        cell = driver.cell
        through = is_buffer(cell)
        if through is not None:
            net = netlist.resolve(netlist.net(driver, through[0]))
            inverted ^= through[1]
        elif cell.clock_gate:
            gates.append(driver.name)
            net = netlist.resolve(netlist.net(driver, "CLK"))
        elif test_mode and cell.name.startswith("sg13g2_mux2_"):
            selected, select_inverted = drives_from_port(netlist, netlist.net(driver, "S"), "test_mode")
            if not selected:
                raise NetlistError(f"clock mux {driver.name} is not selected by test_mode")
            net = netlist.resolve(netlist.net(driver, "A0" if select_inverted else "A1"))
        else:
            return driver.name, gates, inverted
    raise NetlistError(f"clock of {instance.name} is deeper than {depth_limit} cells")
