import argparse
import collections
import json
import os
import re
import sys
import tomllib

LIBERTY = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_PORTS = ("clk_core", "clk_adc", "clk_reg", "clk_sleep")
TREE_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|sdlclkp|dlclkp)_\d+$")
UNITS = ("u_gi_corr", "u_time_filter", "u_farrow", "u_cpilot", "u_freq_interp", "u_rotator",
         "u_sequencer", "u_regs", "u_adc_fifo", "u_equalizer", "u_lock")


def fail(message):
    sys.exit(f"power_split: {message}")


def table(header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out.append(rule)
    out.append(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


def mw(value):
    return f"{value * 1e3:.2f}"


# power of each instance, in W

def read_instances(path):
    power = {}
    with open(path) as lines:
        if next(lines).split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_groups(path):
    groups = {}
    for line in open(path):
        if line.startswith("GROUP "):
            _, group, name = line.split()
            groups.setdefault(name, set()).add(group)
    if not groups:
        fail(f"{path}: no GROUP lines")
    return groups


def group_of(name, cell, groups):
    if cell == MACRO:
        return "macro"
    if "clock" in groups.get(name, ()):
        return "clock"
    if "sequential" in groups.get(name, ()):
        return "sequential"
    return "combinational"


# pin directions of the standard cells and the macro

def read_directions(path):
    directions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            directions[cell] = {}
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
        if found and cell and pin:
            directions[cell][pin] = found.group(1)
            pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    instances = {}
    instance = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for statement in re.finditer(r"[^;]*;", body):
        words = statement.group(0).split()
        if not words or words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not read")
        found = instance.fullmatch(statement.group(0))
        if not found:
            fail(f"{path}: unparsed statement {statement.group(0)[:80]!r}")
        cell, name, pins = found.groups()
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
    return instances


class Graph:
    def __init__(self, instances, directions):
        self.instances = instances
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.outputs = {}
        for name, (cell, pins) in instances.items():
            known = directions.get(cell)
            if known is None:
                if cell == MACRO:
                    known = {"dout0": "output", "dout1": "output"}
                elif pins:
                    fail(f"no pin directions for {cell}")
            outs = []
            for pin, net in pins.items():
                direction = known.get(pin, "input") if cell == MACRO else known.get(pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = name
                    outs.append(net)
                else:
                    self.loads[net].append((name, pin))
            self.outputs[name] = outs


def unit_of(name):
    return name.split(".")[0] if "." in name else None


# clock tree from one port: every tree cell with its level, and the sinks at each level

def trace_tree(graph, port):
    levels = {}
    sinks = collections.Counter()
    leaf_sinks = collections.defaultdict(list)
    frontier = [(port, 0, None)]
    while frontier:
        net, level, parent = frontier.pop()
        for name, pin in graph.loads.get(net, ()):
            cell = graph.instances[name][0]
            gate = cell.endswith(("sdlclkp_4", "dlclkp_1", "dlclkp_2", "dlclkp_4", "sdlclkp_1", "sdlclkp_2"))
            if TREE_CELL.match(cell) and (not gate or pin == "CLK"):
                if name in levels:
                    fail(f"{name} is reached twice in the tree of {port}")
                levels[name] = level + 1
                outs = graph.outputs[name]
                if not outs:
                    sinks[(level + 1, "load cell")] += 1
                for out in outs:
                    frontier.append((out, level + 1, name))
            else:
                kind = "macro" if cell == MACRO else ("register" if pin in ("CLK", "CLK_N", "GATE") else "logic")
                sinks[(level, kind)] += 1
                if parent is not None:
                    leaf_sinks[parent].append(name)
    return levels, sinks, leaf_sinks


def read_activity(path):
    activity = {}
    setter = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        found = setter.match(line.strip())
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_loads(registers_path, loads_path):
    registers = {}
    with open(registers_path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        for line in lines:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            registers[int(row["index"])] = row
    counts = {}
    accesses = {}
    passed = False
    for line in open(loads_path):
        if line.startswith("LOAD "):
            _, index, loads, edges = line.split()
            counts[int(index)] = (int(loads), int(edges))
        elif line.startswith("ACCESS "):
            _, index, access, writes, edges = line.split()
            accesses[int(index)] = (int(access), int(writes), int(edges))
        elif line.startswith("BENCH PASS"):
            passed = True
    if not passed:
        fail(f"{loads_path}: the workload run did not pass")
    missing = [index for index, row in registers.items() if row["type"] != "macro" and index not in counts]
    missing += [index for index, row in registers.items() if row["type"] == "macro" and index not in accesses]
    if missing:
        fail(f"{loads_path}: no count for {len(missing)} probes, first {registers[missing[0]]['register']}")
    return registers, counts, accesses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--whatif", help="instances.tsv of the gated what-if, when it has been run")
    parser.add_argument("--write-whatif", help="write the activity overrides of the what-if here")
    args = parser.parse_args()
    out = []

    report = json.load(open(f"{args.signoff}/report.json"))["figures"]
    power = read_instances(f"{args.signoff}/power/instances.tsv")
    groups = read_groups(f"{args.signoff}/power/clocks.log")
    with open("signoff/baradero_sce.limits.toml", "rb") as limits:
        macro_mw = tomllib.load(limits)["power"]["macro_mw"][MACRO]

    # 1. groups
    split = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    group_of_instance = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        group = group_of(name, cell, groups)
        group_of_instance[name] = group
        for i, value in enumerate((internal, switching, leakage, total)):
            split[group][i] += value
    macros = [name for name, row in power.items() if row[0] == MACRO]
    checks = {"macro": report["macro_power_mw"] - macro_mw * len(macros), "sequential": report["sequential_power_mw"],
              "clock": report["clock_power_mw"], "combinational": report["combinational_power_mw"]}
    for group, figure in checks.items():
        if abs(split[group][3] * 1e3 - figure) > 1e-3:
            fail(f"group {group}: {split[group][3] * 1e3:.4f} mW here, {figure:.4f} mW in the report")
    own = sum(row[3] for row in split.values())
    rows = []
    names = {"macro": "Macros (Liberty view)", "sequential": "Sequential", "clock": "Clock network",
             "combinational": "Combinational"}
    for group in ("macro", "sequential", "clock", "combinational"):
        internal, switching, leakage, total = split[group]
        rows.append([names[group], mw(internal), mw(switching), mw(leakage), mw(total), f"{total / own * 100:.1f}%"])
    rows.append(["Design's own", mw(sum(r[0] for r in split.values())), mw(sum(r[1] for r in split.values())),
                 mw(sum(r[2] for r in split.values())), mw(own), "100%"])
    rows.append([f"Active SRAM allowance ({len(macros)} x {macro_mw:g} mW)", "", "", "", f"{macro_mw * len(macros):.2f}", ""])
    rows.append(["Sign-off total", "", "", "", f"{report['power_mw']:.2f}", ""])
    out.append("Split by group (mW)")
    out.append("")
    table(["Group", "Internal", "Switching", "Leakage", "Total", "Share"], rows, out)

    # netlist for units and trees
    directions = read_directions(LIBERTY)
    graph = Graph(read_netlist(f"{args.signoff}/layout/final.v"), directions)
    missing = set(power) - set(graph.instances)
    physical = [name for name in missing if power[name][0].split("__")[-1].startswith(("fill", "tapvpwr", "decap"))]
    if set(missing) - set(physical):
        fail(f"{len(set(missing) - set(physical))} powered instances are not in the netlist")

    # 2. clock trees
    tree_level = {}
    tree_rows = []
    leaf_sinks_all = {}
    for port in CLOCK_PORTS:
        levels, sinks, leaf_sinks = trace_tree(graph, port)
        leaf_sinks_all.update(leaf_sinks)
        for name, level in levels.items():
            tree_level[name] = (port, level)
        depth = max(list(levels.values()) + [level for level, _ in sinks])
        for level in range(0, depth + 1):
            cells = [name for name, at in levels.items() if at == level]
            kinds = collections.Counter(graph.instances[name][0].split("__")[1] for name in cells)
            internal = sum(power[name][1] + power[name][3] for name in cells)
            switching = sum(power[name][2] for name in cells)
            reached = ", ".join(f"{count} {kind}s" for (at, kind), count in sorted(sinks.items()) if at == level)
            label = "port net" if level == 0 else ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
            tree_rows.append([port, level, len(cells) or "", label, mw(internal) if cells else "",
                              mw(switching) if cells else "", mw(internal + switching) if cells else "", reached or ""])
    clock_group = {name for name, group in group_of_instance.items() if group == "clock"}
    traced = set(tree_level)
    out.append("Clock trees by level (mW)")
    out.append("")
    table(["Clock", "Level", "Cells", "Cells by kind", "Cells' internal and leakage", "Driven nets' switching",
           "Total", "Sinks on the level's nets"], tree_rows, out)
    only_group = clock_group - traced
    only_tree = traced - clock_group
    out.append(f"Tree cells traced: {len(traced)}, {mw(sum(power[n][4] for n in traced))} mW. "
               f"Clock group: {len(clock_group)}, {mw(sum(power[n][4] for n in clock_group))} mW. "
               f"In the group only: {len(only_group)} ({mw(sum(power[n][4] for n in only_group))} mW: "
               f"{', '.join(sorted(only_group)[:6])}). In the trees only: {len(only_tree)} "
               f"({mw(sum(power[n][4] for n in only_tree))} mW).")
    out.append("")

    # 1b. units; top-level cells outside the trees go to the unit that most of their loads belong to
    unit = {}
    for name in power:
        if name in tree_level and unit_of(name) is None:
            unit[name] = "top-level clock trees"
        elif unit_of(name):
            unit[name] = unit_of(name)
    pending = [name for name in power if name not in unit and name in graph.instances]
    for _ in range(20):
        left = []
        for name in pending:
            votes = collections.Counter()
            for net in graph.outputs[name]:
                for load, _ in graph.loads.get(net, ()):
                    if load in unit and unit[load] != "top-level clock trees":
                        votes[unit[load]] += 1
            if not graph.outputs[name]:
                for pin, net in graph.instances[name][1].items():
                    driver = graph.driver.get(net)
                    if driver in unit:
                        votes[unit[driver]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name in power:
        if name not in unit:
            unit[name] = "top level, other"
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    cells_by_unit = collections.Counter()
    moved = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in power.items():
        by_unit[unit[name]][group_of_instance[name]] += total
        by_unit[unit[name]]["leakage"] += leakage
        by_unit[unit[name]]["total"] += total
        cells_by_unit[unit[name]] += 1
        if unit_of(name) is None and unit[name] in UNITS:
            moved[unit[name]] += total
    rows = []
    order = sorted(by_unit, key=lambda key: -by_unit[key]["total"])
    for key in order:
        values = by_unit[key]
        rows.append([f"``{key}``" if key.startswith("u_") else key, f"{cells_by_unit[key]:,}", mw(values["macro"]),
                     mw(values["sequential"]), mw(values["clock"]), mw(values["combinational"]),
                     mw(values["leakage"]), mw(values["total"]), mw(moved[key]) if key in moved else ""])
    out.append("Split by unit (mW)")
    out.append("")
    table(["Unit", "Cells", "Macros", "Sequential", "Clock", "Combinational", "of it leakage", "Total",
           "of it top-level cells"], rows, out)

    # 3. macro access
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    registers, counts, accesses = read_loads(args.registers, args.loads)
    port_cycles = {row["register"]: counts[index][1] for index, row in registers.items() if row["type"] == "port"}
    core_cycles = port_cycles["clk_core"]
    simulated = {row["register"]: accesses[index] for index, row in registers.items() if row["type"] == "macro"}
    rows = []
    macro_saving = 0.0
    for name in sorted(macros):
        csb = activity.get(f"{name}.csb0")
        web = activity.get(f"{name}.web0")
        if csb is None or web is None:
            fail(f"no activity for {name}.csb0 or web0")
        wrapper = name.rsplit(".", 1)[0]
        if name not in simulated:
            fail(f"no access probe for {name}")
        access, writes, edges = simulated[name]
        share = 1 - csb[1]
        clock_internal = power[name][1]
        macro_saving += clock_internal * (1 - access / core_cycles)
        rows.append([f"``{wrapper}``", f"{share * 100:.2f}%", f"{(1 - web[1]) * 100:.2f}%", f"{access:,}",
                     f"{access / core_cycles * 100:.2f}%", f"{writes / access * 100:.1f}%" if access else "none",
                     mw(clock_internal)])
    out.append(f"Macro access in the workload run ({core_cycles:,} core cycles)")
    out.append("")
    table(["Macro", "csb0 low (activity)", "web0 low (activity)", "Accesses (simulated)", "Access rate",
           "Writes of accesses", "Internal power"], rows, out)

    # 4. load shares
    unit_rows = collections.defaultdict(lambda: [0, 0, 0.0])
    named = collections.defaultdict(lambda: [None, 0, 0, 0, None])
    for index, row in registers.items():
        if row["type"] in ("port", "macro"):
            continue
        loads, edges = counts[index]
        bits = int(row["bits"])
        cycles = port_cycles[row["clock_port"]]
        share = loads / cycles if cycles else 0.0
        entry = unit_rows[row["unit"]]
        entry[0] += bits
        entry[1] += bits if row["enable"] == "yes" else 0
        entry[2] += bits * share
        group = named[row["register"]]
        group[0] = row["unit"]
        group[1] += bits
        group[2] += loads * bits
        group[3] = cycles
        group[4] = row["clock_port"]
    rows = []
    for key in sorted(unit_rows, key=lambda key: -unit_rows[key][0]):
        bits, gated, weighted = unit_rows[key]
        rows.append([f"``{key}``", f"{bits:,}", f"{gated:,}", f"{weighted / bits * 100:.1f}%"])
    total_bits = sum(entry[0] for entry in unit_rows.values())
    rows.append(["All", f"{total_bits:,}", f"{sum(e[1] for e in unit_rows.values()):,}",
                 f"{sum(e[2] for e in unit_rows.values()) / total_bits * 100:.1f}%"])
    out.append("Load share by unit")
    out.append("")
    table(["Unit", "Register bits", "Bits with an enable", "Mean load share"], rows, out)
    rows = []
    for name, (key, bits, weighted, cycles, port) in sorted(named.items(), key=lambda item: -item[1][1])[:15]:
        rows.append([f"``{name}``", bits, f"{weighted / bits:,.0f}", f"{cycles:,} ({port})",
                     f"{weighted / bits / cycles * 100:.1f}%"])
    out.append("Largest register groups")
    out.append("")
    table(["Register", "Bits", "Cycles loaded", "Clock cycles", "Load share"], rows, out)
    out.append(f"Clock cycles of the run: " + ", ".join(f"{port} {port_cycles[port]:,}" for port in CLOCK_PORTS) + ".")
    out.append("")

    # share of each final-netlist register from its RTL name
    def rtl_name(instance):
        base = re.sub(r"\$.*$", "", instance)
        return re.sub(r"(\[\d+\])+$", "", base)

    shares = {name: (weighted / bits / cycles if cycles else 0.0) for name, (_, bits, weighted, cycles, _) in named.items()}
    unit_share = {key: entry[2] / entry[0] for key, entry in unit_rows.items()}

    def register_share(instance):
        name = rtl_name(instance)
        if name in shares:
            return shares[name], True
        return unit_share.get(unit_of(instance) or "", 1.0), False

    if args.write_whatif:
        matched = unmatched = 0
        with open(args.write_whatif, "w") as overrides:
            for name in macros:
                access = simulated[name][0] / core_cycles
                rate, duty = activity[f"{name}.clk0"]
                overrides.write(f"{name}.clk0 {rate * access:.6g} {duty}\n")
            for name, (cell, pins) in graph.instances.items():
                if group_of_instance.get(name) != "sequential" or cell == MACRO or "CLK" not in pins:
                    continue
                share, found = register_share(name)
                matched += found
                unmatched += not found
                rate, duty = activity[f"{name}.CLK"]
                overrides.write(f"{name}.CLK {rate * min(share, 1.0):.6g} {duty}\n")
        out.append(f"What-if activity written: {len(macros)} macro clocks, {matched} register clocks by their own "
                   f"group's share, {unmatched} by their unit's mean.")
        out.append("")

    # 5. estimate
    leaf_saving = 0.0
    leaf_power = 0.0
    for name, sinks in leaf_sinks_all.items():
        registers_here = [sink for sink in sinks if group_of_instance.get(sink) == "sequential"
                          and graph.instances[sink][0] != MACRO]
        if not registers_here or len(registers_here) != len(sinks):
            continue
        mean = sum(min(register_share(sink)[0], 1.0) for sink in registers_here) / len(registers_here)
        leaf_power += power[name][4]
        leaf_saving += power[name][4] * (1 - mean)
    out.append(f"Estimate, macro clocks gated by access: {mw(macro_saving)} mW of the macros' internal power.")
    out.append(f"Estimate, leaf tree cells whose sinks are all registers: {mw(leaf_power)} mW, "
               f"{mw(leaf_saving)} mW of it idle by their sinks' load shares.")
    if args.whatif:
        gated = read_instances(args.whatif)
        before = collections.defaultdict(float)
        after = collections.defaultdict(float)
        for name, row in power.items():
            before[group_of_instance[name]] += row[4]
            after[group_of_instance[name]] += gated[name][4]
        out.append("")
        rows = [[names[g], mw(before[g]), mw(after[g]), mw(before[g] - after[g])]
                for g in ("macro", "sequential", "clock", "combinational")]
        rows.append(["Design's own", mw(sum(before.values())), mw(sum(after.values())),
                     mw(sum(before.values()) - sum(after.values()))])
        out.append("What-if: macro and register clock pins at their access and load shares (mW)")
        out.append("")
        table(["Group", "S10", "What-if", "Less"], rows, out)
        before_unit = collections.defaultdict(float)
        after_unit = collections.defaultdict(float)
        for name, row in power.items():
            if group_of_instance[name] in ("sequential", "macro"):
                before_unit[unit[name], group_of_instance[name]] += row[4]
                after_unit[unit[name], group_of_instance[name]] += gated[name][4]
        rows = []
        for key in sorted({k for k, _ in before_unit}, key=lambda k: -(before_unit[k, "sequential"] - after_unit[k, "sequential"])):
            seq = before_unit[key, "sequential"] - after_unit[key, "sequential"]
            mac = before_unit[key, "macro"] - after_unit[key, "macro"]
            if seq + mac < 5e-5:
                continue
            rows.append([f"``{key}``", mw(before_unit[key, "sequential"]), mw(after_unit[key, "sequential"]), mw(seq),
                         mw(mac) if mac else ""])
        out.append("What-if by unit (mW)")
        out.append("")
        table(["Unit", "Sequential, S10", "Sequential, what-if", "Less", "Macros less"], rows, out)
    print("\n".join(out))


if __name__ == "__main__":
    main()
