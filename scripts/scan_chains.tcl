# Scan chains, traced from each scan_in port through SCD pins to its
# scan_out port, with buffers and inverters allowed between two flops.
set scan_chains 8

# what drives a pin, past buffers and inverters: a port name, an instance
# or "", and the number of inversions modulo 2
proc source_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[string match "*dbBTerm*" $driver]} { return [list "port [plain_name [$driver getName]]" $inverted] }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ni {buffer inverter}} { return [list $inst $inverted] }
    if {$kind eq "inverter"} { set inverted [expr {!$inverted}] }
    set net [[input_of $inst] getNet]
  }
  return {"" 0}
}

# the clock port that reaches a register, and whether a clock gate lies between
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm GATE] }
  if {$iterm eq "NULL"} { return {none 0} }
  return [clock_root $iterm]
}

# input pins and output ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way, modulo 2
proc loads_of {net} {
  set loads {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind in {buffer inverter}} {
        set out [[output_of $inst] getNet]
        if {$out ne "NULL"} { lappend nets $out [expr {$kind eq "inverter" ? !$inverted : $inverted}] }
      } else {
        lappend loads $iterm $inverted
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm $inverted }
    }
  }
  return $loads
}

# registers, their clocks and the synchronizers
set registers {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] in {scan register}} { lappend registers $inst }
}
set sync_prefixes {}
foreach inst $registers {
  set clock($inst) [clock_of $inst]
  if {[regexp {^(.+)\.meta(\[[0-9]+\])?(\$.*)?$} [plain_name [$inst getName]] -> prefix]} {
    lappend sync_prefixes $prefix
  }
}
set sync_prefixes [lsort -unique $sync_prefixes]
proc sync_stage {inst} {
  set name [plain_name [$inst getName]]
  foreach prefix $::sync_prefixes {
    if {[string first "$prefix." $name] == 0} {
      return [expr {[regexp {\.meta(\[[0-9]+\])?(\$.*)?$} $name] ? "first" : "second"}]
    }
  }
  return ""
}

# trace every chain
set chained [dict create]
set chain_clocks {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set label "scan chain $index"
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check_item $label 0 "no scan_in\[$index\] or scan_out\[$index\] port"
    lappend chain_clocks none
    continue
  }
  set flops {}
  set problems {}
  set net [$scan_in getNet]
  set ended 0
  set inversions 0
  while {!$ended} {
    set next {}
    foreach {load inverted} [loads_of $net] {
      if {$load eq $scan_out} {
        set ended 1
        set inversions [expr {$inversions + $inverted}]
      } elseif {[string match "*dbBTerm*" $load]} {
        continue
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
        set step $inverted
      }
    }
    if {$ended && [llength $next] == 0} break
    if {[llength $next] != 1 || $ended} {
      lappend problems [expr {[llength $next] == 0 ? "ends after [llength $flops] flops without reaching scan_out\[$index\]" : "forks after [llength $flops] flops"}]
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained $flop]} {
      lappend problems "loops back to [plain_name [$flop getName]]"
      break
    }
    dict set chained $flop $index
    lappend flops $flop
    set inversions [expr {$inversions + $step}]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "Q of [plain_name [$flop getName]] unconnected"
      break
    }
  }

  # what the chain holds
  set clocks [lsort -unique [lmap flop $flops { lindex $clock($flop) 0 }]]
  set ungated_core 0
  set sync_flops {}
  set direct {}
  set not_scan {}
  set scan_enable_problems 0
  foreach flop $flops {
    lassign $clock($flop) port gated
    if {$port eq "clk_core" && !$gated} { incr ungated_core }
    set stage [sync_stage $flop]
    if {$stage ne ""} { lappend sync_flops "[plain_name [$flop getName]] ($stage stage)" }
    if {[cell_kind $flop] ne "scan"} { lappend not_scan [plain_name [$flop getName]] }
    set source [lindex [source_of [$flop findITerm D]] 0]
    if {$source ne "" && ![string match "port *" $source] && [info exists clock($source)] \
        && [lindex $clock($source) 0] ne $port} {
      lappend direct "[plain_name [$flop getName]] from [lindex $clock($source) 0]"
    }
    if {[source_of [$flop findITerm SCE]] ne {{port scan_en} 0}} { incr scan_enable_problems }
  }
  if {[llength $clocks] != 1} { lappend problems "clocks [join $clocks {, }]" }
  if {$ungated_core} { lappend problems "$ungated_core free-running core flops" }
  if {[llength $sync_flops]} { lappend problems "synchronizer flops [join [lrange $sync_flops 0 3] {, }]" }
  if {[llength $direct]} { lappend problems "first stages outside the synchronizers: [join [lrange $direct 0 3] {, }]" }
  if {[llength $not_scan]} { lappend problems "not scan flops: [join [lrange $not_scan 0 3] {, }]" }
  if {$scan_enable_problems} { lappend problems "$scan_enable_problems flops with SCE not on scan_en" }
  if {[llength $flops] && [sync_stage [lindex $flops end]] eq "first"} {
    lappend problems "ends on a synchronizer's first stage"
  }
  lappend chain_clocks [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "mixed"}]
  set ends [expr {[llength $flops] ? "[plain_name [[lindex $flops 0] getName]] to [plain_name [[lindex $flops end] getName]]" : "empty"}]
  check_item $label [expr {[llength $flops] > 0 && [llength $problems] == 0}] \
    "[llength $flops] flops on [join $clocks {, }], $ends[expr {$inversions % 2 ? ", inverting" : ""}][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}

