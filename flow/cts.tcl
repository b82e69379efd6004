source flow/corners.tcl

read_db $build/place/$design.odb
timing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $x
}

# new cell of the clock structure, or one moved there, at a spot that
# detailed placement makes legal
proc put_cell {name master x y} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name] }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# every port meets a buffer of its own
buffer_ports -inputs -outputs

# root gate on the band's centre line, straight above the clock pin
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set root_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set gate [put_cell u_core_gate.u_icg "" $root_x $band_y]
set gated [[$gate findITerm GCLK] getNet]

# The gated sinks are split into equal spans along the band, one tap for
# each. A binary trunk reaches every tap through the same number of buffers
# and nearly the same length of wire, so that the taps leave together and
# the tree builder works below each tap alone.
set sinks {}
foreach iterm [$gated getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend sinks [list [pin_x $iterm] $iterm]
}
set sinks [lsort -integer -index 0 $sinks]
set west [lindex $sinks 0 0]
set span [expr {[lindex $sinks end 0] - $west + 1}]

# The gate drives one trunk buffer for each branch of the next level,
# side by side at the root, so that every buffer drives one branch alone:
# a buffer that drove both branches of its half saw about 0.4 pF and its
# far load a slew over 0.5 ns.
set gate_width [[$gate getMaster] getWidth]
set driving {}
foreach index {0 1 2 3} offset {-2 -1 1 2} {
  set inst [put_cell clk_core_trunk_0_$index $trunk_cell [expr {$root_x + $offset * $gate_width}] $band_y]
  [$inst findITerm A] connect $gated
  lappend driving $inst
}
set trunk $driving
set levels [expr {round(log($trunk_taps) / log(2))}]
for {set level 2} {$level <= $levels} {incr level} {
  set nodes [expr {1 << $level}]
  set next {}
  for {set index 0} {$index < $nodes} {incr index} {
    set parent [lindex $driving [expr {$level == 2 ? $index : $index / 2}]]
    set name [expr {$level < $levels ? "clk_core_trunk_${level}_$index" : "clk_core_tap_$index"}]
    set x [expr {$west + ($index + 0.5) * $span / $nodes}]
    # A branching node stands at its child nearer the root, which shortens
    # the root buffer's run without lengthening its own, and each level
    # keeps a row of gcells of its own on the band.
    if {$level < $levels} {
      set step [expr {$span / (4.0 * $nodes)}]
      set x [expr {abs($x - $step - $root_x) < abs($x + $step - $root_x) ? $x - $step : $x + $step}]
    }
    set inst [put_cell $name $trunk_cell $x [expr {$band_y + [lindex $trunk_rows $level] * $dbu}]]
    set net [[$parent findITerm X] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$parent getName]_out"]
      $net setSigType CLOCK
      [$parent findITerm X] connect $net
    }
    [$inst findITerm A] connect $net
    lappend next $inst
    lappend trunk $inst
  }
  set driving $next
}
set tap_nets {}
foreach tap $driving {
  set net [odb::dbNet_create $block "[$tap getName]_out"]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  lappend tap_nets $net
}
foreach sink $sinks {
  lassign $sink x iterm
  set index [expr {min($trunk_taps - 1, int(($x - $west) * $trunk_taps / $span))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $index]
}
puts [format "trunk: %d sinks from x %.0f to %.0f um, %d taps" [llength $sinks] \
  [expr {$west / double($dbu)}] [expr {($west + $span) / double($dbu)}] $trunk_taps]

# The adc domain's synchronizers, with the one cell behind each, stand
# among the adc logic, so that the adc tree stays in the west.
set adc_sinks {}
foreach iterm [[$block findNet clk_adc] getITerms] { lappend adc_sinks [list [pin_x $iterm] $iterm] }
set adc_sinks [lsort -integer -index 0 $adc_sinks]
set adc_x [lindex $adc_sinks [expr {[llength $adc_sinks] / 2}] 0]
set moved 0
foreach sink $adc_sinks {
  lassign $sink x iterm
  if {abs($x - $adc_x) < 1000 * $dbu} continue
  set flop [$iterm getInst]
  set cells [list $flop]
  set output [[$flop findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 2} {
    foreach load [$output getITerms] {
      set cell [$load getInst]
      if {$cell ne $flop && ![[$cell getMaster] isSequential]} { lappend cells $cell }
    }
  }
  foreach cell $cells {
    put_cell [$cell getName] "" $adc_x $band_y
    incr moved
  }
}
puts "adc tree: $moved cells moved to x [expr {$adc_x / $dbu}] um"

# The clock climbs from the pin to the band through an inverter pair of
# its own: one at the pin, one beside the root gate that drives the gate
# and the free-running flops, which stand there too. Left to the tree
# builder, this stage took two to five levels, as the placer had put those
# flops.
set port_net [$block findNet clk_core]
set root_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set pin_box [$clock_pin getBBox]
set pin_y [expr {[$pin_box yMin] < $band_y ? [$core yMin] : [$core yMax] - round($row_height * $dbu)}]
set climb [put_cell clk_core_root_0 [lindex $root_cells 0] $root_x $pin_y]
set feed [put_cell clk_core_root_1 [lindex $root_cells 1] [expr {$root_x + 3 * $gate_width}] $band_y]
[$climb findITerm A] connect $port_net
set climb_net [odb::dbNet_create $block clk_core_root_0_out]
$climb_net setSigType CLOCK
[output_of $climb] connect $climb_net
[$feed findITerm A] connect $climb_net
set feed_net [odb::dbNet_create $block clk_core_root_1_out]
$feed_net setSigType CLOCK
[output_of $feed] connect $feed_net
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $feed_net
  if {[$iterm getInst] ne $gate} { put_cell [[$iterm getInst] getName] "" [expr {$root_x + 4 * $gate_width}] $band_y }
}
set root_pair [list $climb $feed]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [concat [list $gate] $root_pair $trunk] { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst [concat $root_pair $trunk] { get_cells [$inst getName] }]

# The trunk runs on met3 and met4 at twice the width and three times the
# spacing, so that its long branches stay fast and sharp.
set_routing_layers -signal $signal_layers -clock $trunk_layers
create_ndr -name clock_trunk -width *$trunk_ndr_width -spacing *$trunk_ndr_spacing
foreach inst [concat [list $climb] [lrange $trunk 0 end-$trunk_taps]] {
  assign_ndr -ndr clock_trunk -net [[[output_of $inst] getNet] getName]
}

# Each gate below the root stands among its taps' sinks and its own clock
# net is listed too, since the tree builder leaves a net behind a gate
# unbuffered unless it is named.
set branch_nets {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || $inst eq $gate} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 2} { lappend branch_nets [$net getName] }
}
puts "gated branches: [llength $branch_nets] nets with a tree of their own"

