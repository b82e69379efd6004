# Bench simulation. Verilator builds the two-state model that the sign-off also runs, and Poppy
# runs the same bench in four states.
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
BENCH_KIT := $(BENCH_SRAM) -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v

# two-state model: output folder, sources
bench_build = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
	-DFUNCTIONAL -DUNIT_DELAY= --top-module baradero_sce_tb --Mdir $(1) -o bench $(2) $(BENCH_KIT) \
	> $(1)/build.log 2>&1

# one run of the two-state model: model folder, plusargs
bench_run = $(1)/bench $(2) +period_ns=13.333

# one four-state run, one thread and a fixed seed: sources, plusargs
bench_four_state = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps -Itb \
	--top baradero_sce_tb $(1) $(BENCH_KIT) $(2) +period_ns=13.333

# another bench of the same top, two-state model: output folder, top module, sources
top_bench_build = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb -Itests/extra \
	-DFUNCTIONAL -DUNIT_DELAY= --top-module $(2) --Mdir $(1) -o bench $(3) $(BENCH_KIT) > $(1)/build.log 2>&1

# the same bench in four states, one thread and a fixed seed: top module, sources, plusargs
top_bench_four_state = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 1 --build-threads 1 --seed 1 \
	--timescale 1ns/1ps -Itb -Itests/extra --top $(1) $(2) $(BENCH_KIT) $(3)
