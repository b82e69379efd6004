#!/usr/bin/env python3
"""Write the gating monitor for the workload run from the RTL.

The design is elaborated by Yosys (read_slang) with the clock gate and the
memory wrapper kept as black boxes, so that every gate and macro is found with
its instance path. The monitor is bound into the bench top and counts, for
each macro and each register group, the clock edges against the enable.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

GATE = "sce_clock_gate"
MEMORY = "sce_sram_512x32"
ROOT_GATE = "u_core_gate"

STUBS = """module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1,
  output [31:0] dout1);
endmodule
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
"""


def fail(message):
    print(f"gating_monitor: {message}", file=sys.stderr)
    sys.exit(1)


def elaborate(rtl_dir, files, top, out_dir):
    stubs = out_dir / "kit_stubs.sv"
    stubs.write_text(STUBS)
    netlist = out_dir / "elaborated.json"
    sources = " ".join(str(rtl_dir / name) for name in files)
    script = (f"read_slang --top {top} --blackboxed-module {GATE} --blackboxed-module {MEMORY} {stubs} {sources}; "
              f"proc; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail("elaboration failed:\n" + result.stdout + result.stderr)
    return json.loads(netlist.read_text())["modules"][top]


def public(name):
    return "$" not in name


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if not public(name):
            continue
        wide = len(net["bits"]) > 1
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
                if wide:
                    names.setdefault(("bit", bit), []).append(f"{name}[{index}]")
    return names


def single_bit(cell, port):
    bits = cell["connections"].get(port, [])
    if len(bits) != 1 or not isinstance(bits[0], int):
        return None
    return bits[0]


def macro_clock(rtl_dir):
    text = (rtl_dir / "rtl" / f"{MEMORY}.sv").read_text()
    match = re.search(r"^\s*(sky130_sram_\w+)\s+(\w+)\s*\(", text, re.M)
    if not match:
        fail(f"no macro instance in {MEMORY}")
    return f"{match.group(2)}.clk0"


def find_gating(module):
    names = net_names(module)
    memories = []
    groups = []
    registers = {}

    for name, cell in module["cells"].items():
        if cell["type"] == MEMORY:
            memories.append(name)
        if "dff" in cell["type"] and "CLK" in cell["connections"]:
            clock = single_bit(cell, "CLK")
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int) and bit in names:
                    registers.setdefault(clock, set()).add(bit)

    for name, cell in module["cells"].items():
        if cell["type"] != GATE or name == ROOT_GATE:
            continue
        scope, _, instance = name.rpartition(".")
        match = re.fullmatch(r"u_(\w+)_gate", instance)
        if not match:
            fail(f"gate {name} is not named u_<group>_gate")
        group = match.group(1)
        prefix = scope + "." if scope else ""
        ports = {}
        for port, expected in (("enable", f"{prefix}{group}_load"), ("gclk", f"{prefix}clk_{group}"), ("clk", None),
                               ("test_enable", None)):
            bit = single_bit(cell, port)
            candidates = names.get(bit, []) + names.get(("bit", bit), []) if bit is not None else []
            if expected is None:
                if not candidates:
                    fail(f"gate {name}: no named net on its {port} pin")
                ports[port] = sorted(candidates, key=len)[0]
            elif expected in candidates:
                ports[port] = expected
            elif port == "gclk" and (numbered := re.fullmatch(r"(\w*?)(\d+)", group)) \
                    and f"{prefix}clk_{numbered.group(1)}[{numbered.group(2)}]" in candidates:
                # a numbered group may take its bit of a clock vector
                ports[port] = f"{prefix}clk_{numbered.group(1)}[{numbered.group(2)}]"
            else:
                fail(f"gate {name}: {port} is not connected to {expected}")
        state = sorted({sorted(names[bit], key=len)[0] for bit in registers.get(single_bit(cell, "gclk"), ())})
        if not state:
            fail(f"gate {name}: no register is clocked by {ports['gclk']}")
        groups.append({"path": name, "group": group, "clk": ports["clk"], "load": ports["enable"],
                       "gclk": ports["gclk"], "open": ports["test_enable"], "state": state,
                       "width": sum(len(module["netnames"][net]["bits"]) for net in state)})

    if not memories:
        fail(f"no {MEMORY} instance in the design")
    return sorted(memories), sorted(groups, key=lambda item: item["path"])


def write_monitor(path, dut, memories, groups, clock_pin):
    def ref(name):
        return f"{dut}.{name}"

    lines = ["module gating_monitor;", ""]
    lines.append(f"  longint memory_core [{len(memories)}];")
    for counter in ("access", "writes", "edges", "idle"):
        lines.append(f"  longint memory_{counter} [{len(memories)}];")
    if groups:
        for counter in ("core", "load", "edges", "outside", "idle"):
            lines.append(f"  longint group_{counter} [{len(groups)}];")
    lines.append("")

    # cs, we and the load are held as the gate's latch holds its enable
    for index, memory in enumerate(memories):
        clk = ref(f"{memory}.clk")
        lines += [
            f"  // {memory}",
            f"  logic memory_cs_{index};",
            f"  logic memory_we_{index};",
            "",
            f"  always_latch if (!{clk}) begin",
            f"    memory_cs_{index} = {ref(memory + '.cs')};",
            f"    memory_we_{index} = {ref(memory + '.we')};",
            "  end",
            "",
            f"  always @(posedge {clk}) begin",
            f"    memory_core[{index}]++;",
            f"    if (memory_cs_{index}) memory_access[{index}]++;",
            f"    if (memory_cs_{index} && memory_we_{index}) memory_writes[{index}]++;",
            "  end",
            "",
            f"  always @(posedge {ref(memory + '.' + clock_pin)}) begin",
            f"    memory_edges[{index}]++;",
            f"    if (!memory_cs_{index}) memory_idle[{index}]++;",
            "  end",
            "",
        ]

    for index, group in enumerate(groups):
        clk = ref(group["clk"])
        state = ", ".join(ref(name) for name in group["state"])
        width = group["width"]
        lines += [
            f"  // {group['path']}",
            f"  logic group_load_{index};",
            f"  logic group_open_{index};",
            f"  logic [{width - 1}:0] group_state_{index};",
            f"  logic [{width - 1}:0] group_before_{index};",
            f"  bit group_pending_{index};",
            "",
            f"  assign group_state_{index} = {{>>{{{state}}}}};",
            "",
            f"  always_latch if (!{clk}) group_load_{index} = {ref(group['load'])};",
            f"  always_latch if (!{clk}) group_open_{index} = {ref(group['open'])};",
            "",
            f"  always @(posedge {clk}) begin",
            f"    if (!group_open_{index}) group_core[{index}]++;",
            f"    if (!group_open_{index} && group_load_{index}) group_load[{index}]++;",
            "  end",
            "",
            f"  always @(posedge {ref(group['gclk'])}) begin",
            f"    if (!group_open_{index}) begin",
            f"      group_edges[{index}]++;",
            f"      if (!group_load_{index}) group_outside[{index}]++;",
            f"      group_pending_{index} = 1'b1;",
            "    end",
            "  end",
            "",
            f"  always @(negedge {clk}) begin",
            f"    if (group_pending_{index} && group_state_{index} == group_before_{index}) group_idle[{index}]++;",
            f"    group_pending_{index} = 1'b0;",
            f"    group_before_{index} = group_state_{index};",
            "  end",
            "",
        ]

    lines.append("  final begin")
    for index, memory in enumerate(memories):
        lines.append(f'    $display("gating memory {memory} core %0d access %0d write %0d edges %0d idle %0d", '
                     f"memory_core[{index}], memory_access[{index}], memory_writes[{index}], "
                     f"memory_edges[{index}], memory_idle[{index}]);")
    for index, group in enumerate(groups):
        lines.append(f'    $display("gating group {group["path"]} core %0d load %0d edges %0d outside %0d idle %0d", '
                     f"group_core[{index}], group_load[{index}], group_edges[{index}], "
                     f"group_outside[{index}], group_idle[{index}]);")
    lines.append('    $display("gating monitor end");')
    lines += ["  end", "", "endmodule", "", "bind baradero_sce_tb gating_monitor u_gating_monitor ();", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", default=".", type=pathlib.Path)
    parser.add_argument("--out-dir", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(pathlib.Path("design.json").read_text())
    bench = pathlib.Path(design["bench"]["files"][-1]).read_text()
    match = re.search(rf"^\s*{design['top']}\s+(\w+)\s*\(", bench, re.M)
    if not match:
        fail(f"no {design['top']} instance in the bench")
    dut = f"{design['bench']['top']}.{match.group(1)}"

    args.out_dir.mkdir(parents=True, exist_ok=True)
    module = elaborate(args.rtl_dir, design["files"], design["top"], args.out_dir)
    memories, groups = find_gating(module)
    write_monitor(args.out_dir / "gating_monitor.sv", dut, memories, groups, macro_clock(args.rtl_dir))

    with open(args.out_dir / "manifest.txt", "w") as manifest:
        for memory in memories:
            manifest.write(f"memory {memory}\n")
        for group in groups:
            manifest.write(f"group {group['path']} {group['width']} {' '.join(group['state'])}\n")
    print(f"{len(memories)} macros, {len(groups)} register groups")


if __name__ == "__main__":
    main()
