source flow/session.tcl

read_verilog $build/synth/$design.v
link_design $design
timing_setup

# core size from the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_needed [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($core_utilization - $tap_share)}]

# die exactly at the outline's aspect; the core takes whole rows and sites
# inside the margins. Once an outline is accepted, it is held at the row
# count that this rule gave, so that a later netlist keeps it.
set rows 1
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set die_width [expr {$die_aspect * $die_height}]
  set sites [expr {int(floor(($die_width - 2 * $core_margin_x) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  if {[info exists frozen_rows]} {
    if {$rows == $frozen_rows} break
  } elseif {$core_width * $core_height >= $core_needed} {
    break
  }
  incr rows
}
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site unithd
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers

source flow/macros.tcl
source flow/pins.tcl
source flow/pdn.tcl

# utilization as the sign-off counts it: cells, taps and macros over the core
proc used_area {} {
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $used
}
puts [format "floorplan: utilization %.1f%%" [expr {100 * [used_area] / ($core_width * $core_height)}]]

source flow/scan_swap.tcl
puts [format "floorplan: utilization %.1f%% with scan flops" [expr {100 * [used_area] / ($core_width * $core_height)}]]

source flow/spares.tcl
puts [format "floorplan: utilization %.1f%% with spare cells" [expr {100 * [used_area] / ($core_width * $core_height)}]]

file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
