# openroad: a small top around the block's LEF and Liberty at CHECK_CORNER,
# constrained by the hand-off SDC of CHECK_MODE, as the chip's owner reads
# them; reports go to CHECK_REPORTS
source $::env(CHECK_SETTINGS)

set handoff $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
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

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc report_to {file args} {
  sta::redirect_string_begin
  {*}$args
  set text [sta::redirect_string_end]
  set out [open $file a]
  puts -nonewline $out $text
  close $out
  return $text
}

# views; the cells' Liberty serves the SDC's driving cell only
suppress_message ORD 2056
read_lef $tech_lef
read_lef $handoff/$design.lef
read_liberty $cell_views/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $handoff/${design}_$corner.lib
set master [[ord::get_db] findMaster $design]
set view [get_lib_cells -quiet ${design}_$corner/$design]
if {$master eq "NULL" || $view eq ""} {
  result 0 "$corner $mode views: LEF master [expr {$master ne "NULL"}], Liberty cell [expr {$view ne ""}]"
  finish
}

# The top has the block's own port names, wired straight to its pins, so
# that the hand-off SDC names the top's ports.
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  if {$index ne ""} { dict lappend buses $name $index }
}
set ports {}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $buses $name]} {
    set indices [lsort -integer [dict get $buses $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set top $reports/handoff_top.v
set out [open $top w]
puts $out "module handoff_top ([join $ports {, }]);"
puts $out [join $declarations "\n"]
puts $out "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $top
link_design handoff_top
set instance [get_cells u_block]
result [expr {[get_property $instance ref_name] eq $design && [llength [get_pins u_block/*]] == [llength [get_ports *]]}] \
  "$corner $mode top: u_block is $design from ${design}_$corner, [llength [get_ports *]] ports wired to its pins"

# Port delays of the hand-off SDC count from a register inside the block,
# which the top can't see. The Liberty's arcs count from the block's clock
# pin, so an input's delay grows by the reference latency and an output's
# shrinks by it, late for a maximum and early for a minimum, as the timer
# reads a reference pin.
foreach command {set_input_delay set_output_delay} {
  rename $command ::handoff_$command
  proc $command {args} [format {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} { return [::handoff_%1$s {*}$args] }
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set args [lreplace $args $at $at+1]
    set side [expr {"-max" in $args ? "max" : "-min" in $args ? "min" : ""}]
    if {$side eq ""} { error "%1$s without -min or -max: $args" }
    lassign $::reference_latency($clock) early late
    set latency [expr {$side eq "max" ? $late : $early}]
    set sign [expr {"%1$s" eq "set_input_delay" ? 1 : -1}]
    set numbers [lsearch -all -regexp $args {^-?[0-9.]+$}]
    if {[llength $numbers] != 1} { error "%1$s with [llength $numbers] delays: $args" }
    set value [lindex $args [lindex $numbers 0]]
    lset args [lindex $numbers 0] [expr {$value + $sign * $latency}]
    incr ::translated
    ::handoff_%1$s {*}$args
  } $command]
}
set translated 0
set sdc $handoff/${design}_${mode}_$corner.sdc
if {[catch { source $sdc } message]} {
  result 0 "$corner $mode SDC: $message"
  finish
}
result [expr {$translated > 0}] "$corner $mode SDC: read, $translated port delays moved from the reference registers to the clock pins"

# Clock insertion: the Liberty's clock tree paths, read back through the
# timer, for every clock of the SDC.
set file $reports/${mode}_${corner}_latency.rpt
file delete $file
set text [report_to $file report_clock_latency -include_internal_latency -digits 4]
set found {}
set clock ""
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} continue
  if {[regexp {^\s*([0-9.]+)\s+([0-9.]+) internal clock latency$} $line -> early late] && $edge eq "rise"} {
    dict set found $clock [list $early $late]
  }
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  lassign [expr {[dict exists $found $clock] ? [dict get $found $clock] : {none none}}] early late
  result [expr {[string is double -strict $early] && $early > 0 && $late >= $early}] \
    "$corner $mode $clock insertion: the view's clock tree path at the rising edge, early $early ns, late $late ns"
}

# Port arcs: each port that the SDC gives a delay is timed through the
# block's setup and hold arcs (inputs) or its clock-to-output arcs
# (outputs), at both path delays, and its slacks are compared with the
# flat timing's. The register port's bits above 23 are read by nothing,
# so their pins have no arc and their ports no net in the netlist.
set unread {reg_wdata[24] reg_wdata[25] reg_wdata[26] reg_wdata[27] reg_wdata[28] reg_wdata[29] reg_wdata[30] reg_wdata[31]}

# The view's tables are interpolated in slew and load, so its slacks
# stray a few ps from the flat timing's. The top may be pessimistic, and
# optimistic by this much at most.
set slack_tolerance 0.01

set flat {}
if {![catch { open $reports/${mode}_${corner}.port_slack } in]} {
  foreach line [split [read -nonewline $in] "\n"] { dict set flat [lindex $line 0] [lrange $line 1 2] }
  close $in
}
set file $reports/${mode}_${corner}_ports.rpt
file delete $file
set groups {adc {adc_i* adc_q* adc_valid} fft_car {fft_car_*} fft_smp {fft_smp_*} dmp {dmp_*} reg {reg_*} scan {scan_in* scan_out*}}
set arcs {input {max "library setup time" min "library hold time"} output {max "output external delay" min "output external delay"}}
foreach {group patterns} $groups {
  set missing {}
  set unexpected {}
  set unmatched {}
  set worst {max {} min {}}
  set ports [get_ports $patterns]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [sta::port_direction $port]
    set arcless 0
    foreach side {max min} {
      set text [report_to $file report_checks -through [get_pins u_block/$name] -path_delay $side -format full_clock_expanded -digits 4]
      set slack ""
      regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
      if {$slack eq "" || [string first [dict get $arcs $direction $side] $text] < 0} {
        set arcless 1
      } elseif {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
    if {$name in $unread} {
      if {!$arcless} { lappend unexpected $name }
      continue
    }
    if {$arcless} { lappend missing $name }

    foreach side {max min} index {0 1} {
      set top [string tolower [get_property $port slack_$side]]
      set signed [string tolower [expr {[dict exists $flat $name] ? [lindex [dict get $flat $name] $index] : "none"}]]
      if {$top eq "inf" && $signed eq "inf"} continue
      if {"inf" in [list $top $signed] || ![string is double -strict $top] || ![string is double -strict $signed]} {
        lappend unmatched "$name $side"
        continue
      }
      foreach kind {optimism pessimism} difference [list [expr {$top - $signed}] [expr {$signed - $top}]] {
        if {![info exists gap($group,$side,$kind)] || $difference > [lindex $gap($group,$side,$kind) 0]} {
          set gap($group,$side,$kind) [list $difference $name]
        }
      }
    }
  }

  set text "$corner $mode $group ports: [llength $ports] timed through the block, worst slack max [dict get $worst max] ns,\
    min [dict get $worst min] ns"
  if {[llength $missing]} { append text ", no path through [llength $missing]: [lrange $missing 0 5]" }
  if {[llength $unexpected]} { append text ", a path through the unread [lrange $unexpected 0 5]" }
  result [expr {[llength $ports] > 0 && ![llength $missing] && ![llength $unexpected]}] $text

  foreach side {max min} {
    if {![info exists gap($group,$side,optimism)]} {
      result 0 "$corner $mode $group ports, $side: no slack to compare with the flat timing's"
      continue
    }
    lassign $gap($group,$side,optimism) optimism optimist
    lassign $gap($group,$side,pessimism) pessimism pessimist
    result [expr {$optimism <= $slack_tolerance}] [format "%s %s %s ports, %s: slack at the top against the flat\
      timing's, at most %.4f ns above it (%s) and %.4f ns below it (%s)" $corner $mode $group $side $optimism $optimist \
      $pessimism $pessimist]
  }
  if {[llength $unmatched]} {
    result 0 "$corner $mode $group ports: slack unconstrained on one side only at [lrange $unmatched 0 5]"
  }
}

finish
