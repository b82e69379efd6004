source [file join [file dirname [info script]] layout_common.tcl]

source $::env(CHECK_SETTINGS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}

# expected groups from the outline: the band's rows and columns from the
# settings' rules on the band between the macro rows, six in each channel
# column, then the register point and the trunk point where the outline
# sets them
set core [$block getCoreArea]
set macro_columns {}
set band_ly [$core yMin]
set band_uy [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] ni $macro_columns} { lappend macro_columns [$box xMin] }
  if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  } else {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  }
}
set band_height [um [expr {$band_uy - $band_ly}]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set band_rows [spare_band_rows $band_height]
set band_columns [spare_band_columns $core_width [expr {$band_height / $band_rows}]]
set channels [expr {[llength $spare_west_offsets] + [llength $macro_columns] - 1 + [llength $spare_east_offsets]}]
set points [lmap point {spare_register_point spare_trunk_point} { expr {[info exists $point] ? $point : [continue]} }]
set expected_groups [expr {$band_rows * $band_columns + 6 * $channels + [llength $points]}]
set expected_cells 0
for {set group 0} {$group < $expected_groups} {incr group} {
  incr expected_cells [expr {1 + [llength [expr {$group % 2 ? $spare_cells_odd : $spare_cells_even}]]}]
}
set count [llength [concat {*}[dict values $groups]]]
check_item "spare groups" [expr {[dict size $groups] == $expected_groups && $count == $expected_cells}] \
  [format "%d groups of %d (band %d x %d on %.2f x %.2f um, %d channel columns of 6, %d points), %d cells of %d" \
    [dict size $groups] $expected_groups $band_rows $band_columns $core_width $band_height $channels [llength $points] \
    $count $expected_cells]

# each group's kinds as the settings give them
set wrong {}
dict for {group cells} $groups {
  set kinds [lsort [lmap inst $cells { [$inst getMaster] getName }]]
  set want [lsort [concat sky130_fd_sc_hd__conb_1 [expr {[scan $group %d] % 2 ? $spare_cells_odd : $spare_cells_even}]]]
  if {$kinds ne $want} { lappend wrong "g$group" }
}
check_item "spare kinds" [expr {[llength $wrong] == 0}] \
  "[expr {[dict size $groups] - [llength $wrong]}] groups as set[expr {[llength $wrong] ? ", not: [join [lrange $wrong 0 5] {, }]" : ""}]"

# fixed where the floorplan put them
set floorplan_place [dict create]
set def [open $::env(CHECK_FLOORPLAN_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*- (spare_g\S+) (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)} $line -> name master status x y orient]} {
    dict set floorplan_place $name [list $master $x $y [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]]
  }
}
close $def
set moved {}
set loose 0
dict for {group cells} $groups {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $floorplan_place [$inst getName]] || [dict get $floorplan_place [$inst getName]] ne $now} {
      lappend moved [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { incr loose }
  }
}
check_item "spares unmoved" [expr {[llength $moved] == 0 && $loose == 0 && [dict size $floorplan_place] == $count}] \
  "$count cells at their floorplan place, master and orientation, $loose not fixed[expr {[llength $moved] ? ", moved: [join [lrange $moved 0 3] {, }]" : ""}][expr {[dict size $floorplan_place] != $count ? ", [dict size $floorplan_place] in the floorplan DEF" : ""}]"

