# clocks; the core runs at 90 MHz, or at the period that CORE_PERIOD gives
# in a timing run of another speed grade
set core_period 11.111
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc -period 27.34375 [get_ports clk_adc]
create_clock -name clk_reg -period 41.666 [get_ports clk_reg]
create_clock -name clk_sleep -period 30517.578 [get_ports clk_sleep]

set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.821 [get_clocks clk_adc]
set_clock_uncertainty -setup 1.250 [get_clocks clk_reg]
set_clock_uncertainty -setup 915.61 [get_clocks clk_sleep]
set_clock_uncertainty -hold 0.050 [all_clocks]

# test controls are off in this mode, so the root gate follows its enable
# and the reset synchronizers drive their loads
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation; the sram has only a typical view, so it gets twice the margin
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# the sram view limits address and mask slew to 0.04 ns, which no cell
# meets; the flow reads a copy without that limit, and these pins are held
# to this one, which equals the sram's own default for its other pins
set_max_transition 0.500 [current_design]

source /opt/signoff/sdc.tcl

# adc
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay {*}[at_mean_arrival clk_adc] -max 12.3 $adc_inputs
set_input_delay {*}[at_mean_arrival clk_adc] -min 1.0 $adc_inputs

# samples to the fft
set fft_smp [get_ports {fft_smp_i[*] fft_smp_q[*] fft_smp_valid fft_smp_start}]
set_output_delay {*}[at_mean_arrival clk_core] -max 5.3 $fft_smp
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $fft_smp

# carriers from the fft
set fft_car [get_ports {fft_car_i[*] fft_car_q[*] fft_car_valid fft_car_first fft_car_last}]
set_input_delay {*}[at_mean_arrival clk_core] -max 5.3 $fft_car
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $fft_car

# demapper
set dmp [get_ports {dmp_yh_i[*] dmp_yh_q[*] dmp_h2[*] dmp_valid dmp_first dmp_pilot dmp_tps}]
set_output_delay {*}[at_mean_arrival clk_core] -max 6.0 $dmp
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $dmp

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}[at_mean_arrival clk_reg] -max 23.0 $reg_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_inputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 23.0 $reg_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_outputs

# asynchronous control: each reset reaches only its synchronizer, and the
# tuner request is read by the chip's power control, not by a register
set resets [get_ports {rst_core_n rst_adc_n rst_reg_n rst_sleep_n}]
set_max_delay -ignore_clock_latency 10.0 -from $resets
set_false_path -hold -from $resets
set_max_delay -ignore_clock_latency 10.0 -to [get_ports tuner_pwr_req]
set_false_path -hold -to [get_ports tuner_pwr_req]

# Scan ports: five chains on the core clock, then adc, reg and sleep. The
# tester uses them only in shift, where it takes a quarter of the period;
# here they keep a quarter of the core period.
foreach index {0 1 2 3 4 5 6 7} clock {clk_core clk_core clk_core clk_core clk_core clk_adc clk_reg clk_sleep} {
  set_input_delay {*}[at_mean_arrival $clock] -max [expr {$core_period / 4}] [get_ports "scan_in\[$index\]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {$core_period / 4}] [get_ports "scan_out\[$index\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out\[$index\]"]
}

# Clock domain crossings. Each passes a synchronizer or a gray-coded
# pointer, so it is bounded by the faster clock's period and has no hold
# check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_sleep] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sleep] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_sleep]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sleep]
set_max_delay -ignore_clock_latency 27.344 -from [get_clocks clk_sleep] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_sleep] -to [get_clocks clk_adc]
