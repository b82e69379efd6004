# Spare groups for metal-only changes. Each group sits at a point of the
# grid below, placed and fixed ahead of the design's cells, with every
# input on the LO pin of its own conb_1 and every output open. The cells
# and their tie nets are marked do-not-touch, so that repair, the tie
# fanout repair and the clock tree builder leave them as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]

# grid points: rows along the band over the whole core width, and columns
# of three in every channel beside and between the macro columns. A band
# row serves the row reach north and south of its line, and the columns
# keep the corners of each row's spans within about 100 um of a group,
# unless the outline sets their number. Every other row runs back west,
# so that the two kinds of group alternate in both directions. A row on
# the band's centre line steps its groups off it, where the core clock's
# root, trunk and taps stand: groups on that line pushed the root's cells
# aside and the trunk's far branch routed 230 um longer than in release
# 1.2. The end columns stay on the line: stepped, they left the port
# buffers at the east edge 117 um from a group.
set spare_points {}
set band_rows [spare_band_rows [expr {$band_uy - $band_ly}]]
set band_step [expr {($band_uy - $band_ly) / double($band_rows)}]
set band_columns [spare_band_columns [expr {$core_ux - $core_lx}] $band_step]
set column_step [expr {($core_ux - $core_lx) / double($band_columns)}]
set centre_row [expr {$band_rows % 2 ? $band_rows / 2 : -1}]
for {set row 0} {$row < $band_rows} {incr row} {
  for {set step 0} {$step < $band_columns} {incr step} {
    set column [expr {$row % 2 ? $band_columns - 1 - $step : $step}]
    set inner [expr {$column > 0 && $column < $band_columns - 1}]
    set shift [expr {$row == $centre_row && $inner ? ($column % 2 ? $spare_middle_offset : -$spare_middle_offset) : 0.0}]
    lappend spare_points [expr {$core_lx + ($column + 0.5) * $column_step}] [expr {$band_ly + ($row + 0.5) * $band_step + $shift}]
  }
}
set channels [lmap offset $spare_west_offsets { expr {[lindex $column_x 0] - $macro_halo - $offset} }]
for {set column 1} {$column < [llength $column_x]} {incr column} {
  lappend channels [expr {([lindex $column_x [expr {$column - 1}]] + $macro_width + [lindex $column_x $column]) / 2}]
}
foreach offset $spare_east_offsets {
  lappend channels [expr {[lindex $column_x end] + $macro_width + $macro_halo + $offset}]
}
set macro_step [expr {$macro_height / 3.0}]
foreach x $channels {
  for {set row 0} {$row < 3} {incr row} {
    lappend spare_points $x [expr {$core_ly + ($row + 0.5) * $macro_step}]
    lappend spare_points $x [expr {$band_uy + ($row + 0.5) * $macro_step}]
  }
}

# the register port's and the trunk column's groups, where the outline
# has placed them
foreach point {spare_register_point spare_trunk_point} {
  if {[info exists $point]} { lappend spare_points {*}[set $point] }
}

# cells already in each row (taps), as site intervals
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
}
set rows [lsort -integer -index 0 $rows]
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# first free x at or after x in a row, keeping one site clear on each side
proc free_x {y x width} {
  global taken site
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[info exists taken($y)] ? $taken($y) : {}}] {
      lassign $span lx ux
      if {$x < $ux + $site && $lx < $x + $width + $site} {
        set x [expr {$ux + $site}]
        set moved 1
      }
    }
  }
  return $x
}

# the group's cells go into two rows, left to right from the grid point
set group 0
foreach {point_x point_y} $spare_points {
  set kinds [expr {$group % 2 ? $spare_cells_odd : $spare_cells_even}]
  set target_x [expr {round($point_x * $dbu)}]
  set target_y [expr {round($point_y * $dbu)}]
  set here [lmap row $rows { expr {[lindex $row 1] <= $target_x && $target_x < [lindex $row 2] ? $row : [continue]} }]
  set index [lsearch -integer -index 0 -sorted -bisect $here $target_y]
  set index [expr {max(0, min($index, [llength $here] - 2))}]
  set group_name [format "spare_g%03d" $group]
  set tie_net [odb::dbNet_create $block ${group_name}_tie]
  set half [expr {([llength $kinds] + 2) / 2}]
  set cells [concat sky130_fd_sc_hd__conb_1 $kinds]
  set width_total 0
  foreach kind [lrange $cells 0 [expr {$half - 1}]] {
    incr width_total [expr {[[$db findMaster $kind] getWidth] + $site}]
  }
  set start_x [expr {round($point_x * $dbu) - $width_total / 2}]
  set count 0
  foreach kind $cells {
    lassign [lindex $here [expr {$index + ($count >= $half)}]] row_y row_lx row_ux orient
    if {$count == 0 || $count == $half} { set x [expr {max($row_lx, $start_x)}] }
    set master [$db findMaster $kind]
    set x [expr {$row_lx + (($x - $row_lx + $site - 1) / $site) * $site}]
    set x [free_x $row_y $x [$master getWidth]]
    if {$x + [$master getWidth] > $row_ux} { error "spare group $group does not fit its rows at $point_x $point_y" }
    set short [regsub {^sky130_fd_sc_hd__} $kind {}]
    set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $group_name $short $count]]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend taken($row_y) [list $x [expr {$x + [$master getWidth]}]]
    if {$kind eq "sky130_fd_sc_hd__conb_1"} {
      [$inst findITerm LO] connect $tie_net
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
    }
    $inst setDoNotTouch 1
    set x [expr {$x + [$master getWidth] + $site}]
    incr count
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
puts [format "spares: %d groups, %d cells" $group \
  [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_g*]]]
