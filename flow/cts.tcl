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
# the tree builder works below each tap alone. The spans count the
# registers behind the unit gates too.
proc is_branch_gate {inst} {
  global gate
  expr {$inst ne $gate && [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]}
}
proc gate_loads {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return {} }
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
set leaf_x {}
set branch_gates {}
foreach iterm [$gated getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[is_branch_gate $inst] && [llength [gate_loads $inst]] > 1} {
    lappend branch_gates $inst
    foreach load [gate_loads $inst] { lappend leaf_x [pin_x $load] }
  } else {
    lappend leaf_x [pin_x $iterm]
  }
}
set leaf_x [lsort -integer $leaf_x]
set west [lindex $leaf_x 0]
set span [expr {[lindex $leaf_x end] - $west + 1}]
proc tap_index {x} {
  global west span trunk_taps
  expr {max(0, min($trunk_taps - 1, int(($x - $west) * $trunk_taps / $span)))}
}

# A unit gate whose registers lie under several taps is copied once for
# each further tap. Every copy stands beside its tap and builds its own
# tree to its registers, so that a gated branch takes the place of a tap's
# tree: hung inside the taps' trees, or at the centre of small clusters
# of their registers, the gates came out 0.2 to 0.5 ns later than the
# free registers at ss (record L21).
set gate_part_least 4
set copies 0
foreach inst $branch_gates {
  set parts [dict create]
  foreach load [gate_loads $inst] {
    lassign [$load getAvgXY] found x y
    if {!$found} { set x [pin_x $load]; set y [lindex [[$load getInst] getLocation] 1] }
    dict lappend parts [tap_index $x] [list $x $y $load]
  }
  # a few registers under a tap join the gate's nearest larger part, so
  # that no copy drives a lone far register without a tree
  foreach index [dict keys $parts] {
    if {[dict size $parts] < 2 || [llength [dict get $parts $index]] >= $gate_part_least} continue
    set nearest ""
    foreach other [dict keys $parts] {
      if {$other == $index || [llength [dict get $parts $other]] < $gate_part_least} continue
      if {$nearest eq "" || abs($other - $index) < abs($nearest - $index)} { set nearest $other }
    }
    if {$nearest eq ""} continue
    dict set parts $nearest [concat [dict get $parts $nearest] [dict get $parts $index]]
    dict unset parts $index
  }
  set number 0
  foreach {index cluster} $parts {
    set tap_x [expr {$west + ($index + 0.5) * $span / $trunk_taps}]
    if {$number == 0} {
      put_cell [$inst getName] "" $tap_x $band_y
      set net [[$inst findITerm GCLK] getNet]
    } else {
      set name "[$inst getName]_copy$number"
      set copy [put_cell $name [[$inst getMaster] getName] $tap_x $band_y]
      foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "${name}_clk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    foreach item $cluster {
      set load [lindex $item 2]
      if {[$load getNet] ne $net} {
        $load disconnect
        $load connect $net
      }
    }
    incr number
  }
}
puts "unit gates: [llength $branch_gates], $copies copies for further taps"
set branch_gates [concat $branch_gates [lmap inst [$block getInsts] { expr {[string match *_copy* [$inst getName]] && [is_branch_gate $inst] ? $inst : [continue]} }]]

set sinks {}
foreach iterm [$gated getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend sinks [list [pin_x $iterm] $iterm]
}
set sinks [lsort -integer -index 0 $sinks]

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
# A first-level branch longer than the repeat length gets a repeater
# halfway, in the row that level keeps. Unbuffered, the far east branch of
# 1.2 mm reached 0.50 ns of slew at ss after routing, and the repeater
# that the ECO stage then added made its taps 0.27 ns late.
set repeaters {}
foreach index {0 1 2 3} {
  set source [lindex $trunk $index]
  set net [[$source findITerm X] getNet]
  lassign [$source getLocation] source_x
  set far_x $source_x
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set x [lindex [[$iterm getInst] getLocation] 0]
    if {abs($x - $source_x) > abs($far_x - $source_x)} { set far_x $x }
  }
  if {abs($far_x - $source_x) <= $trunk_repeat_length * $dbu} continue
  set repeater [put_cell clk_core_trunk_1_$index $trunk_cell [expr {($source_x + $far_x) / 2}] \
    [expr {$band_y + [lindex $trunk_rows 1] * $dbu}]]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  [$repeater findITerm A] connect $net
  set output [odb::dbNet_create $block "[$repeater getName]_out"]
  $output setSigType CLOCK
  [$repeater findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend repeaters $repeater
}
set trunk [concat [lrange $trunk 0 3] $repeaters [lrange $trunk 4 end]]
puts "trunk repeaters: [llength $repeaters] on first-level branches over $trunk_repeat_length um"

