source flow/corners.tcl

set out $::env(ECO_OUT)
read_db $::env(ECO_BASE_DB)
timing_setup
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports $out/final

# timing of the base, on the same extraction as after the change
extract_corners $out/parasitics_base
set before {}
foreach corner [list $slow_corner $fast_corner] {
  lappend before [format "%s before: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# The global routes of the base are held, so that only the nets that the
# plan touches get new guides.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route -start_incremental

# plan: new nets, then one pin at a time onto its net
set touched {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
  set words [split [string trim $line] " "]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "no pin $pin on $name" }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "no net $net_name" }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name $net
    }
    default {
      error "plan line not understood: $line"
    }
  }
}
close $file

# Every touched net is routed anew as a whole. No cell is added, so there
# is no repair, no antenna diode and no new filler.
set out_list [open $reports/touched_nets.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $out_list $name
}
close $out_list
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
set antennas [check_antennas]

write_db $out/final/$design.odb
write_def $out/final/$design.def

# extracted timing of the changed paths at both corners
extract_corners $out/parasitics
set summary [open $reports/summary.txt w]
puts $summary "touched nets: [dict size $touched]"
puts $summary "antenna check: $antennas nets over the ratio"
set file [open $reports/drc.rpt]
puts $summary "router's rule check: [regexp -all -line {violation type} [read $file]] markers"
close $file
puts $summary [join $before "\n"]
foreach corner [list $slow_corner $fast_corner] {
  puts $summary [format "%s after: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -fields {slew capacitance} > $reports/worst_setup_$corner.txt
  report_checks -path_delay min -corner $corner -fields {slew capacitance} > $reports/worst_hold_$corner.txt
}
close $summary

# paths through the data pins that the plan joined, clocks and ties aside
set pins {}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tied 1 }
  }
  if {$tied} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName]] }
  }
}
foreach check {max min} name {setup hold} {
  foreach corner [list $slow_corner $fast_corner] {
    report_checks -through $pins -path_delay $check -corner $corner -group_path_count 40 \
      -endpoint_path_count 1 -format end > $reports/${name}_ends_$corner.txt
    report_checks -through $pins -path_delay $check -corner $corner -group_path_count 3 \
      -endpoint_path_count 1 -fields {slew capacitance} > $reports/${name}_paths_$corner.txt
  }
}
