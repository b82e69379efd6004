source flow/corners.tcl

# Timing of a routed database on extracted wires, in a session of its own,
# because the extraction drops the router's patches from the database.
read_db $::env(ECO_TIMING_DB)
timing_setup
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(ECO_TIMING_REPORTS)
set tag $::env(ECO_TIMING_TAG)
file mkdir $reports
extract_corners $reports/parasitics_$tag

set summary [open $reports/summary.txt a]
foreach corner [list $slow_corner $fast_corner] {
  puts $summary [format "%s %s: setup %.3f ns, hold %.3f ns" $corner $tag \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set file [open $reports/electrical_$tag.txt w]
puts $file $text
close $file
set summary [open $reports/summary.txt a]
puts $summary "$tag: [regexp -all {VIOLATED} $text] slew, capacitance or fanout misses"
close $summary

# paths through the data pins of the touched nets, clocks and ties aside
if {[info exists ::env(ECO_TIMING_NETS)]} {
  set pins {}
  set file [open $::env(ECO_TIMING_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tied 1 }
    }
    if {$tied} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName]] }
    }
  }
  close $file
  foreach check {max min} name {setup hold} {
    foreach corner [list $slow_corner $fast_corner] {
      report_checks -through $pins -path_delay $check -corner $corner -group_path_count 40 \
        -endpoint_path_count 1 -format end > $reports/${name}_ends_$corner.txt
      report_checks -through $pins -path_delay $check -corner $corner -group_path_count 3 \
        -endpoint_path_count 1 -fields {slew capacitance} > $reports/${name}_paths_$corner.txt
    }
  }
}

# slack at each end point of the change, both corners
if {[info exists ::env(ECO_TIMING_ENDS)]} {
  set file [open $::env(ECO_TIMING_ENDS)]
  set ends [split [string trim [read $file]] "\n"]
  close $file
  set table [open $reports/endpoints.txt w]
  puts $table [format "%-44s %10s %10s %10s %10s" "end point" "setup ss" "setup ff" "hold ss" "hold ff"]
  foreach name $ends {
    set row [list $name]
    foreach check {max min} {
      foreach corner [list $slow_corner $fast_corner] {
        set paths [find_timing_paths -to [get_pins $name] -path_delay $check -corner $corner]
        if {[llength $paths] == 0} {
          lappend row "none"
        } else {
          lappend row [format "%.3f" [get_property [lindex $paths 0] slack]]
        }
      }
    }
    puts $table [format "%-44s %10s %10s %10s %10s" {*}$row]
  }
  close $table
}
