# Every signal pin is placed from the outline's pin file and fixed there.
# The file's supply lines are the met5 straps, which the power grid draws.
proc read_pin_file {path} {
  set pins {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    if {[llength $line] != 12} { error "$path: unread line '$line'" }
    lassign $line name use edge layer lx ly ux uy centre_x centre_y width height
    if {$use in {power ground}} continue
    if {[dict exists $pins $name]} { error "$path: $name has more than one line" }
    dict set pins $name [list $layer $lx $ly $ux $uy $centre_x $centre_y $width $height $edge]
  }
  close $handle
  return $pins
}

if {[file exists $pin_file]} {
  set frozen [read_pin_file $pin_file]
  set source $pin_file
} else {
  # Until an outline has a pin file of its own, its pins are derived: each
  # interface keeps the strip's side, order and spacing, centred in its
  # zone, which lies clear of the macros on the north and south edges.
  set strip [read_pin_file flow/pins.txt]
  set columns_ux [lmap x $column_x { expr {$x + $macro_width} }]
  set zones [list \
    {adc_* clk_adc} [list $band_ly $band_uy] \
    {fft_smp_*} [list $core_lx [lindex $column_x 0]] \
    {fft_car_*} [list [lindex $columns_ux 0] [lindex $column_x 1]] \
    {clk_core} [list [lindex $columns_ux 1] [lindex $column_x 2]] \
    {dmp_*} [list [lindex $columns_ux 3] $core_ux] \
    {reg_* clk_reg clk_sleep rst_* tuner_pwr_req test_mode scan_en scan_in* scan_out*} [list $band_ly $band_uy] \
  ]
  set die [[ord::get_db_block] getDieArea]
  set die_ux [expr {[$die xMax] / 1000.0}]
  set die_uy [expr {[$die yMax] / 1000.0}]
  set frozen {}
  foreach {patterns zone} $zones {
    set members {}
    dict for {name pin} $strip {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend members $name; break }
      }
    }
    if {![llength $members]} { error "no pin of the strip matches $patterns" }
    set edges [lsort -unique [lmap name $members { lindex [dict get $strip $name] 9 }]]
    if {[llength $edges] != 1} { error "pins $patterns lie on the edges $edges" }
    set along [expr {$edges in {north south} ? 5 : 6}]
    set positions [lmap name $members { lindex [dict get $strip $name] $along }]
    set middle [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2.0}]
    set layer [lindex [dict get $strip [lindex $members 0]] 0]
    set pitch [expr {[[[[ord::get_db] getTech] findLayer $layer] [expr {$along == 5 ? "getPitchX" : "getPitchY"}]] / 1000.0}]
    set shift [expr {round(([tcl::mathop::+ {*}$zone] / 2.0 - $middle) / $pitch) * $pitch}]
    foreach name $members {
      lassign [dict get $strip $name] layer lx ly ux uy centre_x centre_y width height edge
      switch $edge {
        north { set centre_x [expr {$centre_x + $shift}]; set centre_y [expr {$die_uy - $height / 2.0}] }
        south { set centre_x [expr {$centre_x + $shift}]; set centre_y [expr {$height / 2.0}] }
        west { set centre_y [expr {$centre_y + $shift}]; set centre_x [expr {$width / 2.0}] }
        east { set centre_y [expr {$centre_y + $shift}]; set centre_x [expr {$die_ux - $width / 2.0}] }
      }
      set position [expr {$along == 5 ? $centre_x : $centre_y}]
      if {$position < [lindex $zone 0] || $position > [lindex $zone 1]} {
        error [format "pin %s at %.2f um falls outside its zone %.2f to %.2f um" $name $position {*}$zone]
      }
      set lx [expr {$centre_x - $width / 2.0}]
      set ux [expr {$centre_x + $width / 2.0}]
      set ly [expr {$centre_y - $height / 2.0}]
      set uy [expr {$centre_y + $height / 2.0}]
      dict set frozen $name [list $layer $lx $ly $ux $uy $centre_x $centre_y $width $height $edge]
    }
  }
  set source "the zones of the outline"
}

# one line for each port, one port for each line
set ports [lmap port [get_ports *] { get_full_name $port }]
set missing {}
foreach name $ports {
  if {![dict exists $frozen $name]} { lappend missing $name }
}
set unknown {}
foreach name [dict keys $frozen] {
  if {$name ni $ports} { lappend unknown $name }
}
if {[llength $missing]} { error "$source has no line for the ports [join $missing {, }]" }
if {[llength $unknown]} { error "$source names no port of the design: [join $unknown {, }]" }

dict for {name pin} $frozen {
  lassign $pin layer lx ly ux uy centre_x centre_y width height
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
    -pin_size [list $width $height] -force_to_die_boundary
}

proc pin_boxes {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# The met2 pins are 0.485 um deep, an odd number of 5 nm grid steps, and
# place_pin rounds half of that up, to 0.49 um. Such a pin is redrawn with
# the file's rectangle, which is on the grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set redrawn 0
set moved {}
dict for {name pin} $frozen {
  lassign $pin layer lx ly ux uy
  set bterm [$block findBTerm $name]
  set want [list $layer {*}[lmap value [list $lx $ly $ux $uy] { expr {round($value * $dbu)} }]]
  if {[pin_boxes $bterm] ne [list $want]} {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lrange $want 1 end]
    incr redrawn
  }
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
  if {[pin_boxes $bterm] ne [list $want]} { lappend moved "$name at [pin_boxes $bterm], not $want" }
}
if {[llength $moved]} { error "[llength $moved] pins are not where $source puts them: [join [lrange $moved 0 4] {; }]" }
puts "pins: [dict size $frozen] signal pins placed from $source and fixed, $redrawn redrawn to the file's depth"
