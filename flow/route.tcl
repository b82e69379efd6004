source flow/corners.tcl

read_db $build/cts/$design.odb
timing_setup
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set reports $build/route/reports
file mkdir $reports

# Capacity is cut most on met1 and met2, where the cells' pins crowd, so
# that global routes leave the detailed router room to reach them.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/global_route.txt
report_worst_slack -min -digits 3 >> $reports/global_route.txt
report_tns -max -digits 3 >> $reports/global_route.txt

# repair on the global routes, both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas; the margin covers what the detailed routes add to each net
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports/global_route.txt
report_worst_slack -min -digits 3 >> $reports/global_route.txt
report_tns -max -digits 3 >> $reports/global_route.txt
write_db $build/route/global.odb

# Detailed routing is worth its time only on a route that fits and a
# timing that is nearly met: a setup miss over 1.5 % of the core period
# stops the stage here, with the global routes saved above.
set worst [worst_slack -max]
if {$worst < -0.015 * [get_property [get_clocks clk_core] period]} {
  error [format "setup misses by %.3f ns at global route: read %s" $worst $reports/global_route.txt]
}

detailed_route -output_drc $reports/drc.rpt -verbose 1
check_placement

# fillers only after routing: they carry no metal but the rails, and the
# conb_1 padding is not kept for them
filler_placement $filler_cells
global_connect

write_db $build/route/$design.odb
write_def $build/route/$design.def

# reports on extracted wires
extract_corners $build/route/parasitics
report_worst_slack -max -digits 3 > $reports/summary.txt
report_worst_slack -min -digits 3 >> $reports/summary.txt
report_tns -max -digits 3 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
foreach corner [list $slow_corner $fast_corner] {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew capacitance fanout} > $reports/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew capacitance fanout} > $reports/hold_$corner.txt
}
clock_figures $reports/summary.txt
