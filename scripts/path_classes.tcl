# Near-critical paths of one stage at the slow corner, one per endpoint,
# for scripts/path_classes.py. After the clock tree the clocks are
# propagated and the port budgets count from their mean arrival.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(CLASSES_DB)

set propagated [expr {$::env(CLASSES_PROPAGATED) eq "1"}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(CLASSES_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
if {$propagated} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

set out [open $::env(CLASSES_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $::env(CLASSES_SLACK)] {
  puts $out [format "%.3f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
