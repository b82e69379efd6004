kind = "block"
kit = "sky130hd"

# planned size is about 38,000 cells; this bar is twice that
cells = 76000

# slow corner for setup and hold, fast corner for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

# signals on met1 to met4; met5 carries only supply straps on the chip grid's tracks
[routing]
top_layer = "met4"

# static IR drop assumes 5 mW for each active SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# functional clocks, 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 27.34375
uncertainty_ns = [0.05, 0.821]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 41.666
uncertainty_ns = [0.05, 1.25]

[[timing.clock]]
name = ["clk_sleep"]
modes = ["func"]
period_ns = 30517.578
uncertainty_ns = [0.05, 915.6]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets of the functional interfaces
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [1.0, 12.3]

[[timing.port]]
name = ["fft_smp_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["fft_car_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["dmp_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 23.0]
output_ns = [0.0, 23.0]

# tester budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# environment of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# throughput: one sample and one carrier every four core cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_cycles_per_carrier"
max = 4.0

# elastic-buffer read to FFT port
[[goal]]
figure = "bench_sample_latency_cycles"
max = 12

# the 90 MHz grade of release 1.4
[[goal]]
figure = "period_ns"
max = 11.111

# 2:1 outline at 46% starting utilization; the die area spans 45 to 47%
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001

[[goal]]
figure = "die_area_um2"
min = 6250000
max = 6530000
