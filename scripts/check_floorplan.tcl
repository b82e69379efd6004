source [file join [file dirname [info script]] layout_common.tcl]

source $::env(CHECK_SETTINGS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# outline
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
check_item "die outline" [expr {[info exists die_aspect] && $die_width == $die_aspect * $die_height}] \
  [format "%.2f x %.2f um, %.4f:1 (%s outline, %s), long sides north and south" \
    [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}] $outline \
    [expr {[info exists die_aspect] ? "$die_aspect:1" : "no aspect set"}]]

set margins [list [expr {$core_lx - $die_lx}] [expr {$core_ly - $die_ly}] \
  [expr {$die_ux - $core_ux}] [expr {$die_uy - $core_uy}]]
set margin [tcl::mathfunc::min {*}$margins]
check_item "core margin" [expr {$margin >= 10.0 * $dbu}] \
  [format "%.2f um at least (west, south, east, north %s um), 10 um needed" [um $margin] \
    [join [lmap value $margins { format %.2f [um $value] }] ", "]]

# utilization at the floorplan: cells, taps and macros over the core
set used 0.0
set spare_used 0.0
set floorplan_die ""
set in_components 0
set def [open $::env(CHECK_FLOORPLAN_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set floorplan_die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "floorplan DEF: unknown master $master_name of $name" }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_g* $name]} {
      set spare_used [expr {$spare_used + $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
}
close $def
set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * $used / $core_area}]
# The core is sized for the planned utilization, and whole rows and the
# scan flops move it a little. The spare cells came after the strip's
# outline was frozen, so they are reported beside the figure and not held
# to it. A pending row names one outline, so the slot's item has a key of
# its own.
set same_die [expr {$floorplan_die eq [list $die_lx $die_ly $die_ux $die_uy]}]
set utilization_low [expr {round(10000 * $core_utilization) / 100.0 - 1.0}]
set utilization_high [expr {$utilization_low + 2.0}]
check_item "utilization at the floorplan" \
  [expr {$same_die && $utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.2f%% of a %.0f um2 core (%g%% to %g%%), %.2f%% with the spare cells%s" $utilization \
    [expr {$core_area / $dbu / $dbu}] $utilization_low $utilization_high [expr {100.0 * ($used + $spare_used) / $core_area}] \
    [expr {$same_die ? "" : ", floorplan die differs"}]] \
  [expr {$outline eq "strip" ? "floorplan_utilization" : "floorplan_utilization_$outline"}]

# macros
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set others {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_name} { lappend others [$inst getName] }
}
check_item "macro count" [expr {[llength $macros] == 8 && [llength $others] == 0}] \
  "[llength $macros] macros[expr {[llength $others] ? ", not srams: [join $others]" : ""}]"

# columns from west to east
set north_row {u_corr_mem0 u_state_mem0 u_state_mem1 u_state_mem2}
set south_row {u_corr_mem1 u_state_mem3 u_state_mem4 u_state_mem5}
proc macro_key {inst} {
  foreach key [concat $::north_row $::south_row] {
    if {[regexp "(^|\\.)${key}(\\.|\$)" [plain_name [$inst getName]]]} { return $key }
  }
  return ""
}

set row_of [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set key [macro_key $inst]
  set north [expr {$key in $north_row}]
  set problems {}
  if {$key eq ""} { lappend problems "not one of the eight" }
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
    lappend problems "outside the core"
  }
  if {$north && [$box yMax] != $core_uy} { lappend problems "not flush with the north core edge" }
  if {!$north && [$box yMin] != $core_ly} { lappend problems "not flush with the south core edge" }
  set orient [$inst getOrient]
  if {$north && $orient ne "R0"} { lappend problems "$orient, R0 needed" }
  if {!$north && $orient ne "MX"} { lappend problems "$orient, MX needed" }

  # west channel: to the next macro of the row that lies to the west, or the core edge
  set west_edge $core_lx
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] <= [$box xMin]} { set west_edge [expr {max($west_edge, [$other_box xMax])}] }
  }
  set channel [expr {[$box xMin] - $west_edge}]
  if {$channel < 60 * $dbu} { lappend problems "west channel under 60 um" }
  dict lappend row_of [expr {$north ? "north" : "south"}] [list [$box xMin] $key]

  check_item "macro $key" [expr {[llength $problems] == 0}] \
    [format "%s at (%.2f, %.2f) %s, west channel %.2f um%s" [plain_name [$inst getName]] \
      [um [$box xMin]] [um [$box yMin]] $orient [um $channel] \
      [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}

# order and columns
set order_ok 1
set order_text {}
foreach row {north south} expected [list $north_row $south_row] {
  set placed [lmap item [lsort -integer -index 0 [expr {[dict exists $row_of $row] ? [dict get $row_of $row] : {}}]] { lindex $item 1 }]
  if {$placed ne $expected} { set order_ok 0 }
  lappend order_text "$row [join $placed { }]"
}
if {$order_ok} {
  foreach north_key $north_row south_key $south_row {
    set north_x [lindex [lsearch -inline -index 1 [dict get $row_of north] $north_key] 0]
    set south_x [lindex [lsearch -inline -index 1 [dict get $row_of south] $south_key] 0]
    if {$north_x != $south_x} {
      set order_ok 0
      lappend order_text "$north_key and $south_key not in one column"
    }
  }
}
check_item "macro order" $order_ok [join $order_text "; "]

# keep-outs: soft placement blockages only, none on a macro pin's channel
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard [box_text [$blockage getBBox]] }
}
set obstructions [lmap obstruction [$block getObstructions] { box_text [$obstruction getBBox] }]
check_item "blockages are soft" [expr {[llength $hard] == 0 && [llength $obstructions] == 0}] \
  "[llength [$block getBlockages]] placement blockages, [llength $hard] not soft, [llength $obstructions] routing obstructions"

