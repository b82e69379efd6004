# Takes the non-default rule off every clock net but the core clock's trunk
# and the upper nets of clk_adc, clk_reg and clk_sleep, on a tree built with
# the rule. Run with ROUTE_TRIAL set to this file.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set name [$net getName]
  if {[string match clk_core_trunk_*_out $name] || $name eq "clk_core_root_0_out"} continue
  if {[regexp {clk_(adc|reg|sleep)$} $name]} continue
  $net setNonDefaultRule NULL
  incr count
}
puts "trial: rule taken off $count nets"
