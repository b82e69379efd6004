#!/bin/sh
# mutant 111 (win_start_next without reset) through gatesyn and eqcheck, at the
# unit's pins: eqcheck compares win_start_next in every cycle and holds an input
# only at a constant, so it reports the difference while rst_n is low and cannot
# take the assumption that run is low then. tests/mutants/prove.py makes the
# qualified proof instead.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(readlink -f "${1:-$root/build/mutant-eqcheck}")
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

python3 - "$root/rtl/sce_lock.sv" lock_mutant.sv <<'PY'
import sys
text = open(sys.argv[1]).read()
text = text.replace("      win_start_next   <= 1'b0;\n", "", 1)
text = text.replace("      win_start_next   <= marking_next & (position_next == window_first);\n", "", 1)
text = text.replace("  // markers\n", "  always_ff @(posedge clk) win_start_next <= marking_next & (position_next == window_first);\n\n  // markers\n", 1)
open(sys.argv[2], "w").write(text)
PY

gatesyn ref --top sce_lock --lib "$lib" -o in/reference.v --findings reference.findings \
  "$root/rtl/sce_pkg.sv" "$root/rtl/sce_lock.sv" > reference.log 2>&1
gatesyn --top sce_lock --lib "$lib" --threads 1 --same-polarity -o in/mutant.v \
  "$root/rtl/sce_pkg.sv" lock_mutant.sv > synth.log 2>&1
cp "$lib" in/cells.lib

cat > job.yaml <<'YAML'
input_paths: [in/reference.v, in/mutant.v]
verilog_design1_top: sce_lock
verilog_design2_top: sce_lock
liberty_files: [in/cells.lib]
coarse_cells: true
mode: reset
clock: clk
reset: {rst_n: 0}
reset_cycles: 2
threads: 1
budget_wall_s: 120
report_json: eqcheck_report.json
YAML

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Found difference for PO|Verdict" eqcheck.out
echo "eqcheck exit $status"
