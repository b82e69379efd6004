source flow/corners.tcl

read_db $build/route/$design.odb
timing_setup
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/eco/reports
file mkdir $reports

extract_corners $build/eco/parasitics
set setup [worst_slack -max]
set hold [worst_slack -min]
# Slew and capacitance are judged against limits with the repair's margin
# taken off, because the sign-off's extraction can read a single net above
# this one: it read 0.509 ns on u_time_filter._12988_, which read under the
# 0.5 ns limit here (run S14 on commit 9b860d2).
set_max_transition [expr {$max_transition * (1 - $eco_limit_margin / 100.0)}] [current_design]
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set_max_transition $max_transition [current_design]
set limits [regexp -all {VIOLATED} $text]
set file [open $reports/electrical_before.txt w]
puts $file $text
close $file
set out [open $reports/summary.txt w]
puts $out [format "before: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses within the margin" $setup $hold $limits]

# clock nets over the slew bound, with the worst pin of each
proc slow_clock_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$worst > $::eco_clock_slew} { lappend found [list $net $worst] }
  }
  return $found
}
set slow_nets [slow_clock_nets]
foreach entry $slow_nets {
  lassign $entry net worst
  puts $out [format "clock net %s: slew %.3f ns, over %.2f ns" [$net getName] $worst $eco_clock_slew]
}

# A tap whose span holds only a few registers gets no tree below it and
# drives them over the band's wire. The tree stage sizes each tap on its
# placed estimate for its latency, and a clkbuf_2 left that way gave
# 167 ps at one register 205 um away at tt in run S31, over the sign-off's
# 150 ps. Such a tap takes at least eco_bare_tap_cell, whose wire to
# registers 460 um away read 0.21 ns at ss in the same run.
proc bare_taps {} {
  set found {}
  set floor [lsearch $::tap_cells $::eco_bare_tap_cell]
  foreach inst [$::block getInsts] {
    if {![string match clk_core_tap_* [$inst getName]]} continue
    if {[lsearch $::tap_cells [[$inst getMaster] getName]] <= $floor} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {__(clkbuf|clkinv|buf|inv|dlygate|clkdlybuf|sdlclkp)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
set weak_taps [bare_taps]
foreach inst $weak_taps {
  puts $out [format "tap %s: %s drives registers without a tree" [$inst getName] [[$inst getMaster] getName]]
}

# The gate-control flops ahead of the root gate end a chain of delay
# buffers, built at the clock tree stage to the gated sinks' mean arrival
# as estimated then. The figures are the latest arrival at the chain's
# flops, the mean over the gated sinks and the delay of the chain's last
# buffer, all at the slow corner.
proc free_clock_figures {} {
  set chain {}
  foreach inst [$::block getInsts] {
    if {[string match clk_core_free_* [$inst getName]]} { lappend chain $inst }
  }
  set end ""
  foreach inst $chain {
    set ahead 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[string match clk_core_free_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} { set ahead 1 }
    }
    if {!$ahead} { set end $inst }
  }
  if {$end eq ""} { error "no delay chain ahead of the gate-control flops" }
  set free_pins {}
  foreach iterm [[[$end findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend free_pins [get_pins [$iterm getName]] }
  }
  set free_names [lmap pin $free_pins { get_full_name $pin }]
  set gate_output [get_property [get_pins u_core_gate.u_icg/GCLK] arrival_max_rise]
  set gated {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $arrival <= $gate_output} continue
    if {[get_full_name $pin] ni $free_names} { lappend gated $arrival }
  }
  set arrival [tcl::mathfunc::max {*}[lmap pin $free_pins { get_property $pin arrival_max_rise }]]
  set step [expr {[get_property [get_pins [$end getName]/X] arrival_max_rise] \
    - [get_property [get_pins [$end getName]/A] arrival_max_rise]}]
  return [list $end $free_pins $arrival [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] $step]
}
lassign [free_clock_figures] chain_end free_pins free_arrival gated_mean free_step
set free_early [expr {$free_arrival < $gated_mean - $free_step / 2}]
puts $out [format "free-running flops: arrival %.3f ns, gated mean %.3f ns, delay step %.3f ns" \
  $free_arrival $gated_mean $free_step]

# An input port whose net reaches a gate farther than this from its pin
# gets a buffer beside the pin. Up to 100 um of met2 (about 90 ohm and
# 20 fF with its gate) the port wire's own RC delay is about a picosecond.
set port_buffer_reach 100
set port_buffer_cell sky130_fd_sc_hd__buf_4

# Input ports whose wire runs far to the first gate. The block's timing
# view holds a port net as one pin capacitance, so the resistance of a long
# wire between the top's driving cell and the block's first gate is lost
# from it: on L19 the view read the hold arc at fft_car_i[14], 440 um from
# its gate, 18 ps more optimistic than flat timing at ss. A buffer beside
# the pin puts that wire inside the view's arcs. Clock ports keep their
# trunk.
proc far_input_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set dbu [$::block getDbUnitsPerMicron]
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "RESET"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$reach > $::port_buffer_reach * $dbu} { lappend found [list $bterm $pin_x $pin_y [expr {$reach / double($dbu)}]] }
  }
  return $found
}
set far_ports [far_input_ports]
foreach entry $far_ports {
  lassign $entry bterm x y reach
  puts $out [format "input port %s: a gate %.1f um from the pin, over %d um" [$bterm getName] $reach $port_buffer_reach]
}

