# Every signal pin is placed where release 1.2 handed it over, from the
# generated pin file, and fixed there. The file's supply lines are the met5
# straps, which the power grid draws.
set pin_file flow/pins.txt
set frozen {}
set handle [open $pin_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
  if {[llength $line] != 12} { error "$pin_file: unread line '$line'" }
  lassign $line name use edge layer lx ly ux uy centre_x centre_y width height
  if {$use in {power ground}} continue
  if {[dict exists $frozen $name]} { error "$pin_file: $name has more than one line" }
  dict set frozen $name [list $layer $lx $ly $ux $uy $centre_x $centre_y $width $height]
}
close $handle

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
if {[llength $missing]} { error "$pin_file has no line for the ports [join $missing {, }]" }
if {[llength $unknown]} { error "$pin_file names no port of the design: [join $unknown {, }]" }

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
if {[llength $moved]} { error "[llength $moved] pins are not where $pin_file puts them: [join [lrange $moved 0 4] {; }]" }
puts "pins: [dict size $frozen] signal pins placed from $pin_file and fixed, $redrawn redrawn to the file's depth"
