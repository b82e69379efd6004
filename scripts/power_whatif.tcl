# openroad -no_splash -no_init -threads 1 -exit scripts/power_whatif.tcl
# Environment: SIGNOFF_DIR (the run's sign-off folder), OVERRIDES (pin, rate, duty a line), OUT (table).
set signoff $env(SIGNOFF_DIR)

read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/tt_025C_1v80.spef

# the run's own loads and activity, then the what-if's clock pins
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

set overrides [open $env(OVERRIDES)]
while {[gets $overrides line] >= 0} {
    lassign $line name rate duty
    set wanted($name) [list $rate $duty]
}
close $overrides

set applied 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists wanted($name)]} {
        sta::set_power_pin_activity $pin {*}$wanted($name)
        incr applied
    }
}
if {$applied != [array size wanted]} {
    puts "Error: [array size wanted] overrides, $applied pins found"
    exit 1
}

set table [open $env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {} / .} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "what-if: $applied pins overridden"