set tap_nets {}
foreach tap $driving {
  set net [odb::dbNet_create $block "[$tap getName]_out"]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  lappend tap_nets $net
}
set feeds {}
set feed_nets [dict create]
# The gates of each tap hang on a feed buffer beside the tap's
# second-level node, driven from the first level as the node is: a feed
# beside each tap, behind the node, came out 0.15 ns later at ss, and one
# feed for both taps of a node drove 0.36 pF (record L21).
foreach sink $sinks {
  lassign $sink x iterm
  set index [tap_index $x]
  set inst [$iterm getInst]
  $iterm disconnect
  if {[lsearch -exact $branch_gates $inst] < 0} {
    $iterm connect [lindex $tap_nets $index]
    continue
  }
  set upper [[[lindex $driving $index] findITerm A] getNet]
  set node [[lindex [lmap term [$upper getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getInst]
  if {![dict exists $feed_nets $index]} {
    set source [[$node findITerm A] getNet]
    lassign [$node getLocation] node_x node_y
    set side [expr {$index % 2 ? 1 : -1}]
    set feed [put_cell clk_core_gates_$index $trunk_cell [expr {$node_x + $side * 3 * $gate_width}] $node_y]
    [$feed findITerm A] connect $source
    set net [odb::dbNet_create $block clk_core_gates_${index}_out]
    $net setSigType CLOCK
    [$feed findITerm X] connect $net
    dict set feed_nets $index $net
    lappend feeds $feed
  }
  $iterm connect [dict get $feed_nets $index]
}
set trunk [concat $trunk $feeds]
puts "gate feeds: [llength $feeds] beside the second-level nodes, [llength $branch_gates] gates"
puts [format "trunk: %d sinks from x %.0f to %.0f um, %d taps" [llength $sinks] \
  [expr {$west / double($dbu)}] [expr {($west + $span) / double($dbu)}] $trunk_taps]

# The adc domain's synchronizers, with the one cell behind each, stand
# among the adc logic, so that the adc tree stays in the west. A flop whose
# reset is driven from as far away stays where placement put it: moved
# alone, the reset synchronizers split the shift-mode path from rst_adc_n
# into three crossings of the die (-3.2 ns in run L24).
# Where the placement stage already keeps the adc domain together, this
# stage moves no placed cell.
set adc_sinks {}
if {$adc_tree_move} {
  foreach iterm [[$block findNet clk_adc] getITerms] { lappend adc_sinks [list [pin_x $iterm] $iterm] }
}
set adc_sinks [lsort -integer -index 0 $adc_sinks]
set adc_x [expr {[llength $adc_sinks] ? [lindex $adc_sinks [expr {[llength $adc_sinks] / 2}] 0] : 0}]
set moved 0
foreach sink $adc_sinks {
  lassign $sink x iterm
  if {abs($x - $adc_x) < 1000 * $dbu} continue
  set flop [$iterm getInst]
  set reset_far 0
  foreach pin {RESET_B SET_B} {
    set reset [$flop findITerm $pin]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    foreach driver [[$reset getNet] getITerms] {
      if {[$driver isOutputSignal] && abs([pin_x $driver] - $adc_x) >= 1000 * $dbu} { set reset_far 1 }
    }
  }
  if {$reset_far} continue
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

# Each memory's gate stands beside the macro's clock pin. Placed among the
# logic that drives its enable, a top-row gate lay about 300 um from its
# pin, and the ECO stage's repeaters on those nets made the macros the
# latest sinks.
set memory_gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || $inst eq $gate} continue
  set loads [gate_loads $inst]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  lassign [[lindex $loads 0] getAvgXY] found x y
  if {!$found} continue
  put_cell [$inst getName] "" [expr {$x - round($memory_gate_offset * $dbu)}] $y
  incr memory_gates
}
puts "memory gates: $memory_gates beside their macros' clock pins"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [concat [list $gate] $root_pair $trunk] { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst [concat $root_pair $trunk] { get_cells [$inst getName] }]

# The trunk runs on met3 and met4 at twice the width and three times the
# spacing, so that its long branches stay fast and sharp.
set_routing_layers -signal $signal_layers -clock $trunk_layers
create_ndr -name clock_trunk -width *$trunk_ndr_width -spacing *$trunk_ndr_spacing
set trunk_nets {}
foreach inst [concat [list $climb] [lrange $trunk 0 end-[expr {$trunk_taps + [llength $feeds]}]]] {
  lappend trunk_nets [[[output_of $inst] getNet] getName]
  assign_ndr -ndr clock_trunk -net [lindex $trunk_nets end]
}

# the gates' own trees, before the taps' trees are balanced to them
set branch_nets {}
foreach inst $branch_gates {
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > 2} { lappend branch_nets [$net getName] }
}
clock_tree_synthesis -clk_nets $branch_nets -distance_between_buffers $clock_buffer_distance {*}$::env(TREE_OPTIONS)

# trees below the taps and on the other clocks
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] clk_adc clk_reg clk_sleep] \
  -distance_between_buffers $clock_buffer_distance {*}$::env(TREE_OPTIONS)
