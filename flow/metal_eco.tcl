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
      # The spares and the clock tree are dont_touch, against the resizer;
      # the hold is lifted for the new connection alone.
      set held [list]
      foreach object [list $inst $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name $net
      foreach object $held { $object setDoNotTouch 1 }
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
set route_options {}
if {[info exists ::env(ECO_ROUTE_OPTIONS)]} { set route_options $::env(ECO_ROUTE_OPTIONS) }
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$route_options
set antennas [check_antennas]

write_db $out/final/$design.odb
write_def $out/final/$design.def

set summary [open $reports/summary.txt w]
puts $summary "touched nets: [dict size $touched]"
puts $summary "antenna check: $antennas nets over the ratio"
set file [open $reports/drc.rpt]
puts $summary "router's rule check: [regexp -all -line {violation type} [read $file]] markers"
close $file
close $summary
