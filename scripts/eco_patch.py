#!/usr/bin/env python3
"""Finds the change between a released layout's netlist and a new synthesis
netlist, and maps it onto the layout's free spare cells.

usage: eco_patch.py [--no-buffers] --spef=BASE_SS.spef BASE.v BASE.def NEW.v OUT_DIR SS_LIBERTY LIBERTY...

OUT_DIR gets patch.v (the new logic over the taps), plan.txt (the
connections that the layout step makes), slew_estimate.txt and patch.json
(what was found, for the run record). The first Liberty file must be the
slow corner's, for the slew estimate. The run fails when an estimate
passes the bound. --no-buffers maps without buffers, a bad input for that
check. The base layout's parasitics at ss give each tapped base net its
routed wire capacitance.
"""
import hashlib
import json
import os
import re
import subprocess
import sys

from eco_netlist import Netlist, Simulator, read_liberty, register_name
from eco_slew import BOUND, LIMIT, UNKNOWN_INPUT_SLEW, WIRE_CAPACITANCE, Library, wire_length

CLOCK_INPUT_SLEW = 0.3

WIDTH = 16384
SEED = 15
HELD = {"scan_en": 0, "test_mode": 0}

# yosys gate type: spare cell, its pins for the gate's A, B, C (or S), Y
SPARE_GATES = {
    "$_NOT_": ("sky130_fd_sc_hd__inv_2", {"A": "A", "Y": "Y"}),
    "$_NAND_": ("sky130_fd_sc_hd__nand2_1", {"A": "A", "B": "B", "Y": "Y"}),
    "$_NOR_": ("sky130_fd_sc_hd__nor2_1", {"A": "A", "B": "B", "Y": "Y"}),
    "$_XOR_": ("sky130_fd_sc_hd__xor2_1", {"A": "A", "B": "B", "Y": "X"}),
    "$_MUX_": ("sky130_fd_sc_hd__mux2_1", {"A": "A0", "B": "A1", "S": "S", "Y": "X"}),
    "$_AOI3_": ("sky130_fd_sc_hd__a21oi_1", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
    "$_OAI3_": ("sky130_fd_sc_hd__o21ai_1", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
}
GATE_TYPES = "NAND,NOR,XOR,MUX,AOI3,OAI3"
# A driver whose estimated slew at ss passes the trigger is buffered; the
# placement aims below the target, and the stage fails over the bound. The
# x1 spares' reach differs widely at ss: about 120 um for a nand2_1 but
# only 40 um for an a21oi_1 or o21ai_1, whose rising output goes through
# two pull-ups in series.
BUFFER_TRIGGER = 0.35
TARGET_SLEW = 0.40
# a buffer within this distance of its driver, and a move of a spare
# within this distance of its place (um)
BUFFER_SEARCH = 240.0
MOVE_RANGE = 350.0
BUFFER_COST = 20.0
BUFFER_CELL = "sky130_fd_sc_hd__buf_8"
BUFFER_CELLS = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*)_\d+$")
INVERTER_CELLS = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
no_buffers = False


def read_def(path):
    """Instance locations in um (centre of the cell) and masters."""
    where = {}
    units = 1000
    section = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not section:
            continue
        pending += line
        if ";" not in line:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            where[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        pending = ""
    return where


def read_wire_caps(path):
    """Total wire capacitance (pF) of every net of a SPEF written without
    pin capacitance."""
    names = {}
    caps = {}
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif line.strip() and not line.startswith("*"):
                    section = None
                elif line.startswith("*") and len(words) != 2:
                    section = None
    if not caps:
        raise SystemExit(f"{path}: no net with parasitics")
    return caps


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Change:
    def __init__(self, base, new, library, places):
        self.base = base
        self.new = new
        self.library = library
        self.places = places
        simulator = Simulator(WIDTH, SEED, HELD)
        self.base_values = simulator.signatures(base, library)
        self.new_values = simulator.signatures(new, library)
        self.mask = simulator.mask
        self.base_by_value = {}
        self.kept = {}
        self.base_parts = {}
        self.avoid = set()
        self.flip = set()
        clocks = self.clock_nets(base)
        for net, value in self.base_values.items():
            if net in clocks or value in (0, self.mask) or self.spare_output(net):
                continue
            self.base_by_value.setdefault(value, []).append(net)

    def tied(self, netlist, net):
        source = netlist.driver.get(net)
        return source is not None and source[0] not in ("port", "assign") and netlist.instances[source[0]][0].endswith("__conb_1")

    def reads_new_register(self, net):
        """Whether the net's combinational fan-in holds a new register."""
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.new.driver.get(net)
            if source is None or source[0] == "port":
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            cell, pins = self.new.instances[source[0]]
            view = self.library.get(cell)
            if view is None:
                continue
            if view.sequential:
                if register_name(source[0]) in self.new_registers:
                    return True
                continue
            stack.extend(pins[name] for name in view.inputs if pins.get(name) is not None)
        return False

    def keep_old(self, endpoint, net, base_net):
        """Where the new function is the old one with one more term (OR) or
        one more condition (AND), and one net of the new cone, or two joined,
        make that term, the old net is kept and only the term is built. The
        term may take any value where the old function already decides."""
        old = self.base_values.get(base_net)
        new = self.new_values.get(net)
        mask = self.mask
        if old is None or old in (0, mask):
            return None
        if old & ~new & mask == 0:
            operator = "or"
            fits = lambda value: value & ~new & mask == 0 and new & ~old & ~value & mask == 0
            join = lambda a, b: a & b
        elif new & ~old & mask == 0:
            operator = "and"
            fits = lambda value: new & ~value & mask == 0 and old & value & ~new & mask == 0
            join = lambda a, b: a | b
        else:
            return None
        cells, leaves = self.cone(net)
        parts = []
        for entry in cells:
            if entry[0] != "cell":
                continue
            part = self.new.instances[entry[1]][1][entry[2]]
            value = self.new_values[part]
            size = {cell[1] for cell in self.cone(part)[0] if cell[0] == "cell"}
            parts.append((part, False, value, size))
            parts.append((part, True, ~value & mask, size))
        for part in leaves:
            value = self.new_values.get(part)
            if value is not None:
                parts.append((part, False, value, set()))
                parts.append((part, True, ~value & mask, set()))
        best = None
        for first in range(len(parts)):
            if fits(parts[first][2]):
                size = len(parts[first][3])
                if best is None or size < best[0]:
                    best = (size, [parts[first][:2]])
        for first in range(len(parts)):
            for second in range(first + 1, len(parts)):
                if parts[first][0] == parts[second][0]:
                    continue
                if fits(join(parts[first][2], parts[second][2])):
                    size = len(parts[first][3] | parts[second][3]) + 1
                    if best is None or size < best[0]:
                        best = (size, [parts[first][:2], parts[second][:2]])
        # A term of one new register and one or two functions that the base
        # already has (a register's read select and the read strobe, say)
        # takes a single gate and taps the base where it stands, rather than
        # rebuilding a read path that synthesis merged with the new bit. One
        # function comes from the old end point's own cone, the other from
        # anywhere; of several, the one whose driver lies nearest the end
        # point is taken.
        registers = [(part, inverted, value) for part, inverted, value, size in parts
                     if leaves.get(part, ("",))[0] == "new register"]
        if registers and (best is None or best[0] > 1):
            if operator == "or":
                useful = lambda value: (new & ~old & mask) & ~value == 0
            else:
                useful = lambda value: (old & ~new & mask) & value == 0
            everywhere = [tapped for value in self.base_by_value for tapped in (value, ~value & mask)
                          if tapped in self.base_by_value and useful(tapped)]
            own = []
            for value in self.base_cone_values(base_net):
                for tapped in (value, ~value & mask):
                    if tapped in self.base_by_value and useful(tapped) and tapped not in own:
                        own.append(tapped)
            anchor = self.places.get(endpoint[3])
            anchor = (anchor[1], anchor[2]) if anchor else None

            def remote(value):
                if anchor is None:
                    return 0.0
                spots = [self.places[source[0]] for net in self.base_by_value[value]
                         for source in [self.base.driver.get(net)]
                         if source and source[0] not in ("port", "assign") and source[0] in self.places]
                return min([abs(spot[1] - anchor[0]) + abs(spot[2] - anchor[1]) for spot in spots] or [1e9])

            found = None
            for part, part_inverted, part_value in registers:
                singles = [value for value in everywhere if fits(join(part_value, value))]
                if singles:
                    found = (0.0, [(part, part_inverted), self.base_part(min(singles, key=remote))])
                    break
                for one in own:
                    joined = join(part_value, one)
                    pairs = [two for two in everywhere if two != one and fits(join(joined, two))]
                    if pairs:
                        two = min(pairs, key=remote)
                        if found is None or remote(one) + remote(two) < found[0]:
                            found = (remote(one) + remote(two), [(part, part_inverted), (one, two)])
            if found:
                terms = found[1]
                if isinstance(terms[1], tuple) and not isinstance(terms[1][0], str):
                    terms = [terms[0], self.base_part(terms[1][0]), self.base_part(terms[1][1])]
                best = (1, terms)
        if best is None or best[0] >= len([cell for cell in cells if cell[0] == "cell"]):
            return None
        return (operator, old, best[1])

    def base_cone_values(self, net, depth=6):
        """Functions of the nets in a base net's fan-in, registers and ports
        being where it stops."""
        values = []
        seen = set()
        layer = [net]
        for level in range(depth):
            following = []
            for item in layer:
                if item in seen:
                    continue
                seen.add(item)
                value = self.base_values.get(item)
                if value is not None and value not in (0, self.mask):
                    values.append(value)
                source = self.base.driver.get(item)
                if source is None or source[0] in ("port", "assign"):
                    continue
                cell, pins = self.base.instances[source[0]]
                view = self.library.get(cell)
                if view is None or view.sequential:
                    continue
                following.extend(pins[name] for name in view.inputs if pins.get(name) is not None)
            layer = following
        return values

    def base_part(self, value):
        """A part of a kept term that is a function of the base alone."""
        name = f"base_function_{len(self.base_parts)}"
        self.base_parts[name] = value
        return (name, False)

    def deeper(self, net):
        """Whether a net with a base partner is built anew from its fan-in,
        because the partners' drivers are too weak for the new load."""
        if self.new_values.get(net) not in self.avoid:
            return False
        source = self.new.driver.get(net)
        if source is None or source[0] in ("port", "assign"):
            return False
        view = self.library.get(self.new.instances[source[0]][0])
        return view is not None and not view.sequential

    def spare_output(self, net):
        source = self.base.driver.get(net)
        return source is not None and source[0].startswith("spare_")

    def clock_nets(self, netlist):
        nets = set()
        for name, (cell, pins) in netlist.instances.items():
            view = self.library.get(cell)
            if view is None or not view.sequential:
                continue
            for pin in ("CLK", "GCLK", "CLK_N"):
                if pins.get(pin) is not None:
                    nets.add(pins[pin])
        grown = True
        while grown:
            grown = False
            for net in list(nets):
                source = netlist.driver.get(net)
                if source is None or source[0] in ("port", "assign"):
                    continue
                cell, pins = netlist.instances[source[0]]
                if BUFFER_CELLS.search(cell) or INVERTER_CELLS.search(cell):
                    if pins.get("A") not in nets and pins.get("A") is not None:
                        nets.add(pins["A"])
                        grown = True
        return nets

    def registers(self, netlist):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            view = self.library.get(cell)
            if name.startswith("spare_"):
                continue
            if view is not None and view.sequential and "IQ" in view.outputs.values():
                found[register_name(name)] = name
        return found

    def gates(self, netlist):
        return {name for name, (cell, pins) in netlist.instances.items() if "dlclkp" in cell}

    def endpoints(self):
        """(kind, new instance or port, pin, base instance or None) whose function changed."""
        changed = []
        base_registers = self.registers(self.base)
        new_registers = self.registers(self.new)
        self.new_registers = sorted(set(new_registers) - set(base_registers))
        self.gone_registers = sorted(set(base_registers) - set(new_registers))
        for name, instance in sorted(new_registers.items()):
            cell, pins = self.new.instances[instance]
            for pin in ("D", "RESET_B", "SET_B"):
                if pin not in pins:
                    continue
                if name not in base_registers:
                    changed.append(("new register", instance, pin, None))
                    continue
                base_instance = base_registers[name]
                base_net = self.base.instances[base_instance][1].get(pin)
                if self.base_values.get(base_net) != self.new_values.get(pins[pin]) or self.reads_new_register(pins[pin]):
                    changed.append(("register", instance, pin, base_instance))
        base_gates = self.gates(self.base)
        for instance in sorted(self.gates(self.new)):
            if instance not in base_gates:
                raise SystemExit(f"new clock gate {instance}: not handled by this stage")
            for pin in ("GATE", "SCE"):
                base_net = self.base.instances[instance][1].get(pin)
                if self.base_values.get(base_net) != self.new_values.get(self.new.instances[instance][1].get(pin)):
                    changed.append(("clock gate", instance, pin, instance))
        for instance, (cell, pins) in sorted(self.new.instances.items()):
            if cell.startswith("sky130_fd_sc_hd__"):
                continue
            for pin, net in sorted(pins.items()):
                if pin.split("[")[0].startswith("dout"):
                    continue
                base_net = self.base.instances[instance][1].get(pin)
                if self.base_values.get(base_net) != self.new_values.get(net):
                    changed.append(("macro", instance, pin, instance))
        for port, kind in sorted(self.new.ports.items()):
            if kind != "output" or port.startswith("scan_out"):
                continue
            if self.base_values.get(port) != self.new_values.get(port):
                raise SystemExit(f"output port {port} changes: not handled by this stage")
        return changed

    def cone(self, start):
        """Cells between the start net and nets with a partner in the base."""
        cells = []
        leaves = {}
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = self.new_values.get(net)
            if net in ("1'b0", "1'b1") or self.tied(self.new, net):
                leaves[net] = ("constant", 1 if value == self.mask else 0)
                continue
            if value in self.flip and (~value & self.mask) in self.base_by_value:
                leaves[net] = ("inverted tap", ~value & self.mask)
                continue
            if value in self.base_by_value and not self.deeper(net):
                leaves[net] = ("tap", value)
                continue
            if (~value & self.mask) in self.base_by_value and not self.deeper(net):
                leaves[net] = ("inverted tap", ~value & self.mask)
                continue
            source = self.new.driver.get(net)
            if source is None or source[0] == "port":
                raise SystemExit(f"{net} has no partner in the base and no driving cell")
            if source[0] == "assign":
                cells.append(("assign", net, source[1]))
                stack.append(source[1])
                continue
            cell, pins = self.new.instances[source[0]]
            view = self.library.get(cell)
            if view is None:
                raise SystemExit(f"{net} comes from macro {source[0]} without a partner in the base")
            if view.sequential:
                name = register_name(source[0])
                if name not in self.new_registers:
                    raise SystemExit(f"{net} from register {name} has no partner in the base")
                leaves[net] = ("new register", name, view.outputs[source[1]])
                continue
            cells.append(("cell", source[0], source[1]))
            stack.extend(pins[name] for name in view.inputs if pins.get(name) is not None)
        return cells, leaves


def verilog_name(net):
    digest = hashlib.sha1(net.encode()).hexdigest()[:8]
    return "n_" + re.sub(r"\W", "_", net) + "_" + digest


def write_patch(change, targets, path):
    """One module: the taps and new register outputs in, the end points out.
    Returns its inputs, each a base function or a new register."""
    from eco_netlist import Expression
    sources = {}
    leaves = {}
    body = []
    outputs = []
    written = set()
    ports = []

    def emit(entry):
        if entry[0] == "assign":
            if entry[1] not in written:
                body.append(f"  assign {verilog_name(entry[1])} = {verilog_name(entry[2])};")
                written.add(entry[1])
            return
        instance, pin = entry[1], entry[2]
        cell, pins = change.new.instances[instance]
        output = pins[pin]
        if output in written:
            return
        written.add(output)
        expression = Expression(change.library[cell].outputs[pin])
        code = expression.code
        for name in expression.names:
            code = code.replace(f"v[{name!r}]", verilog_name(pins[name]))
        code = code.replace("&M)", ")").replace("M", "1'b1")
        body.append(f"  assign {verilog_name(output)} = {code};")

    for index, (endpoint, net) in enumerate(targets):
        kept = change.kept.get(endpoint)
        starts = [net]
        if kept:
            operator, old_value, parts = kept
            old_port = f"o{index}"
            sources[old_port] = ("base", old_value)
            ports.append(old_port)
            inner = " | " if operator == "and" else " & "
            term = inner.join(("~" if inverted else "") + verilog_name(part) for part, inverted in parts)
            outer = " | " if operator == "or" else " & "
            body.append(f"  assign e{index} = {old_port}{outer}({term});")
            starts = [part for part, inverted in parts]
        for start in starts:
            if start in change.base_parts:
                leaves[start] = ("tap", change.base_parts[start])
                continue
            cells, cone_leaves = change.cone(start)
            leaves.update(cone_leaves)
            for entry in cells:
                emit(entry)
        outputs.append((f"e{index}", None if kept else net))
    for net, kind in sorted(leaves.items()):
        name = verilog_name(net)
        if kind[0] == "constant":
            body.insert(0, f"  assign {name} = 1'b{kind[1]};")
        elif kind[0] == "tap":
            ports.append("t" + name)
            sources["t" + name] = ("base", kind[1])
            body.insert(0, f"  assign {name} = t{name};")
        elif kind[0] == "inverted tap":
            ports.append("i" + name)
            sources["i" + name] = ("base", kind[1])
            body.insert(0, f"  assign {name} = ~i{name};")
        else:
            ports.append("r" + name)
            sources["r" + name] = ("register", kind[1])
            invert = "~" if kind[2] == "IQ_N" else ""
            body.insert(0, f"  assign {name} = {invert}r{name};")
    lines = ["module patch ("]
    lines.append(",\n".join([f"  input {port}" for port in ports] + [f"  output {name}" for name, net in outputs]))
    lines.append(");")
    lines.extend(f"  wire {verilog_name(net)};" for net in sorted(set(leaves) | written))
    lines.extend(body)
    for name, net in outputs:
        if net is not None:
            lines.append(f"  assign {name} = {verilog_name(net)};")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return sources, outputs


def map_patch(folder):
    script = (f"read_verilog {folder}/patch.v; hierarchy -top patch; proc; opt; techmap; opt; "
              f"abc -g {GATE_TYPES}; opt_clean -purge; write_json {folder}/patch_mapped.json; "
              f"write_verilog -noattr {folder}/patch_mapped.v; stat")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-p", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"gate mapping failed: {result.stderr[-2000:]}")
    return json.load(open(f"{folder}/patch_mapped.json"))["modules"]["patch"]


def free_spares(base, places):
    """Spare cells whose inputs are all on tie nets and whose outputs are open."""
    ties = set()
    for name, (cell, pins) in base.instances.items():
        if cell.endswith("__conb_1"):
            ties.update(net for net in pins.values() if net is not None)
    spares = {}
    for name, (cell, pins) in base.instances.items():
        if not name.startswith("spare_") or cell.endswith("__conb_1"):
            continue
        inputs_tied = all(net in ties for pin, net in pins.items()
                          if net is not None and base.driver.get(net) != (name, pin))
        outputs_open = all(not [load for load in base.loads.get(net, []) if load[0] != name]
                           for pin, net in pins.items() if base.driver.get(net) == (name, pin))
        if inputs_tied and outputs_open and name in places:
            spares[name] = (cell, places[name][1], places[name][2])
    return spares, ties


def main(spef_path, base_path, def_path, new_path, out, *liberty):
    os.makedirs(out, exist_ok=True)
    library = read_liberty(liberty)
    base = Netlist(base_path)
    base.bind(library)
    new = Netlist(new_path)
    new.bind(library)
    places = read_def(def_path)
    wire_caps = read_wire_caps(spef_path)
    change = Change(base, new, library, places)
    endpoints = change.endpoints()
    spares, ties = free_spares(base, places)
    print(f"{len(endpoints)} changed end points, {len(change.new_registers)} new registers, "
          f"{len(change.gone_registers)} registers gone, {len(spares)} free spare cells")

    def place_of(instance):
        entry = places.get(instance)
        return (entry[1], entry[2]) if entry else None

    def net_places(netlist, net, own=None):
        found = []
        for instance, pin in netlist.loads.get(net, []):
            if instance != own and place_of(instance):
                found.append(place_of(instance))
        source = netlist.driver.get(net)
        if source and source[0] not in ("port", "assign") and place_of(source[0]):
            found.append(place_of(source[0]))
        return found

    def centre(points):
        points = [p for p in points if p]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def pick_tap(value, anchor):
        candidates = change.base_by_value[value]
        return min(candidates, key=lambda net: min([distance(p, anchor) for p in net_places(base, net)] or [1e9]))

    def driver_place(net):
        source = base.driver.get(net)
        if source and source[0] not in ("port", "assign"):
            return place_of(source[0])
        return None

    base_registers = change.registers(base)

    # one anchor for every end point: where the base logic it joins lies
    targets = []
    anchors = {}
    for kind, instance, pin, base_instance in endpoints:
        net = new.instances[instance][1][pin]
        cells, leaves = change.cone(net)
        points = []
        for leaf, leaf_kind in leaves.items():
            if leaf_kind[0] in ("tap", "inverted tap") and pin == "D":
                points.extend(driver_place(net) for net in change.base_by_value[leaf_kind[1]][:1])
        if base_instance:
            points.append(place_of(base_instance))
        if kind == "new register":
            for load_instance, load_pin in new.loads.get(new.instances[instance][1].get("Q"), []):
                known = base_registers.get(register_name(load_instance))
                if known and place_of(known):
                    points.append(place_of(known))
        anchors[(instance, pin)] = centre(points)
        targets.append(((kind, instance, pin, base_instance), net))
        if base_instance and kind == "register":
            base_net = base.instances[base_instance][1].get(pin)
            kept = change.keep_old(targets[-1][0], net, base_net)
            if kept:
                change.kept[targets[-1][0]] = kept
                print(f"{instance}/{pin}: the old function kept, {kept[0]} {len(kept[2])} nets of the new cone")

    # new registers: a spare flop of each one's kind
    flop_master = {}
    register_instance = {}
    for name in change.new_registers:
        instance = [i for (k, i, p, b), n in targets if k == "new register" and register_name(i) == name][0]
        register_instance[name] = instance
        family = re.sub(r"_\d+$", "", new.instances[instance][0])
        masters = sorted({master for master, x, y in spares.values() if re.sub(r"_\d+$", "", master) == family})
        if not masters:
            raise SystemExit(f"register {name}: no spare of the {family} kind")
        flop_master[name] = masters[0]

    # clock of each new register: the nearest leaf of the same root and sense
    def clock_root(netlist, net):
        parity = 0
        while True:
            source = netlist.driver.get(net)
            if source is None or source[0] == "port":
                return (net, parity)
            cell, pins = netlist.instances[source[0]]
            if "dlclkp" in cell:
                return (re.sub(r"_copy\d+$", "", source[0]), parity)
            if BUFFER_CELLS.search(cell):
                net = pins["A"]
            elif INVERTER_CELLS.search(cell):
                net = pins["A"]
                parity ^= 1
            else:
                return (source[0], parity)

    leaves_by_root = {}
    for name, (cell, pins) in base.instances.items():
        view = library.get(cell)
        if view is None or not view.sequential or "CLK" not in pins or name.startswith("spare_"):
            continue
        if "dlclkp" in cell or pins["CLK"] in ties:
            continue
        root = clock_root(base, pins["CLK"])
        if place_of(name):
            leaves_by_root.setdefault(root, []).append((pins["CLK"], place_of(name)))

    clock_leaves = {}
    for name in change.new_registers:
        root = clock_root(new, new.instances[register_instance[name]][1]["CLK"])
        leaves = leaves_by_root.get(root)
        if not leaves:
            raise SystemExit(f"register {name}: no clock leaf of {root} in the base")
        clock_leaves[name] = leaves

    def map_and_place():
        inputs, outputs = write_patch(change, [(t, net) for t, net in targets], f"{out}/patch.v")
        mapped = map_patch(out)

        # bits of the mapped patch: its ports, then the gates' outputs
        bit_net = {}
        output_targets = {f"e{index}": target for index, (target, net) in enumerate(targets)}
        for port, entry in mapped["ports"].items():
            if entry["direction"] == "input":
                bit_net[entry["bits"][0]] = inputs[port]

        gates = [(name, entry) for name, entry in mapped["cells"].items()]
        unknown = [entry["type"] for name, entry in gates if entry["type"] not in SPARE_GATES and entry["type"] != "$_BUF_"]
        if unknown:
            raise SystemExit(f"gate types without a spare: {sorted(set(unknown))}")
        timing = Library(liberty[0])

        # the patch as nodes, its gates and new registers, each with the bits
        # it reads; every bit's source is a node or a base function
        driven_by = {entry["connections"]["Y"][0]: name for name, entry in gates}

        def source_of(bit):
            if bit in ("0", "1"):
                raise SystemExit("constant inside the mapped patch")
            while driven_by.get(bit) and mapped["cells"][driven_by[bit]]["type"] == "$_BUF_":
                bit = mapped["cells"][driven_by[bit]]["connections"]["A"][0]
            if bit in driven_by:
                return ("gate", driven_by[bit])
            source = bit_net.get(bit)
            if source is None:
                raise SystemExit(f"patch bit {bit} has no source")
            if source[0] == "register":
                return ("flop", source[1])
            return ("value", source[1])

        nodes = {}
        for name, entry in sorted(gates):
            if entry["type"] == "$_BUF_":
                continue
            cell, pin_map = SPARE_GATES[entry["type"]]
            reads = [(pin_map[pin], source_of(bits[0])) for pin, bits in sorted(entry["connections"].items()) if pin != "Y"]
            nodes[("gate", name)] = {"master": cell, "out": pin_map["Y"], "reads": reads, "as": entry["type"].strip("$_")}
        for name in change.new_registers:
            nodes[("flop", name)] = {"master": flop_master[name], "out": "Q", "reads": [], "as": f"register {name}"}
        fixed_loads = []
        for port, target in sorted(output_targets.items()):
            kind, instance, pin, base_instance = target
            source = source_of(mapped["ports"][port]["bits"][0])
            if kind == "new register":
                nodes[("flop", register_name(instance))]["reads"].append((pin, source))
            else:
                fixed_loads.append((base_instance, pin, source, kind))
        loads_of = {}
        for key, node in nodes.items():
            for pin, source in node["reads"]:
                loads_of.setdefault(source, []).append((key, pin))
        for base_instance, pin, source, kind in fixed_loads:
            loads_of.setdefault(source, []).append((("base", base_instance), pin))

        groups = {}
        for name, (master, x, y) in spares.items():
            found = re.match(r"(spare_g\d+)_", name)
            if found:
                groups.setdefault(found.group(1), []).append(name)
        group_centre = {group: centre([(spares[name][1], spares[name][2]) for name in members])
                        for group, members in groups.items()}

        base_places = {}
        base_caps = {}

        def base_net(net):
            """Places of a base net's pins, its pins' capacitance and its driver."""
            if net not in base_places:
                source = base.driver.get(net)
                if source is None or source[0] in ("port", "assign"):
                    raise SystemExit(f"base net {net}: driven by {source}, no driver model for the slew estimate")
                driver = (source[0], source[1], base.instances[source[0]][0])
                base_places[net] = (driver, net_places(base, net))
                base_caps[net] = sum(timing.capacitance(base.instances[instance][0], pin)
                                     for instance, pin in base.loads.get(net, []) if instance != source[0])
            return base_places[net], base_caps[net]

        # The input slew of a base driver is estimated one stage back, from
        # the net that feeds it, with the limit as that net's own input; a
        # register's input is its clock, which the tree holds to 0.22 ns at
        # its repair corner (0.3 taken here).
        input_slews = {}

        def base_in_slew(instance):
            if instance not in input_slews:
                cell, pins = base.instances[instance]
                view = library.get(cell)
                if view is None:
                    worst = UNKNOWN_INPUT_SLEW
                elif view.sequential:
                    worst = CLOCK_INPUT_SLEW
                else:
                    worst = 0.0
                    for name in view.inputs:
                        net = pins.get(name)
                        source = base.driver.get(net) if net is not None else None
                        if source is None or source[0] in ("port", "assign") or place_of(source[0]) is None:
                            worst = UNKNOWN_INPUT_SLEW
                            break
                        cap = sum(timing.capacitance(base.instances[load][0], load_pin)
                                  for load, load_pin in base.loads.get(net, []) if load != source[0])
                        wire = wire_caps.get(net)
                        if wire is None:
                            wire = wire_length(net_places(base, net)) * WIRE_CAPACITANCE
                        load = wire + cap
                        worst = max(worst, timing.transition(base.instances[source[0]][0], source[1],
                                                             UNKNOWN_INPUT_SLEW, load))
                input_slews[instance] = min(worst, UNKNOWN_INPUT_SLEW)
            return input_slews[instance]

        tap_choice = {}

        def choose_tap(value, place):
            """Of several base nets of one function, the one that takes a load
            at the place with the lowest slew over the target, then the nearest."""
            key = (value, place)
            if key not in tap_choice:
                scores = []
                for net in change.base_by_value[value]:
                    source = base.driver.get(net)
                    if source is None or source[0] in ("port", "assign"):
                        continue
                    (instance, pin, master), points = base_net(net)[0]
                    load = ("", "A", BUFFER_CELL, place, None)
                    slew = estimate((instance, pin, master, place_of(instance), None), points, base_net(net)[1],
                                    [load], base_in_slew(instance), wire_caps.get(net))[2]
                    near = min([distance(point, place) for point in points] or [1e9])
                    scores.append((1000 * max(0.0, slew - TARGET_SLEW) + near, net))
                tap_choice[key] = min(scores)[1] if scores else pick_tap(value, place)
            return tap_choice[key]

        def driver_in_slew(driver):
            key = driver[4]
            if key is not None and key[0] == "base":
                return base_in_slew(key[1])
            return UNKNOWN_INPUT_SLEW

        def leaf_of(name, place):
            return min(clock_leaves[name], key=lambda entry: distance(entry[1], place))

        def estimate(driver, fixed_points, fixed_cap, loads, in_slew, routed=None):
            """Wire, load and slew of one driver over its pins (see eco_slew).
            A base net keeps its routed wire, and each new load adds a branch
            from the nearest of its pins."""
            if routed is None:
                points = [driver[3]] + fixed_points + [load[3] for load in loads]
                wire = wire_length(points)
                load = wire * WIRE_CAPACITANCE + fixed_cap
            else:
                pins = [driver[3]] + fixed_points
                wire = sum(min(distance(load[3], pin) for pin in pins) for load in loads)
                load = routed + wire * WIRE_CAPACITANCE + fixed_cap
            load += sum(timing.capacitance(load_pin[2], load_pin[1]) for load_pin in loads)
            return wire, load, timing.transition(driver[2], driver[1], in_slew, load)

        def evaluate(assign, final=False):
            """The nets of one assignment of nodes to spares, their buffers and
            slews. Buffers go first to the nets whose slew is worst."""
            def owner(key):
                if key[0] == "base":
                    return (key[1], place_of(key[1]))
                return (assign[key], (spares[assign[key]][1], spares[assign[key]][2]))

            def load_entry(key, pin):
                instance, place = owner(key)
                master = base.instances[key[1]][0] if key[0] == "base" else nodes[key]["master"]
                return (instance, pin, master, place, key)

            nets = []
            for source, readers in sorted(loads_of.items()):
                entries = [load_entry(key, pin) for key, pin in readers]
                if source[0] in ("gate", "flop"):
                    instance, place = owner(source)
                    nets.append({"kind": "new", "source": source, "base": None,
                                 "driver": (instance, nodes[source]["out"], nodes[source]["master"], place, source),
                                 "fixed": [], "fixed_cap": 0.0, "loads": entries})
                    continue
                by_net = {}
                for entry in entries:
                    by_net.setdefault(choose_tap(source[1], entry[3]), []).append(entry)
                for net, members in sorted(by_net.items()):
                    (instance, pin, master), points = base_net(net)[0]
                    nets.append({"kind": "base", "source": source, "base": net,
                                 "driver": (instance, pin, master, place_of(instance), ("base", instance)),
                                 "fixed": [p for p in points], "fixed_cap": base_net(net)[1], "loads": members,
                                 "routed": wire_caps.get(net)})
            clock = {}
            for name in change.new_registers:
                key = ("flop", name)
                entry = load_entry(key, "CLK")
                net, sink = leaf_of(name, entry[3])
                clock.setdefault(net, []).append(entry)
            for net, members in sorted(clock.items()):
                (instance, pin, master), points = base_net(net)[0]
                nets.append({"kind": "clock", "source": None, "base": net,
                             "driver": (instance, pin, master, place_of(instance), ("base", instance)),
                             "fixed": points, "fixed_cap": base_net(net)[1], "loads": members,
                             "routed": wire_caps.get(net)})

            # A net whose driver cannot carry its new load within the trigger
            # gets the free buf_8 that leaves the worse of its two slews lowest.
            taken = set(assign.values())
            order = []
            for index, net in enumerate(nets):
                net["buffer"] = None
                if net["kind"] == "clock" or no_buffers:
                    continue
                wire, load, slew = estimate(net["driver"], net["fixed"], net["fixed_cap"], net["loads"], driver_in_slew(net["driver"]),
                                            net.get("routed"))
                if slew > BUFFER_TRIGGER:
                    order.append((-slew, index))
            # A net with fewer buffers that serve it chooses first, so that a
            # weak spare's only buffer, its own group's, is not taken by a net
            # that has others; a net that none serves takes what is left.
            options = {}
            for slew, index in order:
                net = nets[index]
                scored = []
                for name, (master, x, y) in spares.items():
                    if master != BUFFER_CELL or name in taken or distance((x, y), net["driver"][3]) > BUFFER_SEARCH:
                        continue
                    stub = ("", "A", BUFFER_CELL, (x, y), None)
                    wire_in, load_in, slew_in = estimate(net["driver"], net["fixed"], net["fixed_cap"], [stub], driver_in_slew(net["driver"]),
                                                         net.get("routed"))
                    wire_out, load_out, slew_out = estimate((name, "X", BUFFER_CELL, (x, y), None), [], 0.0, net["loads"], slew_in)
                    scored.append((1000 * max(0.0, max(slew_in, slew_out) - TARGET_SLEW) + wire_in + wire_out,
                                   max(slew_in, slew_out) <= TARGET_SLEW, name))
                options[index] = sorted(scored)
            def serving(entry):
                count = sum(1 for option in options[entry[1]] if option[1])
                return (count == 0, count, entry)

            for slew, index in sorted(order, key=serving):
                free = [option for option in options[index] if option[2] not in taken]
                if free:
                    nets[index]["buffer"] = free[0][2]
                    taken.add(free[0][2])

            # slews in order of the nets' sources, each part of a net apart
            parts = []
            for index, net in enumerate(nets):
                if net["buffer"]:
                    place = (spares[net["buffer"]][1], spares[net["buffer"]][2])
                    parts.append({"net": index, "part": "in", "driver": net["driver"], "fixed": net["fixed"],
                                  "fixed_cap": net["fixed_cap"], "loads": [(net["buffer"], "A", BUFFER_CELL, place, None)],
                                  "routed": net.get("routed")})
                    parts.append({"net": index, "part": "out", "driver": (net["buffer"], "X", BUFFER_CELL, place, None),
                                  "fixed": [], "fixed_cap": 0.0, "loads": net["loads"]})
                else:
                    parts.append({"net": index, "part": "whole", "driver": net["driver"], "fixed": net["fixed"],
                                  "fixed_cap": net["fixed_cap"], "loads": net["loads"], "routed": net.get("routed")})
            arriving = {}
            done = 0
            for sweep in range(len(parts) + 1):
                for part in parts:
                    if "slew" in part:
                        continue
                    key = part["driver"][4]
                    if part["part"] == "out":
                        feed = [other for other in parts if other["net"] == part["net"] and other["part"] == "in"][0]
                        if "slew" not in feed:
                            continue
                        in_slew = feed["slew"]
                    elif key is not None and key[0] == "gate":
                        pins = [(key, pin) for pin, source in nodes[key]["reads"]]
                        if not all(pin in arriving for pin in pins):
                            continue
                        in_slew = max(arriving[pin] for pin in pins)
                    else:
                        in_slew = driver_in_slew(part["driver"])
                    part["input"] = in_slew
                    part["wire"], part["load"], part["slew"] = estimate(part["driver"], part["fixed"], part["fixed_cap"],
                                                                        part["loads"], in_slew, part.get("routed"))
                    for load in part["loads"]:
                        if load[4] is not None:
                            arriving[(load[4], load[1])] = part["slew"]
                    done += 1
                if done == len(parts):
                    break
            if done != len(parts):
                raise SystemExit("slew estimate: a loop among the patch's gates")
            cost = 0.0
            for part in parts:
                limit = timing.cell(part["driver"][2])[part["driver"][1]].max_capacitance
                part["over_capacitance"] = limit is not None and part["load"] > limit
                cost += 1000 * max(0.0, part["slew"] - TARGET_SLEW) + (1000 if part["over_capacitance"] else 0)
                cost += part["wire"]
            cost += BUFFER_COST * sum(1 for net in nets if net["buffer"])
            return cost, nets, parts

        # First choice: each end point's cone, in order of size, takes the group
        # nearest to the centre of what it joins; the kinds that group lacks
        # come from the groups nearest to it.
        assign = {}

        def cone_of(source, found):
            if source[0] == "gate" and source not in found:
                found.append(source)
                for pin, read in nodes[source]["reads"]:
                    cone_of(read, found)
            return found

        def fixed_point(source):
            if source[0] == "value":
                return driver_place(change.base_by_value[source[1]][0])
            return None

        cones = []
        for port, target in sorted(output_targets.items()):
            kind, instance, pin, base_instance = target
            source = source_of(mapped["ports"][port]["bits"][0])
            members = cone_of(source, [])
            if kind == "new register" and pin == "D":
                members.append(("flop", register_name(instance)))
            if not members:
                continue
            points = [anchors.get((instance, pin))]
            if kind != "new register":
                points.append(place_of(base_instance))
            for member in members:
                points.extend(fixed_point(read) for pin_name, read in nodes[member]["reads"])
            cones.append((-len(members), port, members, centre(points)))
        for name in change.new_registers:
            if ("flop", name) not in [member for cone in cones for member in cone[2]]:
                points = [anchors.get((register_instance[name], pin)) for pin in ("D", "RESET_B", "SET_B")]
                cones.append((0, name, [("flop", name)], centre(points)))

        def free_in(group, master):
            for name in groups[group]:
                if spares[name][0] == master and name not in assign.values():
                    return name
            return None

        for size, label, members, point in sorted(cones):
            members = [member for member in members if member not in assign]
            if not members:
                continue
            point = point or centre([(spares[name][1], spares[name][2]) for name in assign.values()]) or (0, 0)
            best = None
            for group, middle in group_centre.items():
                cost = distance(middle, point) * len(members)
                for member in members:
                    if free_in(group, nodes[member]["master"]) is None:
                        others = [distance(group_centre[other], middle) for other in groups
                                  if free_in(other, nodes[member]["master"])]
                        cost += min(others) if others else 1e9
                if best is None or cost < best[0]:
                    best = (cost, group)
            home = group_centre[best[1]]
            for member in members:
                choices = sorted((distance(group_centre[group], home), group) for group in groups
                                 if free_in(group, nodes[member]["master"]))
                if not choices:
                    raise SystemExit(f"no free spare {nodes[member]['master']} left for {member[1]}")
                assign[member] = free_in(choices[0][1], nodes[member]["master"])

        # Then every node moves to the free spare of its kind that lowers the
        # cost most, slew over the target first and wire length second, until
        # no move gains.
        cost = evaluate(assign)[0]
        print(f"first choice: cost {cost:.0f}")
        for round_number in range(12):
            moved = 0
            for key in sorted(nodes):
                here = (spares[assign[key]][1], spares[assign[key]][2])
                best = None
                for name, (master, x, y) in sorted(spares.items()):
                    if master != nodes[key]["master"] or name in assign.values() or distance((x, y), here) > MOVE_RANGE:
                        continue
                    trial = dict(assign)
                    trial[key] = name
                    trial_cost = evaluate(trial)[0]
                    if trial_cost < cost - 1.0 and (best is None or trial_cost < best[0]):
                        best = (trial_cost, name)
                if best:
                    assign[key] = best[1]
                    cost = best[0]
                    moved += 1
            print(f"round {round_number + 1}: {moved} moved, cost {cost:.0f}")
            if not moved:
                break
        cost, nets, parts = evaluate(assign)
        over = sum(1 for part in parts if part["slew"] > BOUND)
        return {"nodes": nodes, "assign": assign, "nets": nets, "parts": parts, "fixed_loads": fixed_loads,
                "leaf_of": leaf_of, "score": (over, cost)}

    # A base function whose driver cannot reach the patch within the bound
    # is tried once built anew from its fan-in, whose drivers may be
    # stronger or nearer, and once taken from a net of the opposite sense
    # through a spare inverter (a register's output has no fan-in to use);
    # each is kept where fewer nets pass the bound.
    print("mapping with every base function tapped")
    result = map_and_place()
    accepted = set()
    flipped = set()
    trials = []
    for part in sorted(result["parts"], key=lambda part: -part["slew"]):
        net = result["nets"][part["net"]]
        if part["slew"] > BOUND and net["kind"] == "base" and part["part"] != "out" and net["source"][0] == "value":
            if net["source"][1] not in trials:
                trials.append(net["source"][1])
    for value in trials:
        for way in ("fan-in", "opposite sense"):
            if way == "fan-in":
                change.avoid, change.flip = accepted | {value, ~value & change.mask}, set(flipped)
            else:
                change.avoid, change.flip = set(accepted), flipped | {value}
            print(f"mapping with {len(change.avoid) // 2} base functions built from their fan-in, "
                  f"{len(change.flip)} taken in the opposite sense")
            trial = map_and_place()
            if trial["score"] < result["score"]:
                result = trial
                accepted, flipped = set(change.avoid), set(change.flip)
            print(f"  {trial['score'][0]} nets over the bound, cost {trial['score'][1]:.0f}: "
                  + ("kept" if result is trial else "taken back"))
    change.avoid, change.flip = accepted, flipped
    if result["score"] != map_and_place()["score"]:
        raise SystemExit("the mapping does not repeat")
    result = map_and_place()
    nodes, assign, nets, parts = result["nodes"], result["assign"], result["nets"], result["parts"]
    fixed_loads, leaf_of = result["fixed_loads"], result["leaf_of"]

    # the plan: a new net for every node's output and buffer, then the pins
    used = {}
    plan = []
    new_nets = []
    record = {"endpoints": [], "spares": [], "taps": {}, "nets": []}
    output_net = {}
    # A new register's output net takes the register's name, so that the
    # sign-off's names (crossings, equivalence) find it as in the RTL. Its
    # brackets are escaped as the base's own nets have them, or the netlist
    # writer takes the name for a bit of an undeclared bus.
    for key in sorted(nodes):
        if nodes[key]["as"].startswith("register "):
            output_net[key] = re.sub(r"([\[\]])", r"\\\1", nodes[key]["as"].split(" ", 1)[1])
        else:
            output_net[key] = f"eco_net_{len(new_nets)}"
        new_nets.append(output_net[key])
        used[assign[key]] = nodes[key]["as"]
        plan.append(("connect", assign[key], nodes[key]["out"], output_net[key]))
        record["spares"].append({"spare": assign[key], "as": nodes[key]["as"], "cell": nodes[key]["master"]})
    part_name = {}
    for index, net in enumerate(nets):
        driven = net["base"] if net["base"] else output_net[net["source"]]
        part_name[(index, "whole")] = part_name[(index, "in")] = driven
        if net["buffer"]:
            buffered = f"eco_net_{len(new_nets)}"
            new_nets.append(buffered)
            part_name[(index, "out")] = buffered
            used[net["buffer"]] = f"buffer of {driven}"
            plan.append(("connect", net["buffer"], "A", driven))
            plan.append(("connect", net["buffer"], "X", buffered))
            record["spares"].append({"spare": net["buffer"], "as": f"buffer of {driven}", "cell": BUFFER_CELL})
            print(f"{driven}: driven on through {net['buffer']}")
        if net["base"]:
            record["taps"].setdefault(net["base"], {"net": net["base"]})
    for part in parts:
        for instance, pin, master, place, key in part["loads"]:
            if key is None:
                continue
            plan.append(("connect", instance, pin, part_name[(part["net"], part["part"])]))
            if key[0] == "base":
                kind = [entry[3] for entry in fixed_loads if entry[0] == key[1] and entry[1] == pin][0]
                record["endpoints"].append({"instance": instance, "pin": pin, "kind": kind,
                                            "net": part_name[(part["net"], part["part"])]})
            elif key[0] == "flop" and pin != "CLK":
                record["endpoints"].append({"instance": instance, "pin": pin, "kind": "new register"})
    for name in change.new_registers:
        spare = assign[("flop", name)]
        net, sink = leaf_of(name, (spares[spare][1], spares[spare][2]))
        record["taps"][f"{spare}/CLK"] = {"net": net, "distance_um": round(distance(sink, (spares[spare][1], spares[spare][2])), 1)}

    # the estimate of every new or changed net, worst first
    rows = []
    for part in parts:
        driver = part["driver"]
        rows.append((part["slew"], part_name[(part["net"], part["part"])], f"{driver[0]}/{driver[1]}",
                     re.sub(r"^sky130_fd_sc_hd__", "", driver[2]), part["wire"], part["load"], part["input"],
                     part["over_capacitance"]))
    rows.sort(key=lambda row: (-row[0], row[1]))
    with open(f"{out}/slew_estimate.txt", "w") as file:
        file.write(f"# slew at ss_100C_1v60 from placement, before routing; bound {BOUND} ns, limit {LIMIT} ns\n")
        file.write(f"{'net':34} {'driver':34} {'cell':10} {'wire um':>8} {'load pF':>8} {'input ns':>8} {'estimate':>9}\n")
        for slew, net, driver, cell, wire, load, in_slew, over in rows:
            file.write(f"{net:34} {driver:34} {cell:10} {wire:8.1f} {load:8.4f} {in_slew:8.3f} {slew:9.3f}\n")
    record["slew_estimate"] = [{"net": row[1], "driver": row[2], "wire_um": round(row[4], 1), "estimate_ns": round(row[0], 3)}
                               for row in rows]

    with open(f"{out}/endpoints.txt", "w") as file:
        for entry in record["endpoints"]:
            file.write(f"{entry['instance']}/{entry['pin']}\n")
    with open(f"{out}/plan.txt", "w") as file:
        for net in new_nets:
            file.write(f"net {net}\n")
        for step in plan:
            file.write(" ".join(step) + "\n")

    # how far each spare lies from the cells it now joins: the drivers of
    # its inputs and the loads of its output
    outputs_of = {}
    for step in plan:
        if step[2] in ("Y", "X", "Q"):
            outputs_of[step[3]] = step[1]
    for entry in record["spares"]:
        spot = spares[entry["spare"]][1:]
        joined = []
        for step in plan:
            if step[1] == entry["spare"] and step[2] not in ("Y", "X", "Q"):
                driver = outputs_of.get(step[3])
                if driver is None:
                    source = base.driver.get(step[3])
                    driver = source[0] if source and source[0] not in ("port", "assign") else None
                if driver:
                    joined.append(driver)
            elif step[1] == entry["spare"]:
                joined.extend(other[1] for other in plan if other[3] == step[3] and other[1] != entry["spare"])
        gaps = sorted(distance(place_of(instance), spot) for instance in joined if place_of(instance))
        entry["at_um"] = [round(spot[0], 2), round(spot[1], 2)]
        entry["nearest_um"] = round(gaps[0], 1) if gaps else None
        entry["farthest_um"] = round(gaps[-1], 1) if gaps else None
    record["new_registers"] = change.new_registers
    record["gone_registers"] = change.gone_registers
    record["changed"] = [list(map(str, t)) for t, net in targets]
    record["new_nets"] = new_nets
    record["tapped_nets"] = sorted({step[3] for step in plan if step[3] not in new_nets})
    json.dump(record, open(f"{out}/patch.json", "w"), indent=1)
    print(f"{len(used)} spare cells used, {len(new_nets)} new nets, {len(record['tapped_nets'])} base nets tapped")
    print(f"worst slew estimate {rows[0][0]:.3f} ns at ss on {rows[0][1]} ({rows[0][2]}), {len(rows)} nets")

    over = [row for row in rows if row[0] > BOUND or row[7]]
    if over:
        for row in over:
            print(f"FAIL  {row[1]}: slew estimate {row[0]:.3f} ns from {row[2]}"
                  + (", load over the driver's maximum capacitance" if row[7] else ""))
        raise SystemExit(f"slew estimate over the {BOUND} ns bound on {len(over)} nets: the patch is not routed")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    no_buffers = "--no-buffers" in arguments
    spef = [argument.split("=", 1)[1] for argument in arguments if argument.startswith("--spef=")]
    arguments = [argument for argument in arguments if argument != "--no-buffers" and not argument.startswith("--spef=")]
    if len(arguments) < 5 or len(spef) != 1:
        sys.exit(__doc__)
    main(spef[0], *arguments)
