# Run inside Yosys: yosys -q -y scripts/power_load_probe.py
# Environment: PROBE_RTL (source files, in order), PROBE_OUT (output folder).
import os
import sys

from pyosys import libyosys as ys

rtl = os.environ["PROBE_RTL"].split()
out = os.environ["PROBE_OUT"]
here = os.path.dirname(os.path.abspath(__file__))

design = ys.Design()
ys.run_pass(f"read_verilog -sv -lib {here}/power_load_stubs.v", design)
ys.run_pass("read_slang --top baradero_sce " + " ".join(rtl), design)
ys.run_pass("hierarchy -top baradero_sce", design)
ys.run_pass("proc", design)
ys.run_pass("opt", design)
ys.run_pass("memory", design)
ys.run_pass("opt", design)
ys.run_pass("flatten", design)
ys.run_pass("opt", design)

top = design.top_module()

# wires joined by the flattened connections, as one name for each net
parent = {}


def key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else ("const", str(bit.data))


def find(item):
    while parent.get(item, item) != item:
        item = parent[item]
    return item


for left, right in top.connections():
    for one, other in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        a, b = find(key(one)), find(key(other))
        if a != b:
            parent[a] = b


def canonical(signal):
    return tuple(find(key(bit)) for bit in signal.to_sigbit_vector())


# clock nets of the design and the port each comes from
domains = {}
for net, port in (("clk", "clk_core"), ("clk_core", "clk_core"), ("clk_adc", "clk_adc"),
                  ("clk_reg", "clk_reg"), ("clk_sleep", "clk_sleep")):
    domains[canonical(ys.SigSpec(top.wire(ys.IdString("\\" + net))))] = (net, port)

plain = {"$dff", "$adff"}
enabled = {"$dffe", "$adffe", "$sdffe", "$sdffce"}
reset_only = {"$sdff"}


def wire_name(signal):
    for bit in signal.to_sigbit_vector():
        if bit.wire is not None:
            return bit.wire.name.str().lstrip("\\")
    return "const"


def bit_of(signal):
    if signal.size() != 1:
        raise SystemExit(f"power_load_probe: {signal.size()}-bit control signal")
    return signal


def unit_of(name):
    name = name.replace("$flatten\\", "").lstrip("\\")
    return name.split(".")[0] if "." in name else "top"


registers = []
for cell in list(top.cells_.values()):
    kind = cell.type.str()
    if not cell.is_builtin_ff():
        continue
    if kind not in plain | enabled | reset_only:
        raise SystemExit(f"power_load_probe: register {cell.name.str()} of type {kind} is not counted")
    q = cell.getPort(ys.IdString("\\Q"))
    clock = cell.getPort(ys.IdString("\\CLK"))
    if canonical(clock) not in domains:
        raise SystemExit(f"power_load_probe: register {cell.name.str()} on clock net {wire_name(clock)}")
    index = len(registers)
    probe = top.addCell(ys.IdString(f"\\load_probe_{index}"), ys.IdString("\\sce_load_probe"))

    def param(name, value):
        probe.setParam(ys.IdString("\\" + name), ys.Const(value, 32))

    def flag(name):
        return cell.getParam(ys.IdString("\\" + name)).as_bool()

    param("INDEX", index)
    param("CLK_POLARITY", int(flag("CLK_POLARITY")))
    probe.setPort(ys.IdString("\\CLK"), bit_of(clock))
    high = ys.SigSpec(ys.State.S1, 1)
    low = ys.SigSpec(ys.State.S0, 1)
    if cell.hasPort(ys.IdString("\\EN")):
        probe.setPort(ys.IdString("\\EN"), bit_of(cell.getPort(ys.IdString("\\EN"))))
        param("EN_POLARITY", int(flag("EN_POLARITY")))
    else:
        probe.setPort(ys.IdString("\\EN"), high)
        param("EN_POLARITY", 1)
    # a synchronous reset that wins over the enable also loads the register
    if kind in ("$sdff", "$sdffe"):
        probe.setPort(ys.IdString("\\SRST"), bit_of(cell.getPort(ys.IdString("\\SRST"))))
        param("SRST_POLARITY", int(flag("SRST_POLARITY")))
    else:
        probe.setPort(ys.IdString("\\SRST"), low)
        param("SRST_POLARITY", 1)
    if kind in ("$adff", "$adffe"):
        probe.setPort(ys.IdString("\\ARST"), bit_of(cell.getPort(ys.IdString("\\ARST"))))
        param("ARST_POLARITY", int(flag("ARST_POLARITY")))
    else:
        probe.setPort(ys.IdString("\\ARST"), low)
        param("ARST_POLARITY", 1)
    name = wire_name(q)
    registers.append((index, unit_of(name), name, q.size(), kind,
                      "yes" if cell.hasPort(ys.IdString("\\EN")) else "no", *domains[canonical(clock)]))

# one probe on each clock port counts its cycles
ports = []
for port in ("clk_core", "clk_adc", "clk_reg", "clk_sleep"):
    index = len(registers) + len(ports)
    probe = top.addCell(ys.IdString(f"\\port_probe_{port}"), ys.IdString("\\sce_load_probe"))
    for name, value in (("INDEX", index), ("CLK_POLARITY", 1), ("EN_POLARITY", 1),
                        ("SRST_POLARITY", 1), ("ARST_POLARITY", 1)):
        probe.setParam(ys.IdString("\\" + name), ys.Const(value, 32))
    probe.setPort(ys.IdString("\\CLK"), ys.SigSpec(top.wire(ys.IdString("\\" + port))))
    probe.setPort(ys.IdString("\\EN"), ys.SigSpec(ys.State.S1, 1))
    probe.setPort(ys.IdString("\\SRST"), ys.SigSpec(ys.State.S0, 1))
    probe.setPort(ys.IdString("\\ARST"), ys.SigSpec(ys.State.S0, 1))
    ports.append((index, port))

# each macro's port 0: cycles with the chip select low, and of those with the write enable low
macros = []
for cell in list(top.cells_.values()):
    if cell.type.str() != "\\sky130_sram_2kbyte_1rw1r_32x512_8":
        continue
    index = len(registers) + len(ports) + len(macros)
    probe = top.addCell(ys.IdString(f"\\access_probe_{index}"), ys.IdString("\\sce_access_probe"))
    probe.setParam(ys.IdString("\\INDEX"), ys.Const(index, 32))
    for pin, port in (("CLK", "clk0"), ("CSB", "csb0"), ("WEB", "web0")):
        probe.setPort(ys.IdString("\\" + pin), bit_of(cell.getPort(ys.IdString("\\" + port))))
    name = cell.name.str().replace("$flatten\\", "").lstrip("\\")
    macros.append((index, name))

if not registers:
    raise SystemExit("power_load_probe: no registers found")

# the verilog writer has no expression for a bitwise mux
ys.run_pass("bwmuxmap", design)
ys.run_pass(f"write_verilog -noattr {out}/probed.v", design)
with open(f"{out}/registers.tsv", "w") as table:
    table.write("index\tunit\tregister\tbits\ttype\tenable\tclock_net\tclock_port\n")
    for row in registers:
        table.write("\t".join(str(field) for field in row) + "\n")
    for index, port in ports:
        table.write(f"{index}\tport\t{port}\t1\tport\tno\t{port}\t{port}\n")
    for index, name in macros:
        table.write(f"{index}\t{unit_of(name)}\t{name}\t32\tmacro\tno\tclk\tclk_core\n")
print(f"power_load_probe: {len(registers)} register cells, {sum(r[3] for r in registers)} bits, {len(macros)} macros")
