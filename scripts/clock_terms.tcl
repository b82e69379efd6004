source flow/settings.tcl
source scripts/layout_common.tcl
set corner $slow_corner
set model $::env(TERMS_MODEL)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_views/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
if {[string match *.odb $::env(TERMS_LAYOUT)]} {
  read_db $::env(TERMS_LAYOUT)
} else {
  read_def $::env(TERMS_LAYOUT)
}
read_sdc $::env(TERMS_SDC)
if {$model ne "derated"} { unset_timing_derate }
set_propagated_clock [all_clocks]

# Wire models: the clock check's (the platform's layer RC alone), the tree
# stage's (its own wire RC on top) or a parasitics file.
source $platform/setRC.tcl
switch -glob $model {
  check {
    estimate_parasitics -placement
  }
  stage - derated {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
  }
  *.spef {
    read_spef $model
  }
  default { error "unknown wire model $model" }
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# latest core clock pin as the clock check counts it (every clocked pin)
# and as the tree stage counts it (pins behind the root gate's output)
set gate_output [arrival [get_pins u_core_gate.u_icg/GCLK] rise]
set all {}
set behind {}
set tied 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set value [arrival $pin rise]
  if {$value eq ""} { incr tied; continue }
  lappend all [list $value [get_full_name $pin]]
  if {$value > $gate_output} { lappend behind [list $value [get_full_name $pin]] }
}
set all [lsort -real -index 0 $all]
set behind [lsort -real -index 0 $behind]
puts [format "figure check: %.3f ns at %s over %d pins (%d without a clock)" {*}[lindex $all end] [llength $all] $tied]
puts [format "figure stage: %.3f ns at %s over %d pins" {*}[lindex $behind end] [llength $behind]]
foreach entry [lrange $all end-9 end] { puts [format "late %.3f %s" {*}$entry] }

# Each stage from the port to a sink: the cell's delay, the wire's delay
# behind it and the slew at its load, on the edge that reaches the sink
# rising.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [um [$wire getLength]]
}
proc stages {sink} {
  set edge rise
  set rows {}
  set iterm [[ord::get_db_block] findITerm [plain_name $sink]]
  if {$iterm eq "NULL"} { error "no pin $sink" }
  while 1 {
    set net [$iterm getNet]
    set driver [driver_of $net]
    set load [get_pins [plain_name [$iterm getName]]]
    set load_arrival [arrival $load $edge]
    if {[string match "*dbBTerm*" $driver]} {
      lappend rows [list port [$driver getName] 0.0 $load_arrival [get_property $load slew_max_$edge] [$net getName] [wire_length $net]]
      break
    }
    set cell [$driver getInst]
    set output [get_pins [plain_name [$driver getName]]]
    set wire [expr {$load_arrival - [arrival $output $edge]}]
    set kind [cell_kind $cell]
    set input_edge [expr {$kind ne "inverter" ? $edge : $edge eq "rise" ? "fall" : "rise"}]
    set input [expr {$kind eq "clock_gate" ? [$cell findITerm CLK] : [input_of $cell]}]
    set delay [expr {[arrival $output $edge] - [arrival [get_pins [plain_name [$input getName]]] $input_edge]}]
    set edge $input_edge
    lappend rows [list [plain_name [$cell getName]] [[$cell getMaster] getName] $delay $wire \
      [get_property $load slew_max_$edge] [$net getName] [wire_length $net]]
    set iterm $input
  }
  set total 0.0
  foreach row [lreverse $rows] {
    lassign $row name master delay wire slew net length
    set total [expr {$total + $delay + $wire}]
    puts [format "stage %-46s %-28s cell %6.3f wire %6.3f slew %5.3f total %6.3f net %s %.0f um" \
      $name [string map {sky130_fd_sc_hd__ {}} $master] $delay $wire $slew $total $net $length]
  }
}
foreach sink $::env(TERMS_SINKS) {
  puts "path to $sink: [arrival [get_pins $sink] rise] ns"
  stages $sink
}