# A round runs only where the routed layout keeps less setup slack than the
# repair margin, misses hold or a limit, a clock net is over the slew bound,
# the free-running flops are early, an input port's wire runs far or a
# tap drives registers bare.
if {$setup < $setup_margin || $hold < 0 || $limits > 0 || [llength $slow_nets] > 0 || $free_early
    || [llength $far_ports] > 0 || [llength $weak_taps] > 0} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  remove_fillers
  global_route -start_incremental

  # The repeater drives every load of the net, so that the branches behind
  # it keep their balance, and stands halfway along the wire from the driver
  # to the farthest load. A load on the way to that point draws it back,
  # because from there the repeater's own wire is no longer and the driver's
  # is shorter. The trunk's cells are dont_touch and are freed only for the
  # insertion.
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $slow_nets {
    set net [lindex $entry 0]
    set driver ""
    set loads {}
    set held {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
      if {[[$iterm getInst] isDoNotTouch]} { lappend held [[$iterm getInst] getName] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driving cell to repeat" }
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach -1
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} { lassign [list $distance $x $y] reach far_x far_y }
    }
    set half [expr {$reach / 2.0}]
    set nearer 0
    set run_x [expr {abs($far_x - $driver_x)}]
    if {$half <= $run_x} {
      set x [expr {$driver_x + ($far_x >= $driver_x ? $half : -$half)}]
      set y $driver_y
    } else {
      set x $far_x
      set y [expr {$driver_y + ($far_y >= $driver_y ? 1 : -1) * ($half - $run_x)}]
    }
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      if {$distance <= $half && ($load_x - $driver_x) * ($far_x - $driver_x) > 0 && $distance > $nearer} {
        lassign [list $distance $load_x $load_y] nearer x y
      }
    }
    if {[llength $held] > 0} { unset_dont_touch [get_cells $held] }
    set name [[$driver getInst] getName]
    set repeater [insert_buffer -buffer_cell $eco_repeater_cell -load_pins [get_pins [lmap iterm $loads { $iterm getName }]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name ${name}_repeater -net_name ${name}_repeated]
    if {[catch {$repeater getName}]} { set repeater [$block findInst [get_full_name $repeater]] }
    set repeated [[$repeater findITerm X] getNet]
    $repeated setSigType CLOCK
    $repeated setNonDefaultRule [$net getNonDefaultRule]
    set_dont_touch [get_cells [concat $held [list [$repeater getName]]]]
    puts $out [format "repeater %s at (%.1f, %.1f) um drives %s, %d loads" [$repeater getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [$repeated getName] [llength $loads]]
  }

  foreach inst $weak_taps {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    unset_dont_touch [get_cells $name]
    replace_cell $name $eco_bare_tap_cell
    set_dont_touch [get_cells $name]
    puts $out [format "tap %s: %s replaced by %s" $name $master $eco_bare_tap_cell]
  }

  # a buffer beside each far input pin, inside the core's edge, drives every
  # load of the port's net
  set core [$block getCoreArea]
  set margin [expr {3 * $dbu}]
  foreach entry $far_ports {
    lassign $entry bterm pin_x pin_y reach
    set x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { $iterm getName }]
    regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _ tag
    set tag [string trimright $tag _]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins $loads] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_buffer_${tag}_ -net_name port_buffered_${tag}_]
    if {[catch {$buffer getName}]} { set buffer [$block findInst [get_full_name $buffer]] }
    puts $out [format "port buffer %s at (%.1f, %.1f) um drives %d loads of %s" [$buffer getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads] [$bterm getName]]
  }

  # Extracted arrivals put the free-running flops early once the trunk is
  # routed, so their chain grows by whole delay buffers, the finer kind where
  # the outline has one, until it ends within half a step of the gated mean. Nets made in this round have no extracted
  # wires until they are routed, so the mean reads a little early behind a
  # new repeater.
  lassign [free_clock_figures] chain_end free_pins free_arrival gated_mean free_step
  set added 0
  while {$free_arrival < $gated_mean - $free_step / 2 && $added < 4} {
    set name clk_core_free_[llength [get_cells clk_core_free_*]]
    lassign [$chain_end getLocation] x y
    unset_dont_touch [get_cells [$chain_end getName]]
    set delay [insert_buffer -buffer_cell [expr {$free_fine_cell eq "" ? $free_delay_cell : $free_fine_cell}] -load_pins $free_pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name]
    if {[catch {$delay getName}]} { set delay [$block findInst [get_full_name $delay]] }
    [[$delay findITerm X] getNet] setSigType CLOCK
    set_dont_touch [get_cells [list [$chain_end getName] [$delay getName]]]
    incr added
    lassign [free_clock_figures] chain_end free_pins free_arrival gated_mean free_step
  }
  puts $out [format "free-running flops: %d delay buffers added, arrival %.3f ns, gated mean %.3f ns" \
    $added $free_arrival $gated_mean]

  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # cells that stand as they were are held, so that only new and resized
  # cells move in legalization
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lrange $before($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus [lindex $before($name) 2]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }

  # wires of every net whose pins changed or moved are routed anew
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  # rerouted long nets may break the antenna rule again: diodes and another
  # detailed route, three times at most
  set rounds 0
  while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
    puts $out "antenna check: $antennas nets over the ratio, repair round [incr rounds]"
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/drc.rpt -verbose 1
  }
  puts $out "antenna check: $antennas nets over the ratio after $rounds repair rounds"
  check_placement
  filler_placement $filler_cells
  global_connect
  puts $out "changed: [dict size $touched] nets routed anew"

  extract_corners $build/eco/parasitics
  set_max_transition [expr {$max_transition * (1 - $eco_limit_margin / 100.0)}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set_max_transition $max_transition [current_design]
  set limits [regexp -all {VIOLATED} $text]
  puts $out [format "after: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses within the margin" \
    [worst_slack -max] [worst_slack -min] $limits]
  lassign [free_clock_figures] chain_end free_pins free_arrival gated_mean free_step
  puts $out [format "free-running flops routed: arrival %.3f ns, gated mean %.3f ns" $free_arrival $gated_mean]
  foreach entry [slow_clock_nets] {
    lassign $entry net worst
    puts $out [format "still over the bound: clock net %s, slew %.3f ns" [$net getName] $worst]
  }
} else {
  puts $out "nothing to repair"
}
close $out

write_db $build/eco/$design.odb
write_def $build/eco/$design.def
