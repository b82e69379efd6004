source flow/session.tcl

read_db $build/floorplan/$design.odb
timing_setup
set block [ord::get_db_block]

# Density screens in front of each macro's pin edge. The capture flops and
# the bank muxes behind them gather there at the full target density, and
# the buses between the banks then overflow the horizontal layers right
# above the data pins. The screens hold only during global placement.
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set band_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set screens {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $band_y} {
    set edge_ly [expr {[$box yMin] - round($screen_depth * $dbu)}]
    set edge_uy [$box yMin]
  } else {
    set edge_ly [$box yMax]
    set edge_uy [expr {[$box yMax] + round($screen_depth * $dbu)}]
  }
  set screen [odb::dbBlockage_create $block [$box xMin] $edge_ly [$box xMax] $edge_uy]
  $screen setMaxDensity $screen_density
  lappend screens $screen
}

# Where the outline asks for it, a screen of the same kind along the band's
# centre line, where the core clock's trunk runs on its wide rule.
if {[info exists trunk_screen_depth]} {
  set core_lx [$core_box xMin]
  set core_ux [$core_box xMax]
  set depth [expr {round($trunk_screen_depth * $dbu)}]
  set screen [odb::dbBlockage_create $block $core_lx [expr {$band_y - $depth}] $core_ux [expr {$band_y + $depth}]]
  $screen setMaxDensity $screen_density
  lappend screens $screen
}

# first placement, which orders the scan chains
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# timing-driven placement at the slow corner, from the first one
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
foreach screen $screens { odb::dbBlockage_destroy $screen }

# Where the outline asks for it, the adc domain stands together: a flop on
# the adc clock far from the domain's middle (the reset synchronizers,
# which their core-side reset terms pull east) moves there with the one
# cell that it drives, and repair then buffers the long reset wire ahead
# of it. The tree stage then has no cell to move.
if {$adc_place_together} {
  set sinks [lmap iterm [[$block findNet clk_adc] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set xs [lsort -integer [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]]
  set ys [lsort -integer [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  set moved {}
  foreach iterm $sinks {
    set flop [$iterm getInst]
    lassign [$flop getLocation] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) <= $adc_reach * $dbu} continue
    set cells [list $flop]
    set output [$flop findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 2} {
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] ne $flop && ![[[$load getInst] getMaster] isSequential]} { lappend cells [$load getInst] }
      }
    }
    foreach cell $cells {
      $cell setLocation $middle_x $middle_y
      lappend moved [$cell getName]
    }
  }
  puts [format "adc domain: %d cells moved to (%.0f, %.0f) um: %s" [llength $moved] \
    [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}] [join $moved {, }]]
}
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect

# Every macro sits fixed inside the core on the site grid, apart from the
# others, with its pin edge towards the band.
set site [expr {round($site_width * $dbu)}]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core_box xMin]) % $site} { lappend problems "$name is off the site grid" }
  set orient [$inst getOrient]
  if {$orient ne ([$box yMin] > $band_y ? "R0" : "MX")} { lappend problems "$name is $orient" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}

# every supply pin on the grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr loose }
  }
}
if {$loose} { lappend problems "$loose supply pins off the VDD and VSS nets" }
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { lappend problems "the $net grid is not connected" }
}
if {[llength $problems]} { error "placement: [join $problems {; }]" }

file mkdir $build/place
write_db $build/place/$design.odb
write_def $build/place/$design.def

# reports
estimate_parasitics -placement
set reports $build/place/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $summary [format "utilization %.1f%% (cells, taps and macros over a core of %.0f um2)" [expr {100 * $used / $core_area}] $core_area]

foreach clock {clk_core clk_adc clk_reg clk_sleep} {
  set paths [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set tns 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { set tns [expr {$tns + $slack}] }
  }
  puts $summary [format "%s setup: worst slack %.3f ns, total negative slack %.3f ns, %d endpoints" \
    $clock [get_property [lindex $paths 0] slack] $tns [llength $paths]]
}

# the scan enable's buffer tree
proc buffer_tree {net} {
  set fanout 0
  set leaves 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {![regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      incr leaves
      continue
    }
    incr buffers
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [buffer_tree [$output getNet]] below_leaves below_buffers below_fanout
      incr leaves $below_leaves
      incr buffers $below_buffers
      set fanout [expr {max($fanout, $below_fanout)}]
    }
  }
  return [list $leaves $buffers $fanout]
}
lassign [buffer_tree [$block findNet scan_en]] leaves buffers fanout
puts $summary "scan_en reaches $leaves pins through $buffers buffers, largest fanout $fanout"
close $summary
report_worst_slack -max -digits 3 >> $reports/summary.txt
report_tns -max -digits 3 >> $reports/summary.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports/setup_by_clock.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# Trial clock tree, measured here and left out of the database. Insertion
# delay and skew are taken at the rising edge of every register and macro
# clock pin, without the variation derates.
clock_tree_synthesis
estimate_parasitics -placement
report_clock_latency > $reports/clock_trial.txt
report_clock_skew >> $reports/clock_trial.txt
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set summary [open $reports/summary.txt a]
foreach {clock insertion_budget skew_budget} {clk_core 3.5 0.6 clk_adc 3.0 0.5} {
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  puts $summary [format "%s trial tree: insertion delay %.3f ns (budget %.1f), skew %.3f ns (budget %.1f)" \
    $clock $latest $insertion_budget [expr {$latest - $earliest}] $skew_budget]
}
close $summary