# trees below the taps and on the other clocks
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] $branch_nets clk_adc clk_reg clk_sleep] \
  -distance_between_buffers $clock_buffer_distance {*}$::env(TREE_OPTIONS)
detailed_placement

# The taps' trees differ in depth. Each tap that comes out early gets the
# weakest buffer that keeps it at or before the latest tap, which evens
# out the core clock without another level. The slew bound leaves room
# under the 0.5 ns limit for what extraction adds to the estimate.
estimate_parasitics -placement
proc tap_latency {index} {
  set tree [get_cells "clkbuf_*_clk_core_tap_${index}_out"]
  set nets [get_nets -of_objects [get_pins -of_objects $tree -filter "direction == output"]]
  set latest 0.0
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    if {[string match "clkbuf_*" [get_full_name [get_cells -of_objects $pin]]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}
set taps [lrange $trunk end-[expr {$trunk_taps - 1}] end]
unset_dont_touch [lmap tap $taps { get_cells [$tap getName] }]
set latest 0.0
foreach tap $taps {
  set index [lindex [split [$tap getName] _] end]
  set latency($index) [tap_latency $index]
  set latest [expr {max($latest, $latency($index))}]
}
proc size_tap {tap index latest} {
  set best $::trunk_cell
  foreach cell $::tap_cells {
    replace_cell [$tap getName] $cell
    set slew [get_property [get_pins [$tap getName]/X] slew_max_rise]
    if {[tap_latency $index] > $latest + 0.02 || $slew > $::tap_max_slew} break
    set best $cell
  }
  replace_cell [$tap getName] $best
  return $best
}
foreach tap $taps {
  set index [lindex [split [$tap getName] _] end]
  set best [size_tap $tap $index $latest]
  # a tap that its slew keeps early gets small buffers ahead of it
  set count 0
  while {[tap_latency $index] < $latest - $tap_delay_step && $count < 3} {
    replace_cell [$tap getName] $trunk_cell
    insert_buffer -buffer_cell $tap_delay_cell -load_pins [get_pins [$tap getName]/A] \
      -buffer_name clk_core_delay_${index}_$count -net_name clk_core_delay_${index}_$count
    incr count
    set best "$count x $tap_delay_cell, [size_tap $tap $index $latest]"
  }
  puts [format "tap %s: %s, %.3f ns, was %.3f ns" $index $best [tap_latency $index] $latency($index)]
}
set_dont_touch [get_cells {clk_core_tap_* clk_core_delay_*}]

# The gate-control flops run ahead of the root gate. Delay buffers bring
# their clock to the mean arrival of the gated sinks, so that the core
# clock keeps its skew budget over every register.
estimate_parasitics -placement
set gate_output [get_property [get_pins u_core_gate.u_icg/GCLK] arrival_max_rise]
set gated {}
set free_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  if {$arrival > $gate_output} { lappend gated $arrival } else { lappend free_pins $pin }
}
set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
proc free_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}
set step 0
set arrival [free_arrival $free_pins]
set increment 0.0
while {$arrival + $increment / 2 < $gated_mean && $step < 12} {
  insert_buffer -buffer_cell $free_delay_cell -load_pins $free_pins \
    -buffer_name clk_core_free_$step -net_name clk_core_free_$step
  estimate_parasitics -placement
  incr step
  set increment [expr {[free_arrival $free_pins] - $arrival}]
  set arrival [free_arrival $free_pins]
}
puts [format "free-running flops: %d delay buffers, arrival %.3f ns against the gated mean %.3f ns" \
  $step [free_arrival $free_pins] $gated_mean]
if {$step > 0} { set_dont_touch [get_cells clk_core_free_*] }
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

file mkdir $build/cts
write_db $build/cts/$design.odb
write_def $build/cts/$design.def

# reports
estimate_parasitics -placement
set reports $build/cts/reports
file mkdir $reports
foreach corner [list $slow_corner $fast_corner] {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end > $reports/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $reports/hold_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew capacitance fanout} >> $reports/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew capacitance fanout} >> $reports/hold_$corner.txt
}
report_worst_slack -max -digits 3 > $reports/summary.txt
report_worst_slack -min -digits 3 >> $reports/summary.txt
report_tns -max -digits 3 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area >> $reports/summary.txt

foreach corner [list $slow_corner $fast_corner] {
  report_clock_latency -corner $corner > $reports/clock_$corner.txt
  report_clock_skew -corner $corner >> $reports/clock_$corner.txt
}
clock_figures $reports/summary.txt
