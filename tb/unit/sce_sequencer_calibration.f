rtl/sce_pkg.sv
rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_adc_fifo.sv
rtl/sce_clock_ctrl.sv
rtl/sce_sequencer.sv
tb/unit/sce_sequencer_calibration_tb.sv
