# openroad: parasitics of the final layout at HANDOFF_CORNER, into HANDOFF_DIR
source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set out $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/final/$design.def

# The platform's technology LEF gives the cuts no resistance, so they take
# the kit's typical values, as in the sign-off's extraction.
set in [open $::env(PDK_ROOT)/sky130A/libs.tech/combined/rescap/res_typical__cap_typical.spice]
set text [read $in]
close $in
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
  if {![regexp "\\m$parameter=(\[0-9.\]+)" $text -> ohms]} { error "no $parameter in the kit's typical resistances" }
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_folder/rules.openrcx.sky130A.$rules.calibre
write_spef $out/${design}_$corner.spef
