# openroad: the hand-off netlist and parasitics at CHECK_CORNER, constrained
# either by the project's SDC of CHECK_MODE with the sign-off's helper
# (CHECK_WAY project) or by the hand-off SDC alone (CHECK_WAY handoff); the
# constraints as the timer holds them go to CHECK_REPORTS. In tclsh,
# CHECK_WAY compare compares the two.
source $::env(CHECK_SETTINGS)

set handoff $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set way $::env(CHECK_WAY)
set reports $::env(CHECK_REPORTS)
file mkdir $reports
set passed 0
set failed 0

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
    incr ::passed
  } else {
    puts "FAIL  $text"
    incr ::failed
  }
}

# the two ways' constraints, comments and blank lines aside
if {$way eq "compare"} {
  set lines {}
  foreach file [list $reports/${mode}_${corner}.project.sdc $reports/${mode}_${corner}.handoff.sdc] {
    if {[catch { open $file } in]} {
      result 0 "$corner $mode SDC: no constraints in $file"
      lappend lines {}
      continue
    }
    lappend lines [lsearch -all -inline -not -regexp [split [read $in] "\n"] {^#|^\s*$}]
    close $in
  }
  lassign $lines project own
  set differ {}
  foreach a $project b $own {
    if {$a ne $b} { lappend differ "project: $a | hand-off: $b" }
  }
  set delays [llength [lsearch -all -regexp $own {^set_(input|output)_delay}]]
  set text "$corner $mode SDC: the hand-off SDC gives the timer the project's [llength $project] constraints\
    ($delays port delays)"
  if {[llength $differ]} {
    set text "$corner $mode SDC: the hand-off SDC gives the timer constraints that differ from the\
      project's in [llength $differ] of [llength $project] lines, first [lindex $differ 0]"
  }
  result [expr {[llength $project] > 0 && ![llength $differ]}] $text
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# netlist and views as the sign-off reads them
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_views/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef

if {$way eq "project"} {
  set ::clock_tree_built 1
  source constraints/$mode.sdc
} else {
  set sdc $handoff/${design}_${mode}_$corner.sdc
  set in [open $sdc]
  set text [read $in]
  close $in
  set machine [regexp -all -inline -line {^(?:.*(?:/opt/|/work/|/var/|/home/|/tmp/|/root/)|[^#]*\msource\M).*$} $text]
  set text "$corner $mode SDC: no line sources a file or names a folder of the machine"
  if {[llength $machine]} { append text ", but: [lindex $machine 0]" }
  result [expr {![llength $machine]}] $text
  read_sdc $sdc
  set absent {}
  foreach {clock pin} [array get reference_pin] {
    if {![llength $pin]} { lappend absent $clock }
  }
  set text "$corner $mode SDC: reference registers of [lsort [array names reference_pin]] found in the netlist"
  if {[llength $absent]} { append text ", missing for $absent" }
  result [expr {[array size reference_pin] == 4 && ![llength $absent]}] $text
}

set_cmd_units -time ns
write_sdc -no_timestamp -digits 6 $reports/${mode}_${corner}.$way.sdc

# each port's worst slack, for the top to compare
if {$way eq "handoff"} {
  set out [open $reports/${mode}_${corner}.port_slack w]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    puts $out "$port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]"
  }
  close $out
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || ($way eq "handoff" && $passed == 0)}]
