#!/usr/bin/env python3
"""Finds the change between a released layout's netlist and a new synthesis
netlist, and maps it onto the layout's free spare cells.

usage: eco_patch.py BASE.v BASE.def NEW.v OUT_DIR LIBERTY...

OUT_DIR gets patch.v (the new logic over the taps), plan.txt (the
connections that the layout step makes) and patch.json (what was found,
for the run record).
"""
import hashlib
import json
import os
import re
import subprocess
import sys

from eco_netlist import Netlist, Simulator, read_liberty, register_name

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
# A spare's weak output reaches about this far (um, half perimeter) at
# ss_100C_1v60 within the 0.5 ns slew limit; in run E1 a nand2_1 broke it
# at 268 um and an a21oi_1 at 254 um. Placement pays ten times for every
# micron beyond the reach, and a net still longer gets a buf_8.
BUFFER_REACH = 120.0
BUFFER_CELL = "sky130_fd_sc_hd__buf_8"
BUFFER_CELLS = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*)_\d+$")
INVERTER_CELLS = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")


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
        if best is None or best[0] >= len([cell for cell in cells if cell[0] == "cell"]):
            return None
        return (operator, old, best[1])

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
            if value in self.base_by_value:
                leaves[net] = ("tap", value)
                continue
            if (~value & self.mask) in self.base_by_value:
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


