#!/usr/bin/env python3
"""Proofs that four surviving mutants change nothing that the design reads.

python3 tests/mutants/prove.py [--bad] [--out DIR] [NAME ...]

Each proof copies one unit from rtl/ into DIR, adds the mutated logic beside the
original (the mutant's registers carry the suffix _mutant and read the unit's own
signals), and asks SymbiYosys (engine abc pdr) to prove the assertions below. With
--bad each proof drops the assumption or the condition that it rests on, and must
then fail. The exit status is 0 only when every proof gives the expected answer.
The names 3, 103 and 111 are numbers of sign-off run S4, and l21-103 is number 103
of run ci_l21 on the gated RTL.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# sby runs one step per clock edge and gives every flip-flop the same clock. An
# asynchronous reset acts within its step, and every step with rst_n low ends in
# an edge, which holds at the top in functional operation (test_mode = 0): the
# unit's rst_n comes from a reset synchronizer that releases at an edge of the
# unit's clock, after the edge that sets its first flop.

LOST_RESET_CHECK = """
  logic first_cycle = 1'b1;
  logic {name}_mutant;

  always_ff @(posedge clk) first_cycle <= 1'b0;
  always_ff @(posedge clk) {name}_mutant <= {next};

  always_comb begin
    if (first_cycle) assume (!rst_n);
    {assumption}
    if (rst_n) assert ({name}_mutant == {name});
  end
"""

SURVIVORS = {
    # sce_sequencer: cfg_loaded comes from a register of sce_regs on the same rst_n
    "3": dict(unit="sce_sequencer", kind="lost_reset", name="state_invalidate", next="invalidate_event",
            assumption="if (!rst_n) assume (!cfg_loaded);", extra=["sce_sync.sv"]),
    # sce_lock: run is cfg_run, a register of sce_regs on the same rst_n
    "111": dict(unit="sce_lock", kind="lost_reset", name="win_start_next",
              next="marking_next & (position_next == window_first)",
              assumption="if (!rst_n) assume (!run);"),
    # sce_gi_corr: peak_hi inverted when resume_valid drops the countdown
    "103": dict(unit="sce_gi_corr", kind="report_block", extra=["sce_sram_512x32.sv"]),
    # sce_gi_corr: the peak block loads without valid_9, behind the gate that valid_9 opens
    "l21-103": dict(unit="sce_gi_corr", kind="peak_gate", extra=["sce_sram_512x32.sv"]),
}


def lost_reset(text, spec, bad):
    check = LOST_RESET_CHECK.format(name=spec["name"], next=spec["next"],
                                    assumption="" if bad else spec["assumption"])
    return insert_before_end(text, check)


def report_block(text, bad):
    """Copy the report blocks with their registers renamed, and apply the mutation to the copy."""
    start = text.index("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
                       "      countdown_active <= 1'b0;")
    end = text.index("\n  end\n", start) + len("\n  end\n")
    # the report's output registers stand in a block of their own behind a gate
    output = text.index("  always_ff @(posedge clk_output or negedge rst_n) begin\n", end)
    output_end = text.index("\n  end\n", output) + len("\n  end\n")
    block = text[start:end] + "\n" + text[output:output_end]
    registers = ["countdown_active", "countdown", "report_mode", "peak_valid", "peak_pos", "peak_hi",
                 "peak_lo", "cfo_frac_valid", "cfo_frac"]
    copy = block
    for register in registers:
        copy = re.sub(r"\b%s\b" % register, register + "_mutant", copy)
    step = "    end else if (report_step) begin\n"
    assert copy.count(step) == 1
    copy = copy.replace(step, "    end else if (resume_valid) begin\n      peak_hi_mutant <= ~peak_hi_mutant;\n" + step)
    declarations = "".join("  logic %s_mutant;\n" % r for r in
                           ["countdown_active", "report_mode", "peak_valid", "peak_hi", "peak_lo",
                            "cfo_frac_valid"])
    declarations += ("  logic [2:0] countdown_mutant;\n  logic [15:0] peak_pos_mutant;\n"
                     "  logic [15:0] cfo_frac_mutant;\n")
    # peak_hi is read by sce_lock only with peak_valid; --bad compares it in every cycle
    peak_hi_check = "assert (peak_hi_mutant == peak_hi);" if bad else \
        "if (peak_valid) assert (peak_hi_mutant == peak_hi);"
    check = """
  logic first_cycle = 1'b1;
{declarations}
  always_ff @(posedge clk) first_cycle <= 1'b0;

{copy}
  always_comb begin
    if (first_cycle) assume (!rst_n);
    assert (peak_valid_mutant == peak_valid);
    assert (peak_pos_mutant == peak_pos);
    assert (peak_lo_mutant == peak_lo);
    assert (cfo_frac_valid_mutant == cfo_frac_valid);
    assert (cfo_frac_mutant == cfo_frac);
    {peak_hi_check}
  end
