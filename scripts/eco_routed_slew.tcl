source flow/corners.tcl

# worst slew at ss over the pins of every net in the estimate, on the
# extracted wires that the timing session wrote
read_db $::env(ECO_SLEW_DB)
timing_setup
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $::env(ECO_SLEW_PARASITICS)/$corner.spef
}
set block [ord::get_db_block]

set file [open $::env(ECO_SLEW_ESTIMATE)]
set names {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(#|net\s)} $line] || [string trim $line] eq ""} continue
  # the name as written, since a list read would drop its escapes
  regexp {^(\S+)} $line -> name
  lappend names $name
}
close $file

set out [open $::env(ECO_SLEW_OUT) w]
puts $out "net worst_pin slew_ns"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "$name none none"
    continue
  }
  set worst -1
  set worst_pin none
  foreach iterm [$net getITerms] {
    set pin [$iterm getName]
    with_output_to_variable text { report_slews -corner $slow_corner -digits 3 $pin }
    foreach {all rise fall} [regexp -all -inline {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text] {
      foreach value [list $rise $fall] {
        if {$value > $worst} {
          set worst $value
          set worst_pin $pin
        }
      }
    }
  }
  puts $out [format "%s %s %s" $name $worst_pin [expr {$worst < 0 ? "none" : [format %.3f $worst]}]]
}
close $out
