set passed 0
set failed 0
set listed {}
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]

# A failing item whose key signoff/pending lists is a listed miss; the row
# must go once the item passes.
proc pending_row {key} {
  if {$key eq "" || ![file exists $::pending_file]} { return 0 }
  set handle [open $::pending_file]
  set rows [split [read $handle] "\n"]
  close $handle
  return [expr {[lsearch -regexp $rows "^[string map {. \\.} $key]\\s"] >= 0}]
}

proc check_item {label ok detail {key ""}} {
  set row [pending_row $key]
  if {$ok && $row} {
    incr ::failed
    puts "FAIL  $label: $detail; passes, but signoff/pending still lists $key"
  } elseif {$ok} {
    incr ::passed
    puts "pass  $label: $detail"
  } elseif {$row} {
    lappend ::listed $key
    puts "MISS  $label: $detail (listed in signoff/pending as $key)"
  } else {
    incr ::failed
    puts "FAIL  $label: $detail"
  }
}

proc finish_checks {} {
  if {[llength $::listed]} { puts "info  [llength $::listed] listed miss: [join $::listed {, }]" }
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# names as the netlist writes them, without DEF's escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# rectangle given as {lx ly ux uy} against a dbBox, touching edges allowed
proc overlaps {rect box} {
  lassign $rect lx ly ux uy
  return [expr {$lx < [$box xMax] && [$box xMin] < $ux && $ly < [$box yMax] && [$box yMin] < $uy}]
}

# the die edge that a port's pin lies on, and its position along that edge
proc pin_side {bterm} {
  if {[llength [$bterm getBPins]] == 0} { return {unplaced 0} }
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  if {[$box xMin] <= [$die xMin]} { return [list west $y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  return [list inside $x]
}

proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__se?df} $name]} { return scan }
  if {[regexp {^sky130_fd_sc_hd__(e?df|dl[xr])} $name]} { return register }
  if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} $name]} { return buffer }
  if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} $name]} { return inverter }
  if {[regexp {^sky130_fd_sc_hd__s?dlclkp} $name]} { return clock_gate }
  return other
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# the clock port behind a clock pin, and whether a clock gate lies between
proc clock_root {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[string match "*dbBTerm*" $driver]} { return [list [plain_name [$driver getName]] $gated] }
    set cell [$driver getInst]
    switch [cell_kind $cell] {
      buffer - inverter { set net [[input_of $cell] getNet] }
      clock_gate {
        set gated 1
        set net [[$cell findITerm CLK] getNet]
      }
      default { return [list "through [plain_name [$cell getName]]" $gated] }
    }
  }
  return {none 0}
}