def main(base_path, def_path, new_path, out, *liberty):
    os.makedirs(out, exist_ok=True)
    library = read_liberty(liberty)
    base = Netlist(base_path)
    base.bind(library)
    new = Netlist(new_path)
    new.bind(library)
    places = read_def(def_path)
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

    used = {}
    plan = []
    new_nets = []
    record = {"endpoints": [], "spares": [], "taps": {}, "nets": []}

    def take_spare(cell, anchor, role):
        best = None
        for name, (master, x, y) in spares.items():
            if master != cell or name in used:
                continue
            gap = distance((x, y), anchor)
            if best is None or gap < best[0]:
                best = (gap, name)
        if best is None:
            raise SystemExit(f"no free spare {cell} left for {role}")
        used[best[1]] = role
        return best[1]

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

    # new registers take spare flops first, at their logic's centre
    flops = {}
    for name in change.new_registers:
        instance = [i for (k, i, p, b), n in targets if k == "new register" and register_name(i) == name][0]
        cell = new.instances[instance][0]
        anchor = anchors[(instance, "D")] or centre([anchors.get((instance, pin)) for pin in ("RESET_B", "SET_B")])
        family = re.sub(r"_\d+$", "", cell)
        masters = sorted({master for master, x, y in spares.values() if re.sub(r"_\d+$", "", master) == family})
        if not masters:
            raise SystemExit(f"register {name}: no spare of the {family} kind")
        spare = take_spare(masters[0], anchor, f"register {name}")
        flops[name] = spare
        record["spares"].append({"spare": spare, "as": f"register {name}", "cell": spares[spare][0]})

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
    for name, spare in flops.items():
        instance = [i for (k, i, p, b), n in targets if k == "new register" and register_name(i) == name][0]
        root = clock_root(new, new.instances[instance][1]["CLK"])
        leaves = leaves_by_root.get(root)
        if not leaves:
            raise SystemExit(f"register {name}: no clock leaf of {root} in the base")
        clock_leaves[name] = leaves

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

    # Gates take spares from the end points back, each at the centre of
    # what it drives and of the base nets it reads, so that a chain of
    # gates stays together.
    driven_by = {}
    readers = {}
    for name, entry in gates:
        driven_by[entry["connections"]["Y"][0]] = name
        for pin, bits in entry["connections"].items():
            if pin != "Y":
                readers.setdefault(bits[0], []).append(name)
    output_anchor = {}
    for port, target in output_targets.items():
        kind, instance, pin, base_instance = target
        if kind == "new register":
            spare = flops[register_name(instance)]
            output_anchor[mapped["ports"][port]["bits"][0]] = (spares[spare][1], spares[spare][2])
        else:
            output_anchor[mapped["ports"][port]["bits"][0]] = anchors[(instance, pin)]

    spare_of_gate = {}
    eco_index = 0
    gate_net = {}
    placed = {}
    pending = [name for name, entry in gates if entry["type"] != "$_BUF_"]
    while pending:
        ready = [name for name in pending
                 if all(reader in placed or reader not in pending
                        for reader in readers.get(mapped["cells"][name]["connections"]["Y"][0], []))]
        if not ready:
            raise SystemExit("loop in the mapped patch")
        name = sorted(ready)[0]
        pending.remove(name)
        entry = mapped["cells"][name]
        out_bit = entry["connections"]["Y"][0]
        points = [placed[reader] for reader in readers.get(out_bit, []) if reader in placed]
        if out_bit in output_anchor and output_anchor[out_bit]:
            points.append(output_anchor[out_bit])
        target = centre(points) or (0, 0)
        for pin, bits in entry["connections"].items():
            source = bit_net.get(bits[0]) if pin != "Y" else None
            if source and source[0] == "base":
                net = pick_tap(source[1], target)
                points.extend(net_places(base, net)[-1:])
            elif source and source[0] == "register":
                spare = flops[source[1]]
                points.append((spares[spare][1], spares[spare][2]))
        cell, pin_map = SPARE_GATES[entry["type"]]
        spare = take_spare(cell, centre(points) or (0, 0), f"gate {entry['type']}")
        placed[name] = (spares[spare][1], spares[spare][2])
        spare_of_gate[name] = spare
        net = f"eco_net_{eco_index}"
        eco_index += 1
        gate_net[out_bit] = net
        new_nets.append(net)
        plan.append(("connect", spare, pin_map["Y"], net))
        record["spares"].append({"spare": spare, "as": entry["type"].strip("$_"), "cell": cell})

    register_nets = {}
    for name, spare in flops.items():
        net = f"eco_net_{eco_index}"
        eco_index += 1
        register_nets[name] = net
        new_nets.append(net)
        plan.append(("connect", spare, "Q", net))

    def resolve(bit, anchor):
        """Net for one bit of the patch: a base net, a new gate's or register's."""
        if bit in ("0", "1"):
            raise SystemExit("constant inside the mapped patch")
        while driven_by.get(bit) and mapped["cells"][driven_by[bit]]["type"] == "$_BUF_":
            bit = mapped["cells"][driven_by[bit]]["connections"]["A"][0]
        if bit in gate_net:
            return gate_net[bit]
        source = bit_net.get(bit)
        if source is None:
            raise SystemExit(f"patch bit {bit} has no source")
        if source[0] == "base":
            net = pick_tap(source[1], anchor)
            record["taps"].setdefault(net, {"net": net})
            return net
        return register_nets[source[1]]

    for name, spare in spare_of_gate.items():
        entry = mapped["cells"][name]
        cell, pin_map = SPARE_GATES[entry["type"]]
        anchor = (spares[spare][1], spares[spare][2])
        for pin, bits in entry["connections"].items():
            if pin == "Y":
                continue
            plan.append(("connect", spare, pin_map[pin], resolve(bits[0], anchor)))

    # end points: a new register's pin on its spare, a changed pin reconnected
    for port, target in output_targets.items():
        kind, instance, pin, base_instance = target
        bit = mapped["ports"][port]["bits"][0]
        if kind == "new register":
            spare = flops[register_name(instance)]
            anchor = (spares[spare][1], spares[spare][2])
            plan.append(("connect", spare, pin, resolve(bit, anchor)))
        else:
            anchor = place_of(base_instance)
            net = resolve(bit, anchor)
            plan.append(("connect", base_instance, pin, net))
            record["endpoints"].append({"instance": base_instance, "pin": pin, "kind": kind, "net": net})
        if kind == "new register":
            record["endpoints"].append({"instance": flops[register_name(instance)], "pin": pin, "kind": kind})

    # Each spare in use then moves to a free spare of its kind where that
    # shortens its nets (and a flop's way to its clock leaf), until no move
    # gains: the first choice goes by end point, and one gate of each kind
    # per group spreads a cone.
    base_pins = {}

    def spot(instance):
        if instance in spares:
            return (spares[instance][1], spares[instance][2])
        return place_of(instance)

    def net_cost(net):
        members = [spot(step[1]) for step in plan if step[3] == net]
        if net.startswith("eco_net_"):
            span = (max(p[0] for p in members) - min(p[0] for p in members)
                    + max(p[1] for p in members) - min(p[1] for p in members))
            return span + 10 * max(0.0, span - BUFFER_REACH)
        if net not in base_pins:
            base_pins[net] = net_places(base, net)
        return sum(min([distance(pin, member) for pin in base_pins[net]] or [0.0]) for member in members)

    for round_number in range(6):
        moved = 0
        for name in sorted(used):
            nets = sorted({step[3] for step in plan if step[1] == name and step[2] != "CLK"})
            if not nets:
                continue
            register = [flop_name for flop_name, flop in flops.items() if flop == name]

            def clock_cost(instance):
                if not register:
                    return 0.0
                return min(distance(sink, spot(instance)) for net, sink in clock_leaves[register[0]])

            before = sum(net_cost(net) for net in nets) + clock_cost(name)
            here = spot(name)
            best = None
            for other, (master, x, y) in spares.items():
                if other in used or master != spares[name][0] or distance((x, y), here) > 400:
                    continue
                plan[:] = [(step[0], other if step[1] == name else step[1], step[2], step[3]) for step in plan]
                after = sum(net_cost(net) for net in nets) + clock_cost(other)
                plan[:] = [(step[0], name if step[1] == other else step[1], step[2], step[3]) for step in plan]
                if after < before - 1.0 and (best is None or after < best[0]):
                    best = (after, other)
            if best:
                other = best[1]
                plan[:] = [(step[0], other if step[1] == name else step[1], step[2], step[3]) for step in plan]
                used[other] = used.pop(name)
                for entry in record["spares"] + record["endpoints"]:
                    if entry.get("spare") == name:
                        entry["spare"] = other
                    if entry.get("instance") == name:
                        entry["instance"] = other
                for flop_name, flop in list(flops.items()):
                    if flop == name:
                        flops[flop_name] = other
                moved += 1
        if not moved:
            break

    # each new register's clock: the nearest leaf of its own root and sense
    for name, spare in flops.items():
        net, sink = min(clock_leaves[name], key=lambda entry: distance(entry[1], spot(spare)))
        plan.append(("connect", spare, "CLK", net))
        record["taps"][f"{spare}/CLK"] = {"net": net, "distance_um": round(distance(sink, spot(spare)), 1)}

    # A net that the change stretches beyond the reach of a spare's weak
    # output, or a base net that gets a far new load, is driven through the
    # nearest free buf_8, so that slew and load stay within their limits.
    outputs = {step[3]: step for step in plan if step[2] in ("Y", "X", "Q")}
    index = eco_index
    stretched = []
    for net in sorted({step[3] for step in plan}):
        loads = [step for step in plan if step[3] == net and step[2] not in ("Y", "X", "Q", "CLK")]
        if not loads or any(step[2] == "CLK" for step in plan if step[3] == net):
            continue
        load_places = [spot(step[1]) for step in loads]
        if net in outputs:
            near = spot(outputs[net][1])
            points = [near] + load_places
            span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        else:
            pins = net_places(base, net)
            if not pins:
                continue
            span = max(min(distance(pin, load) for pin in pins) for load in load_places)
            middle = centre(load_places)
            near = min(pins, key=lambda pin: distance(pin, middle))
        if span > BUFFER_REACH:
            stretched.append((span, net, loads, load_places, near))
    # the longest first; the buffer stands where the weak wire to it and its
    # own wire to the loads are shortest together
    # Where the buffers within the reach are taken, a base net takes the
    # nearest free one within twice the reach: its driver already drives the
    # base's own wire, and in run E1 on the release 1.3 layout two tapped base
    # nets left unbuffered reached 0.66 and 0.70 ns. A spare's weak output
    # does not: sent so far, one reached 1.18 ns.
    for span, net, loads, load_places, near in sorted(stretched, reverse=True):
        best = None
        for limit in (BUFFER_REACH,) if net in outputs else (BUFFER_REACH, 2 * BUFFER_REACH):
            for name, (master, x, y) in spares.items():
                if master != BUFFER_CELL or name in used:
                    continue
                weak = distance((x, y), near)
                if weak > limit:
                    continue
                points = [(x, y)] + load_places
                strong = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
                cost = weak + strong if limit == BUFFER_REACH else weak
                if best is None or cost < best[0]:
                    best = (cost, name)
            if best is not None:
                break
        if best is None:
            print(f"{net}: spans {span:.0f} um, over {BUFFER_REACH:.0f}, and no free buf_8 within {2 * BUFFER_REACH:.0f} um of its driver")
            continue
        chain = [(best[1], "A", "X", BUFFER_CELL)]
        source = net
        for buffer, pin_in, pin_out, cell in chain:
            used[buffer] = f"buffer of {net}"
            driven = f"eco_net_{index}"
            index += 1
            new_nets.append(driven)
            plan.append(("connect", buffer, pin_in, source))
            plan.append(("connect", buffer, pin_out, driven))
            record["spares"].append({"spare": buffer, "as": f"buffer of {net}", "cell": cell})
            source = driven
        for at, step in enumerate(plan):
            if step in loads:
                plan[at] = (step[0], step[1], step[2], source)
        for entry in record["endpoints"]:
            if entry.get("net") == net:
                entry["net"] = source
        print(f"{net}: spans {span:.0f} um, driven through {' and '.join(link[0] for link in chain)}")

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
    record["tapped_nets"] = sorted({step[3] for step in plan if not step[3].startswith("eco_net_")})
    json.dump(record, open(f"{out}/patch.json", "w"), indent=1)
    print(f"{len(used)} spare cells used, {len(new_nets)} new nets, {len(record['tapped_nets'])} base nets tapped")


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
