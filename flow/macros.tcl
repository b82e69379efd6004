# Macro rows: north R0 and south MX, so that the pin edge of every macro faces
# the middle band. Columns from west to east: the correlator's delay line,
# a gap for the carrier pins, state bank 0, the gap where the core clock
# enters, state banks 1 and 2.
set macro_slots {
  u_corr_mem0  0 north
  u_corr_mem1  0 south
  u_state_mem0 1 north
  u_state_mem3 1 south
  u_state_mem1 2 north
  u_state_mem4 2 south
  u_state_mem2 3 north
  u_state_mem5 3 south
}

set sram_master [[ord::get_db] findMaster $sram]
set macro_width [expr {[$sram_master getWidth] / 1000.0}]
set macro_height [expr {[$sram_master getHeight] / 1000.0}]

# Columns start on the site grid and every gap is rounded up to whole
# sites, so that no channel comes out narrower than its stated width.
proc whole_sites {length} {
  expr {round(ceil($length / $::site_width - 1e-6) * $::site_width * 1000) / 1000.0}
}
# The columns stand in the middle of the core unless the outline places
# the first.
set column_x {}
if {[info exists macro_west]} {
  set x [expr {$core_lx + [whole_sites $macro_west]}]
} else {
  set columns_width [expr {4 * $macro_width + $carrier_gap + $clock_gap + $state_gap}]
  set x [expr {$core_lx + [whole_sites [expr {($core_ux - $core_lx - $columns_width) / 2}]]}]
}
foreach gap [list $carrier_gap $clock_gap $state_gap 0] {
  lappend column_x $x
  set x [expr {$core_lx + [whole_sites [expr {$x - $core_lx + $macro_width + $gap}]]}]
}
set band_ly [expr {$core_ly + $macro_height}]
set band_uy [expr {$core_uy - $macro_height}]

set macros [get_cells -hierarchical -filter "ref_name == $sram"]
if {[llength $macros] != [expr {[llength $macro_slots] / 3}]} {
  error "found [llength $macros] macros of $sram, expected [expr {[llength $macro_slots] / 3}]"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set slot ""
  foreach {key column row} $macro_slots {
    if {[string match "*$key*" $name]} { set slot [list $column $row] }
  }
  if {$slot eq ""} { error "macro $name has no slot in the floorplan" }
  lassign $slot column row
  set x [lindex $column_x $column]
  if {$row eq "north"} {
    place_macro -macro_name $name -location [list $x [expr {$core_uy - $macro_height}]] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $core_ly] -orientation MX -exact
  }
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "macro %s at x %.2f, %s" $name $x $row]
}

# Channels between the macros stay open only as far as the west-edge pins
# reach from the band; beyond that, cells would crowd the routes to those
# pins and to the carrier and clock pins, so global placement keeps out.
# Pins further out on a west or east edge (the tied port-1 inputs) keep a
# channel of their own, one pin channel deep and a little wider than the pin.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_holes {}
foreach macro [get_cells -hierarchical -filter "ref_name == $sram"] {
  set inst [[ord::get_db_block] findInst [get_full_name $macro]]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set ly [expr {[$pin yMin] - round($pin_channel_margin * $dbu)}]
    set uy [expr {[$pin yMax] + round($pin_channel_margin * $dbu)}]
    set depth [expr {round(($pin_channel + $pin_channel_margin) * $dbu)}]
    if {[$pin xMin] <= [$box xMin]} {
      lappend pin_holes [list [expr {[$box xMin] - $depth}] $ly [$box xMin] $uy]
    } elseif {[$pin xMax] >= [$box xMax]} {
      lappend pin_holes [list [$box xMax] $ly [expr {[$box xMax] + $depth}] $uy]
    }
  }
}

# a rectangle less the holes, as rectangles
proc subtract_holes {rect holes} {
  lassign $rect lx ly ux uy
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $ux || $hx1 <= $lx || $hy0 >= $uy || $hy1 <= $ly} continue
    set pieces {}
    if {$hy0 > $ly} { lappend pieces [list $lx $ly $ux $hy0] }
    if {$hy1 < $uy} { lappend pieces [list $lx $hy1 $ux $uy] }
    set middle_ly [expr {max($ly, $hy0)}]
    set middle_uy [expr {min($uy, $hy1)}]
    if {$hx0 > $lx} { lappend pieces [list $lx $middle_ly $hx0 $middle_uy] }
    if {$hx1 < $ux} { lappend pieces [list $hx1 $middle_ly $ux $middle_uy] }
    return [concat {*}[lmap piece $pieces { subtract_holes $piece $holes }]]
  }
  return [list $rect]
}

proc soft_blockage {lx ly ux uy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rect [list [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  foreach piece [subtract_holes $rect $::pin_holes] {
    [odb::dbBlockage_create [ord::get_db_block] {*}$piece] setSoft
  }
}
foreach gap [list $carrier_gap $clock_gap $state_gap] column {1 2 3} {
  set ux [expr {[lindex $column_x $column] - $macro_halo}]
  set lx [expr {$ux - $gap + 2 * $macro_halo}]
  soft_blockage $lx [expr {$band_uy + $macro_pin_reach}] $ux $core_uy
  soft_blockage $lx $core_ly $ux [expr {$band_ly - $macro_pin_reach}]
}

# The end zones keep their logic near the band, which bounds the clock tree.
# West of the first macros a channel stays open for their west-edge pins.
set west_ux [expr {[lindex $column_x 0] - $macro_halo}]
set channel_lx [expr {$west_ux - $state_gap}]
soft_blockage $core_lx $band_uy $channel_lx $core_uy
soft_blockage $core_lx $core_ly $channel_lx $band_ly
soft_blockage $channel_lx [expr {$band_uy + $macro_pin_reach}] $west_ux $core_uy
soft_blockage $channel_lx $core_ly $west_ux [expr {$band_ly - $macro_pin_reach}]
set east_lx [expr {[lindex $column_x 3] + $macro_width + $macro_halo}]
soft_blockage $east_lx $band_uy $core_ux $core_uy
soft_blockage $east_lx $core_ly $core_ux $band_ly