# Every input on the group's tie, every output open, but for the spares
# that a metal-only change put to use, which must be exactly those listed.
set used [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set file [open $::env(CHECK_SPARES_USED)]
  foreach line [split [string trim [read $file]] "\n"] { dict set used [lindex $line 0] [lrange $line 1 end] }
  close $file
}
set untied {}
set driven {}
set in_use {}
set idle_listed {}
dict for {group cells} $groups {
  set tie ""
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tie [[$inst findITerm LO] getNet] }
  }
  foreach inst $cells {
    if {[dict exists $used [$inst getName]]} {
      set joined 1
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $net eq $tie} { set joined 0 }
        } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          set joined 0
        }
      }
      if {$joined} { lappend in_use [$inst getName] } else { lappend idle_listed [$inst getName] }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        if {$tie eq "" || $tie eq "NULL" || $net ne $tie} { lappend untied $pin }
      } elseif {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { lappend driven $pin }
      }
    }
  }
}
if {[dict size $used]} {
  set kinds [dict create]
  foreach name $in_use { dict incr kinds [regsub {^spare_g\d+_(.*)_\d+$} $name {\1}] }
  set free [expr {$count - [dict size $groups] - [llength $in_use]}]
  check_item "spares in use" [expr {[llength $in_use] == [dict size $used]}] \
    "[llength $in_use] of [dict size $used] listed spares off their tie and driving a load ([join [lmap {kind number} [lsort -stride 2 $kinds] { format "%d %s" $number $kind }] {, }]), $free free, ties aside[expr {[llength $idle_listed] ? ", not in use: [join [lrange $idle_listed 0 3] {, }]" : ""}]"
}
check_item "spare inputs tied" [expr {[llength $untied] == 0}] \
  "[expr {[llength $untied] ? "[llength $untied] off their group's tie: [join [lrange $untied 0 3] {, }]" : "every input on its group's conb_1 LO"}]"
check_item "spare outputs open" [expr {[llength $driven] == 0}] \
  "[expr {[llength $driven] ? "[llength $driven] drive a load: [join [lrange $driven 0 3] {, }]" : "no spare output has a load"}]"

# every placed cell of the design within reach of a group's centre
set centres {}
dict for {group cells} $groups {
  set xs {}
  set ys {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}
set farthest 0.0
set far_cell ""
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_g* [$inst getName]]} continue
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} continue
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach {centre_x centre_y} $centres {
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}
check_item "spare reach" [expr {$cells > 0 && [llength $centres] && $farthest <= $spare_reach * $dbu}] \
  [format "%d cells, the farthest %.1f um from a group's centre (%s), %.0f um allowed" $cells [um $farthest] \
    [plain_name $far_cell] $spare_reach]

# the middle of the register port's read flops beside the group that the
# floorplan puts at the register point, the first after the channels; bits
# 24 to 31 are tied low and stand at the port
set register_index [lsearch $points spare_register_point]
set register_group [format %03d [expr {$band_rows * $band_columns + 6 * $channels + max(0, $register_index)}]]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![regexp {^u_regs\.reg_rdata\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  if {$bit > 23 || ![[$inst getMaster] isSequential]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [expr {$count % 2 ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}
set register_distance 1e12
if {[llength $xs] && [dict exists $groups $register_group]} {
  set gxs {}
  set gys {}
  foreach spare [dict get $groups $register_group] {
    set box [$spare getBBox]
    lappend gxs [$box xMin] [$box xMax]
    lappend gys [$box yMin] [$box yMax]
  }
  set register_distance [expr {hypot([median $xs] - ([tcl::mathfunc::min {*}$gxs] + [tcl::mathfunc::max {*}$gxs]) / 2.0, \
    [median $ys] - ([tcl::mathfunc::min {*}$gys] + [tcl::mathfunc::max {*}$gys]) / 2.0)}]
}
if {$register_index < 0} {
  check_item "register group" 0 \
    "the $outline outline sets no register point, so no group stands beside the register port's read flops"
} else {
  check_item "register group" [expr {[llength $xs] == 24 && $register_distance <= $spare_register_reach * $dbu}] \
    [format "group g%s %.1f um from the middle of %d read flops of the register port (%.0f, %.0f um), %.0f um allowed" \
      $register_group [um $register_distance] [llength $xs] [expr {[llength $xs] ? [um [median $xs]] : 0}] \
      [expr {[llength $ys] ? [um [median $ys]] : 0}] $spare_register_reach]
}

finish_checks
