# openroad: the constraints HANDOFF_MODE_SDC of one mode resolved at
# HANDOFF_CORNER on the hand-off netlist and parasitics in HANDOFF_DIR
source flow/settings.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_DIR)
set logs $out/logs
file mkdir $logs

# netlist and views as the sign-off reads them
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_views/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_$corner.spef

# The helper that the constraints source is wrapped as it is read, so that
# the register each clock's port delays count from is recorded.
set ::clock_tree_built 1
rename source ::handoff_source
proc source {args} {
  set result [uplevel 1 [list ::handoff_source {*}$args]]
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::handoff_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::handoff_mean_arrival
    proc ::at_mean_arrival {clock} {
      set words [::handoff_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} { error "at_mean_arrival $clock gave no reference pin: the clock is not propagated" }
      set pin [sta::get_full_name [lindex $words $at+1]]
      if {[info exists ::handoff_reference($clock)] && $::handoff_reference($clock) ne $pin} {
        error "at_mean_arrival $clock gave $pin and $::handoff_reference($clock)"
      }
      set ::handoff_reference($clock) $pin
      return $words
    }
  }
  return $result
}
source $source_sdc
rename source {}
rename ::handoff_source source

set_cmd_units -time ns
write_sdc -no_timestamp -digits 6 $logs/${mode}_${corner}.project.sdc

# The resolved copy: the helper's line becomes propagated clocks, which it
# sets once the tree is built, and each port delay names its clock and
# reference pin.
set in [open $source_sdc]
set lines [split [read -nonewline $in] "\n"]
close $in
set sdc [open $out/${design}_${mode}_${corner}.sdc w]
puts $sdc "# $mode constraints at $corner, written by scripts/write_handoff_sdc.tcl from $source_sdc"
puts $sdc "# on the final layout"
puts $sdc ""
puts $sdc "# Port delays count from each clock's arrival at the register nearest the mean"
puts $sdc "# arrival of its registers. The latencies are that arrival, early and late in ns,"
puts $sdc "# after the edge at the clock port, with this mode's drive and derates."
foreach clock [lsort [array names ::handoff_reference]] {
  set pin [get_pins $::handoff_reference($clock)]
  puts $sdc "set reference_pin($clock) \[get_pins {$::handoff_reference($clock)}\]"
  puts $sdc [format "set reference_latency(%s) {%.4f %.4f}" $clock \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $sdc ""
set dropped 0
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    puts $sdc "set_propagated_clock \[all_clocks\]"
    incr dropped
    continue
  }
  regsub -all {\{\*\}\[at_mean_arrival (\$?\w+)\]} $line {-clock \1 -reference_pin $reference_pin(\1)} line
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/|/work/|/var/|/home/|/tmp/} $line]} {
    error "unresolved line in $source_sdc: $line"
  }
  puts $sdc $line
}
close $sdc
if {$dropped != 1} { error "$dropped source lines in $source_sdc, not 1" }
