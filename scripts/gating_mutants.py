#!/usr/bin/env python3
"""Copy the RTL with mutants of every gate enable, selected at run time.

Each gate gets two mutants: its enable tied high, and its enable with a
second term ORed in (the write enable for a macro, the load of another
register group of the same module for a group). A run selects one with
+gating_mutant=N, and N = 0 is the design. The list of mutants is written
beside the copy. With --fault the copy instead has every macro's gate
enable tied high.
"""

import argparse
import json
import pathlib
import re
import sys

MEMORY = "sce_sram_512x32"
SELECT = ("  int gating_mutant;\n\n"
          "  initial if (!$value$plusargs(\"gating_mutant=%d\", gating_mutant)) gating_mutant = 0;\n")


def add_select(text):
    header = re.search(r"^module \w+.*?^\);\n", text, re.M | re.S)
    return text[:header.end()] + "\n" + SELECT + text[header.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out-dir", required=True, type=pathlib.Path)
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    files = json.loads(pathlib.Path("design.json").read_text())["files"]
    (args.out_dir / "rtl").mkdir(parents=True, exist_ok=True)
    texts = {name: pathlib.Path(name).read_text() for name in files}
    wrapper = f"rtl/{MEMORY}.sv"

    enable = re.compile(r"(\.enable\s*\()cs(\))")
    if not enable.search(texts[wrapper]):
        sys.exit(f"gating_mutants: no enable (cs) in {wrapper}")
    if args.fault:
        texts[wrapper] = enable.sub(r"\g<1>1'b1\2", texts[wrapper])
        for name in files:
            (args.out_dir / name).write_text(texts[name])
        return

    mutants = []
    texts[wrapper] = texts[wrapper].replace(f"module {MEMORY} (", f"module {MEMORY} #(\n  parameter int MUTANT_HIGH = -1,\n"
                                            "  parameter int MUTANT_OR = -1\n) (", 1)
    texts[wrapper] = enable.sub(r"\1gating_mutant == MUTANT_HIGH ? 1'b1 : gating_mutant == MUTANT_OR ? (cs | we) : cs\2",
                                texts[wrapper])
    texts[wrapper] = add_select(texts[wrapper])

    gate = re.compile(r"^(\s*)sce_clock_gate (u_(\w+)_gate) \((.*?)\);", re.M | re.S)
    for name in files:
        if name == wrapper or name.endswith("sce_clock_gate.sv"):
            continue
        text = texts[name]
        unit = pathlib.Path(name).stem

        def memory(match):
            high = len(mutants) + 1
            mutants.append((high, f"{unit}.{match.group(1)}", "high"))
            mutants.append((high + 1, f"{unit}.{match.group(1)}", "or we"))
            return f"{MEMORY} #(.MUTANT_HIGH({high}), .MUTANT_OR({high + 1})) {match.group(1)} ("

        text = re.sub(rf"{MEMORY} (\w+) \(", memory, text)

        gates = [match for match in gate.finditer(text) if match.group(2) != "u_core_gate"]
        loads = [match.group(3) + "_load" for match in gates if len(match.group(1).strip("\n")) == 2]

        def group(match):
            if match.group(2) == "u_core_gate":
                return match.group(0)
            load = f"{match.group(3)}_load"
            others = [other for other in loads if other != load]
            high = len(mutants) + 1
            mutants.append((high, f"{unit}.{match.group(2)}", "high"))
            term = f"gating_mutant == {high} ? 1'b1 : "
            if others:
                mutants.append((high + 1, f"{unit}.{match.group(2)}", f"or {others[0]}"))
                term += f"gating_mutant == {high + 1} ? ({load} | {others[0]}) : "
            body = re.sub(rf"(\.enable\s*\(){load}(\))", rf"\g<1>{term}{load}\2", match.group(4))
            if body == match.group(4):
                sys.exit(f"gating_mutants: {name} {match.group(2)} is not enabled by {load}")
            return match.group(0).replace(match.group(4), body)

        if gates:
            text = gate.sub(group, text)
        if text != texts[name]:
            text = add_select(text)
        texts[name] = text

    for name in files:
        (args.out_dir / name).write_text(texts[name])
    with open(args.out_dir / "mutants.txt", "w") as listing:
        for number, where, kind in mutants:
            listing.write(f"{number} {where} {kind}\n")
    print(f"{len(mutants)} mutants")


if __name__ == "__main__":
    main()
