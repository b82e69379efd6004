source flow/corners.tcl

read_db $build/eco/$design.odb
timing_setup
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def

# excerpts on extracted wires at both corners
set reports $build/final/reports
file mkdir $reports
extract_corners $build/final/parasitics
set out [open $reports/summary.txt w]
foreach corner [list $slow_corner $fast_corner] {
  puts $out [format "%s: setup %.3f ns, total negative %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set file [open $reports/electrical.txt]
puts $out "slew, capacitance and fanout misses: [regexp -all {VIOLATED} [read $file]]"
close $file

set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $out [format "utilization %.1f%% of a core of %.0f um2, fillers left out" \
  [expr {100 * $used / ([$core dx] * [$core dy] / 1e6)}] [expr {[$core dx] * [$core dy] / 1e6}]]

drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
puts $out "router's rule check: [regexp -all -line {violation type} [read $file]] markers"
close $file
close $out

foreach corner [list $slow_corner $fast_corner] {
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew capacitance fanout} > $reports/setup_$corner.txt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew capacitance fanout} > $reports/hold_$corner.txt
  report_clock_skew -corner $corner > $reports/clock_$corner.txt
  report_clock_skew -hold -corner $corner >> $reports/clock_$corner.txt
}

# The gates below the root take their enables at the gate's clock edge,
# which comes earlier in the tree than their registers' edge.
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [$inst getName] ne "u_core_gate.u_icg"} {
    lappend gate_enables [get_pins "[$inst getName]/GATE"]
  }
}
foreach corner [list $slow_corner $fast_corner] check {max min} name {setup hold} {
  report_checks -to $gate_enables -path_delay $check -corner $corner -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $reports/gate_enables_${name}_$corner.txt
}

clock_figures $reports/summary.txt

# overflow of the last global route
set log [open $build/route/route.log]
set lines [split [read $log] "\n"]
close $log
set table [lsearch -all -inline -regexp $lines {GRT-9010|GRT-9011|^Total  |^met[1-5] }]
set out [open $reports/overflow.txt w]
puts $out [join [lrange $table end-6 end] "\n"]
close $out