detailed_placement

# The taps' trees differ in depth. Each tap that comes out early gets the
# weakest buffer that keeps it at or before the latest tap, which evens
# out the core clock without another level. The slew bound leaves room
# under the 0.5 ns limit for what extraction adds to the estimate.
estimate_parasitics -placement
# a tap's latency is that of its latest register, behind the unit gates too
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv|dlygate|clkdlybuf|sdlclkp)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[tree_sinks [$out getNet]] }
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
proc root_latency {root} {
  set latest 0.0
  foreach name [tree_sinks [[output_of $root] getNet]] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}
set roots [concat [lrange $trunk end-[expr {$trunk_taps + [llength $feeds] - 1}] end-[llength $feeds]] $feeds]
unset_dont_touch [lmap root $roots { get_cells [$root getName] }]
set latest 0.0
foreach root $roots {
  set latency([$root getName]) [root_latency $root]
  set latest [expr {max($latest, $latency([$root getName]))}]
}
proc size_root {root latest} {
  set best $::trunk_cell
  foreach cell $::tap_cells {
    replace_cell [$root getName] $cell
    set slew [get_property [get_pins [$root getName]/X] slew_max_rise]
    if {[root_latency $root] > $latest - $::route_allowance || $slew > $::tap_max_slew} break
    set best $cell
  }
  replace_cell [$root getName] $best
  return $best
}
# Routing adds up to about 40 ps to a branch over this estimate, so the
# branches evened out to the latest end that much below it.
set route_allowance 0.04

