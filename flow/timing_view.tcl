# Timing view of the final layout at one corner (HANDOFF_CORNER), from the
# parasitics in HANDOFF_DIR, into HANDOFF_DIR. A session holds one corner
# only, because with several loaded a view takes clock-to-output times of
# the slowest.
source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_views/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $build/final/$design.odb

# The view's constraints leave out the input driving cell, which would
# otherwise be counted into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
