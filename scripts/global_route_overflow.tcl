source flow/corners.tcl

read_db $build/cts/$design.odb
timing_setup
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set reports $build/overflow
if {[info exists ::env(ROUTE_TRIAL)]} { set reports $build/overflow_[file rootname [file tail $::env(ROUTE_TRIAL)]] }
file mkdir $reports

# settings of the route stage
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# a change of the database for comparison only
if {[info exists ::env(ROUTE_TRIAL)]} { source $::env(ROUTE_TRIAL) }

# nets with a non-default rule
set wide [open $reports/wide_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { puts $wide "[$net getName] [[$net getNonDefaultRule] getName]" }
}
close $wide

# The route stage's first global route and its repair. Its second report
# replaces the first, as in the stage.
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
file copy -force $reports/congestion.rpt $reports/congestion_first.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/global_route.txt
report_worst_slack -min -digits 3 >> $reports/global_route.txt
report_tns -max -digits 3 >> $reports/global_route.txt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports/global_route.txt
report_worst_slack -min -digits 3 >> $reports/global_route.txt
report_tns -max -digits 3 >> $reports/global_route.txt
clock_figures $reports/global_route.txt
write_def $reports/$design.def