# takes the delay cell ahead of a pin back out when it made its branch
# later than the aim (insert_buffer adds a number to the names given)
proc undo_delay {pin} {
  set output [$pin getNet]
  set cell [[lindex [lmap term [$output getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getInst]
  set input [[$cell findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
foreach root $roots {
  set name [$root getName]
  set best [size_root $root $latest]
  # a root that its slew keeps early gets small buffers ahead of it
  set count 0
  while {[root_latency $root] < $latest - $tap_delay_step && $count < 6} {
    replace_cell $name $trunk_cell
    set suffix [string map {clk_core_ {}} $name]
    insert_buffer -buffer_cell $tap_delay_cell -load_pins [get_pins $name/A] \
      -buffer_name clk_core_delay_${suffix}_$count -net_name clk_core_delay_${suffix}_$count
    incr count
    set best "$count x $tap_delay_cell, [size_root $root $latest]"
  }
  puts [format "%s: %s, %.3f ns, was %.3f ns" $name $best [root_latency $root] $latency($name)]
}
set_dont_touch [get_cells {clk_core_tap_* clk_core_gates_* clk_core_delay_*}]

# The gates on one feed have trees of different depths, so each gate that
# comes out early gets clkbuf_2 delay cells ahead of it as well.
set delayed 0
foreach inst $branch_gates {
  set name [$inst getName]
  set count 0
  while {[root_latency $inst] < $latest - $tap_delay_step && $count < 6} {
    set suffix [string map {\\ {} . _ [ _ ] _} $name]
    insert_buffer -buffer_cell $tap_delay_cell -load_pins [get_pins $name/CLK] \
      -buffer_name gate_delay_${suffix}_$count -net_name gate_delay_${suffix}_$count
    if {[root_latency $inst] > $latest - $route_allowance} {
      undo_delay [$inst findITerm CLK]
      break
    }
    incr count
    incr delayed
  }
}
puts "gate delays: $delayed clkbuf_2 ahead of [llength $branch_gates] gates"
if {$delayed} { set_dont_touch [get_cells gate_delay_*] }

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
# Where the outline gives a finer cell, the coarse cells stop short of the
# mean and the finer ones close the rest: a whole coarse step of 0.55 ns
# took the slot's free-running flops 0.15 ns past the gated mean and over
# the insertion limit once routed (layout L46).
if {$free_fine_cell eq ""} {
  while {$arrival + $increment / 2 < $gated_mean && $step < 12} {
    insert_buffer -buffer_cell $free_delay_cell -load_pins $free_pins \
      -buffer_name clk_core_free_$step -net_name clk_core_free_$step
    estimate_parasitics -placement
    incr step
    set increment [expr {[free_arrival $free_pins] - $arrival}]
    set arrival [free_arrival $free_pins]
  }
} else {
  while {($step == 0 || $arrival + $increment < $gated_mean) && $step < 12} {
    insert_buffer -buffer_cell $free_delay_cell -load_pins $free_pins \
      -buffer_name clk_core_free_$step -net_name clk_core_free_$step
    estimate_parasitics -placement
    incr step
    set increment [expr {[free_arrival $free_pins] - $arrival}]
    set arrival [free_arrival $free_pins]
  }
  set increment 0.0
  while {$arrival + $increment / 2 < $gated_mean && $step < 24} {
    insert_buffer -buffer_cell $free_fine_cell -load_pins $free_pins \
      -buffer_name clk_core_free_$step -net_name clk_core_free_$step
    estimate_parasitics -placement
    incr step
    set increment [expr {[free_arrival $free_pins] - $arrival}]
    set arrival [free_arrival $free_pins]
  }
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

# Below the trunk, the core clock's nets route without a wide rule. The
# tree builder gives one to the upper half of every tree, and insert_buffer
# gives the trunk's to the nets it splits off ahead of the taps and feeds.
# The gates' trees start beside the taps, so that 360 such nets crowded the
# gcells there past the global router's capacity (record L22). The rules
# are taken off here, because the other clocks' trees keep theirs and
# building those trees apart changed the core clock's tree.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[output_of [$iterm getInst]] getNet]
    if {$output ne "NULL"} { lappend found {*}[tree_nets $output] }
  }
  return $found
}
set keep_rule $trunk_nets
foreach clock {clk_adc clk_reg clk_sleep} {
  lappend keep_rule {*}[lmap net [tree_nets [$block findNet $clock]] { $net getName }]
}
set plain 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [lsearch -exact $keep_rule [$net getName]] >= 0} continue
  $net setNonDefaultRule NULL
  incr plain
}
puts "wide rule taken off $plain clock nets below the trunk"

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

# The clock check reads the core clock's latest pin on the DEF written
# here, with the platform's wire RC alone, and its figure lies above this
# stage's own by the allowance. With an allowance set, the stage stops
# when the two together pass the limit, so that no such tree is routed.
if {$insertion_allowance ne ""} {
  set latest 0.0
  set counted 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set latest [expr {max($latest, $arrival)}]
    incr counted
  }
  if {$counted == 0} {
    puts "clk_core: no clocked pin with an arrival, so nothing to foresee"
    exit 1
  }
  set foreseen [expr {$latest + $insertion_allowance}]
  set out [open $reports/summary.txt a]
  puts $out [format "clk_core at the clock check: %.3f ns foreseen, %.3f ns here with %.3f ns allowance, limit %.3f ns" \
    $foreseen $latest $insertion_allowance $core_insertion_limit]
  close $out
  if {$foreseen > $core_insertion_limit} {
    puts [format "clk_core foreseen at %.3f ns at the clock check, over the %.3f ns limit" $foreseen $core_insertion_limit]
    exit 1
  }
}