# five core chains and one for each other clock
set counts [dict create]
foreach name $chain_clocks { dict incr counts $name }
set expected [dict create clk_core 5 clk_adc 1 clk_reg 1 clk_sleep 1]
check_item "scan chains by clock" [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] \
  [join [lmap {name count} [lsort -stride 2 $counts] { format "%s %d" $name $count }] ", "]

# what stays out of the chains; a spare flop that a metal-only change made
# a register has no scan pins, so it is named here
set eco_registers [dict create]
if {[info exists ::env(CHECK_ECO_REGISTERS)] && $::env(CHECK_ECO_REGISTERS) ne ""} {
  set file [open $::env(CHECK_ECO_REGISTERS)]
  foreach {spare register} [read $file] { dict set eco_registers $spare $register }
  close $file
}
set unchained_scan {}
set left_out {}
set excluded 0
set spares 0
set eco_outside {}
foreach inst $registers {
  if {[dict exists $chained $inst]} continue
  if {[string match spare_g* [$inst getName]] && [lindex $clock($inst) 0] ni {clk_core clk_adc clk_reg clk_sleep}} {
    incr spares
    continue
  }
  if {[dict exists $eco_registers [$inst getName]]} {
    lappend eco_outside "[$inst getName] ([dict get $eco_registers [$inst getName]])"
    continue
  }
  if {[cell_kind $inst] eq "scan"} {
    lappend unchained_scan [plain_name [$inst getName]]
    continue
  }
  lassign $clock($inst) port gated
  if {[sync_stage $inst] ne "" || ($port eq "clk_core" && !$gated)} {
    incr excluded
  } else {
    lappend left_out [plain_name [$inst getName]]
  }
}

# registers named by the caller, each of whose flops must be on a chain
if {[info exists ::env(CHECK_SCAN_NAMED)] && $::env(CHECK_SCAN_NAMED) ne ""} {
  set named_found {}
  set named_outside {}
  foreach register $::env(CHECK_SCAN_NAMED) {
    set flops {}
    foreach inst $registers {
      set plain [string map {\\ {}} [$inst getName]]
      if {$plain eq $register || [string first "$register\$" $plain] == 0 || [string first "$register\[" $plain] == 0} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} { lappend named_outside "$register (no flop)" }
    foreach inst $flops {
      if {[dict exists $chained $inst]} { lappend named_found $register } else { lappend named_outside [plain_name [$inst getName]] }
    }
  }
  check_item "named registers on chains" [expr {[llength $named_outside] == 0}] \
    "[llength [lsort -unique $named_found]] of [llength $::env(CHECK_SCAN_NAMED)] on a chain ([join $::env(CHECK_SCAN_NAMED) {, }])[expr {[llength $named_outside] ? ", outside: [join $named_outside {, }]" : ""}]"
}
check_item "scan flops all on chains" [expr {[llength $unchained_scan] == 0}] \
  "[dict size $chained] chained[expr {[llength $unchained_scan] ? ", [llength $unchained_scan] not: [join [lrange $unchained_scan 0 3] {, }]" : ""}]"
check_item "flops outside the chains" [expr {[llength $left_out] == 0 && [llength $eco_outside] == [dict size $eco_registers]}] \
  "$excluded synchronizer or free-running flops, $spares spare flops with their clock tied[expr {[dict size $eco_registers] ? ", [llength $eco_outside] of [dict size $eco_registers] ECO registers on spare flops: [join $eco_outside {, }]" : ""}][expr {[llength $left_out] ? ", [llength $left_out] others: [join [lrange $left_out 0 3] {, }]" : ""}]"