""".format(declarations=declarations, copy=copy, peak_hi_check=peak_hi_check)
    return insert_before_end(text, check)


PEAK_REGISTERS = {
    "best_valid": "", "best_metric": "signed [21:0] ", "best_mag": "[20:0] ", "best_e": "[18:0] ",
    "best_i": "signed [18:0] ", "best_q": "signed [18:0] ", "best_pos": "[15:0] ",
    "report_mag": "[20:0] ", "report_e": "[18:0] ", "report_i": "signed [18:0] ",
    "report_q": "signed [18:0] ", "report_pos": "[15:0] ",
}


def peak_gate(text, bad):
    """Model the peak block's gate at the cycle level, and copy the block with its valid_9 condition dropped.

    The gate's latch takes its enable in the low phase before an edge, and both terms
    of the enable (valid_9 and gates_open) are steady then, so the block loads at an
    edge exactly when the enable is high in that cycle. Both blocks are clocked by clk
    under that condition. The proof starts from any state in which the copy equals
    the block, reset or not, and holds test_mode at 0; --bad leaves test_mode free.
    The block's registers load only after a considered block end, over 2,000
    samples after a reset, so a start from reset would make --bad search that deep.
    """
    head = "  always_ff @(posedge clk_peak or negedge rst_n) begin\n"
    start = text.index(head)
    end = text.index("\n  end\n", start) + len("\n  end\n")
    block = text[start:end]
    condition = "    end else if (valid_9) begin\n"
    assert block.count(condition) == 1
    gated = block.replace(head, "  always_ff @(posedge clk or negedge rst_n) begin\n")
    gated = gated.replace(condition, "    end else if (peak_load | gates_open) if (valid_9) begin\n")
    copy = gated.replace("if (valid_9) begin\n", "if (1'b1) begin\n")
    for register in list(PEAK_REGISTERS) + ["best_live", "take"]:
        copy = re.sub(r"\b%s\b" % register, register + "_mutant", copy)
    declarations = "".join("  logic %s%s_mutant;\n" % (kind, name) for name, kind in PEAK_REGISTERS.items())
    comparisons = "".join("    assert (%s_mutant == %s);\n" % (name, name) for name in PEAK_REGISTERS)
    check = """
  logic first_cycle = 1'b1;
  logic best_live_mutant;
  logic take_mutant;
{declarations}
  assign best_live_mutant = best_valid_mutant & ~blk_first;
  assign take_mutant = blk_consider & (~best_live_mutant | (metric > best_metric_mutant));

  always_ff @(posedge clk) first_cycle <= 1'b0;

{copy}
  always_comb begin
    if (first_cycle) begin
{equal}    end
    {assumption}
{comparisons}  end
""".format(declarations=declarations, copy=copy, comparisons=comparisons,
           equal=comparisons.replace("    assert", "      assume"),
           assumption="" if bad else "assume (!test_mode);")
    return insert_before_end(text.replace(block, gated), check)


def insert_before_end(text, addition):
    at = text.rindex("endmodule")
    return text[:at] + addition + "\n" + text[at:]


SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang sce_pkg.sv {stub} {unit}.sv
hierarchy -top {unit}
{cut}
prep -top {unit}

[files]
{files}
"""

# The clock gates are open in the proofs, so every register takes the one
# clock. A gated register keeps its own load conditions, so an open gate
# changes none of the values that these proofs compare.
GATE_STUB = """module sce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  assign gclk = clk;
endmodule
"""

SRAM_STUB = """(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
endmodule
"""


def prove(number, out, bad):
    spec = SURVIVORS[number]
    unit = spec["unit"]
    folder = out / ("%s%s" % (number, "_bad" if bad else ""))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    text = (ROOT / "rtl" / (unit + ".sv")).read_text()
    if spec["kind"] == "lost_reset":
        text = lost_reset(text, spec, bad)
    elif spec["kind"] == "peak_gate":
        text = peak_gate(text, bad)
    else:
        text = report_block(text, bad)
    (folder / (unit + ".sv")).write_text(text)
    shutil.copy(ROOT / "rtl" / "sce_pkg.sv", folder / "sce_pkg.sv")
    files = [folder / "sce_pkg.sv", folder / (unit + ".sv")]
    for name in spec.get("extra", []):
        shutil.copy(ROOT / "rtl" / name, folder / name)
        files.append(folder / name)
    (folder / "gate_stub.sv").write_text(GATE_STUB)
    files.append(folder / "gate_stub.sv")
    stub = " ".join(spec.get("extra", []) + ["gate_stub.sv"])
    cut = ""
    if unit == "sce_gi_corr":
        # the correlator's memories are cut: their read data are free in every cycle
        (folder / "sram_stub.sv").write_text(SRAM_STUB)
        files.append(folder / "sram_stub.sv")
        stub += " sram_stub.sv"
        cut = "cutpoint -blackbox"
    (folder / "proof.sby").write_text(SBY.format(stub=stub, unit=unit, cut=cut,
                                                 files="\n".join(str(f) for f in files)))
    run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                         timeout=1800)
    (folder / "sby.out").write_text(run.stdout + run.stderr)
    status = re.findall(r"DONE \((\w+), rc=", run.stdout)
    return status[-1] if status else "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bad", action="store_true", help="drop each proof's assumption; expect FAIL")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant-proofs"))
    parser.add_argument("numbers", nargs="*", default=list(SURVIVORS), help="of %s" % ", ".join(SURVIVORS))
    args = parser.parse_args()
    unknown = [number for number in args.numbers if number not in SURVIVORS]
    if unknown:
        parser.error("no proof for %s" % ", ".join(unknown))
    expected = "FAIL" if args.bad else "PASS"
    good = True
    for number in args.numbers:
        status = prove(number, Path(args.out).resolve(), args.bad)
        print("mutant %s (%s): %s, expected %s" % (number, SURVIVORS[number]["unit"], status, expected))
        good &= status == expected
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
