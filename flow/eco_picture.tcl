# openroad -gui flow/eco_picture.tcl, with QT_QPA_PLATFORM=offscreen: the
# selection that highlights the change needs the GUI
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# touched nets in one colour, the spares in use in another
set file [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  select -type Net -name $name -highlight 0
}
close $file
set xs {}
set ys {}
set file [open $::env(PICTURE_CELLS)]
foreach line [split [string trim [read $file]] "\n"] {
  set name [lindex $line 0]
  select -type Inst -name $name -highlight 1
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
close $file

# the spares' bounding box with 150 um around it
set margin [expr {150 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_OUT)
exit