# A pin's channel runs 60 um out from the macro edge that holds it, as wide
# as the pin plus one um each side.
set reach [expr {60 * $dbu}]
set side_margin [expr {1 * $dbu}]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      set channel [list [expr {[$box xMin] - $reach}] [expr {[$pin yMin] - $side_margin}] [$box xMin] [expr {[$pin yMax] + $side_margin}]]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set channel [list [$box xMax] [expr {[$pin yMin] - $side_margin}] [expr {[$box xMax] + $reach}] [expr {[$pin yMax] + $side_margin}]]
    } elseif {[$pin yMin] <= [$box yMin]} {
      set channel [list [expr {[$pin xMin] - $side_margin}] [expr {[$box yMin] - $reach}] [expr {[$pin xMax] + $side_margin}] [$box yMin]]
    } else {
      set channel [list [expr {[$pin xMin] - $side_margin}] [$box yMax] [expr {[$pin xMax] + $side_margin}] [expr {[$box yMax] + $reach}]]
    }
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      if {[overlaps $channel $blockage_box]} {
        lappend blocked "[macro_key $inst] [[$iterm getMTerm] getName] under [box_text $blockage_box]"
      }
    }
  }
}
check_item "macro pin channels free of blockages" [expr {[llength $blocked] == 0}] \
  [expr {[llength $blocked] ? "[llength $blocked] pins: [join [lrange $blocked 0 5] {; }][expr {[llength $blocked] > 6 ? "; ..." : ""}]" : "every signal pin of the 8 macros"}]

# pins by side, and by zone along the edge where one is set
set column_lx {}
set column_ux {}
foreach key $north_row {
  set item [lsearch -inline -index 1 [expr {[dict exists $row_of north] ? [dict get $row_of north] : {}}] $key]
  lappend column_lx [expr {$item eq "" ? 0 : [lindex $item 0]}]
}
set sram_width [expr {[llength $macros] ? [[[lindex $macros 0] getMaster] getWidth] : 0}]
set column_ux [lmap x $column_lx { expr {$x + $sram_width} }]

set pin_groups [list \
  "adc and clk_adc" {adc_* clk_adc} west {} \
  "fft_smp_* west of the first macros" {fft_smp_*} north [list $die_lx [lindex $column_lx 0]] \
  "fft_car_* in the first gap" {fft_car_*} north [list [lindex $column_ux 0] [lindex $column_lx 1]] \
  "dmp_* east of the last macros" {dmp_*} south [list [lindex $column_ux 3] $die_ux] \
  "clk_core in the centre gap" {clk_core} south [list [lindex $column_ux 1] [lindex $column_lx 2]] \
  "register port, control and test" {reg_* clk_reg clk_sleep rst_* tuner_pwr_req test_mode scan_en scan_in* scan_out*} east {} \
]
set grouped {}
foreach {label patterns side span} $pin_groups {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [plain_name [$bterm getName]]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set member 1 }
    }
    if {!$member} continue
    lappend grouped $name
    incr count
    set found [pin_side $bterm]
    if {[lindex $found 0] ne $side} {
      lappend wrong "$name [lindex $found 0]"
    } elseif {$span ne ""} {
      # the whole pin inside its zone, so that no north or south pin stands
      # over a macro column, whatever the outline
      set box [$bterm getBBox]
      if {[$box xMin] < [lindex $span 0] || [$box xMax] > [lindex $span 1]} {
        lappend wrong [format "%s at %.2f um" $name [um [lindex $found 1]]]
      }
    }
  }
  check_item "pins $label" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count on the $side edge[expr {$span eq "" ? "" : [format { from %.2f to %.2f um} [um [lindex $span 0]] [um [lindex $span 1]]]}][expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 5] {, }]" : ""}]"
}
set loose {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[plain_name [$bterm getName]] ni $grouped} { lappend loose [plain_name [$bterm getName]] }
}
check_item "every signal port has a side" [expr {[llength $loose] == 0}] \
  "[llength $grouped] ports[expr {[llength $loose] ? ", none for [join $loose {, }]" : ""}]"

# signal layers
set layer_problems {}
if {![info exists signal_layers] || $signal_layers ne "met1-met4"} {
  lappend layer_problems "settings give signal layers '[expr {[info exists signal_layers] ? $signal_layers : "none"}]'"
}
set tech [[ord::get_db] getTech]
set top_signal_level [[$tech findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
        lappend layer_problems "pin [plain_name [$bterm getName]] on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# signal wires above met4, read from the DEF's regular nets
set routed 0
set high_nets {}
set in_nets 0
set net_name ""
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    regexp {^\s*-\s+(\S+)} $line -> net_name
    if {[regexp {\+\s*ROUTED\s} $line]} { incr routed }
    if {[regexp {\m(met5|M4M5\w*|via4\w*)\M} $line] && [lindex $high_nets end] ne $net_name} {
      lappend high_nets $net_name
    }
  }
}
close $def
foreach net $high_nets { lappend layer_problems "net [plain_name $net] on met5" }
check_item "signal layers met1 to met4" [expr {[llength $layer_problems] == 0}] \
  "settings '[expr {[info exists signal_layers] ? $signal_layers : ""}]', signal pins, $routed routed nets[expr {[llength $layer_problems] ? ": [join [lrange $layer_problems 0 5] {; }]" : ""}]"

# scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

finish_checks
