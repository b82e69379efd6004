# Command lines of the 90 MHz benches, as in sim.mk and calibration.mk with their own tops. The
# core period and the other plusargs come from scripts/speed.mk. Needs BENCH_KIT from sim.mk.

# two-state model: output folder, sources
speed_bench_build = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-Itests/speed -Itb -DFUNCTIONAL -DUNIT_DELAY= --top-module baradero_sce_tb_90 --Mdir $(1) -o bench $(2) \
	$(BENCH_KIT) > $(1)/build.log 2>&1

# one run of the two-state model: model folder, plusargs
speed_bench_run = $(1)/bench $(2)

# one four-state run, one thread and a fixed seed: sources, plusargs
speed_bench_four_state = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 1 --build-threads 1 --seed 1 \
	--timescale 1ns/1ps -Itests/speed -Itb --top baradero_sce_tb_90 $(1) $(BENCH_KIT) $(2)

# calibration bench, two-state build: object folder, file list
speed_calibration_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module sce_sequencer_calibration_90_tb -O3 -j 3 --build-jobs 3 -Mdir $(1) -f $(2) > $(1)/build.log 2>&1

# calibration bench, two-state run: object folder, plusargs
speed_calibration_run = $(1)/Vsce_sequencer_calibration_90_tb +verilator+seed+1 $(2)

# calibration bench, four-state run: file list, plusargs
speed_calibration_simulate = poppy sim -f $(1) --timescale 1ns/1ps --top sce_sequencer_calibration_90_tb --threads 1 \
  --seed 1 $(2)

# One gate-level run of the 90 MHz bench, the netlist in two states from a random start (seed 1) and
# the bench in four, with the kit's cell models and the memory model of scripts/checks.mk: sources,
# plusargs. The cells' flops switch 1 ps after their clock edge (UNIT_DELAY). In zero delay a flop
# and the bench's sampling of its output meet in one time step, and with 1 ns the bench's exact
# crossing checks fail in workload and restart.
hash := \#
speed_gates_run = poppy sim -DFUNCTIONAL '-DUNIT_DELAY=$(hash)0.001' -nospecify --threads 1 --build-threads 1 --seed 1 \
	--two-state=random:1 --two-state-fast --two-state-module baradero_sce --timescale 1ns/1ps -Itests/speed -Itb \
	--top baradero_sce_tb_90 $(1) $(SRAM_MODEL) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(2)
