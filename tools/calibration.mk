# Command lines of the calibration bench. Both simulators run on one
# thread with a fixed seed, so that every run repeats exactly.

# two-state build: object folder, file list
calibration_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module sce_sequencer_calibration_tb -O3 -j 2 --build-jobs 2 -Mdir $(1) -f $(2) > $(1)/build.log 2>&1

# two-state run: object folder, plusargs
calibration_run = $(1)/Vsce_sequencer_calibration_tb +verilator+seed+1 $(2)

# four-state run: file list, plusargs
calibration_simulate = poppy sim -f $(1) --timescale 1ns/1ps --top sce_sequencer_calibration_tb --threads 1 --seed 1 $(2)
