# design and views
set design baradero_sce
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set slow_lib $cell_views/lib/sky130_fd_sc_hd__$slow_corner.lib
set fast_lib $cell_views/lib/sky130_fd_sc_hd__$fast_corner.lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build/views/$sram.lef
set sram_lib $build/views/$sram.lib
set flow_sdc constraints/layout.sdc
# cells that repair may not use; and2_0 breaks npc.2 beside buf_1,
# clkbuf_1, inv_1 or a21oi_1
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__and2_0
}

# floorplan
# Standard cells, taps and macros fill this share of the core. Taps take
# one 0.46 um site in every 28 um of row.
set core_utilization 0.46
set tap_share [expr {0.46 / 28.0}]
# Margins are whole rows and whole met4 tracks, so the core stays on the
# tracks of every layer.
set core_margin_y 10.88
set core_margin_x 10.12
set site_width 0.46
set row_height 2.72

# macros, west to east
set carrier_gap 160.0
set clock_gap 100.0
set state_gap 60.0
set macro_halo 2.0
# the west-edge pins of the sram reach this far from its pin edge
set macro_pin_reach 200.0
# every signal pin on a macro's west or east edge keeps this channel free
set pin_channel 60.0
set pin_channel_margin 2.0

# spare groups; the channels' columns of three keep every placed cell
# within about 100 um of a group, and the band's rows and columns follow
# from the outline. East of the macros a second column reaches the
# demapper's port buffers.
set spare_middle_offset 45.0
set spare_west_offsets {60.0}
set spare_east_offsets {60.0 180.0}
# distance from any placed cell to the nearest group's centre
set spare_reach 110.0
# a band row serves this far north and south of its line, and a group
# this far to the corner of its span
set spare_row_reach 80.0
set spare_grid_reach 100.0
# The read flops' middle must lie within this distance of the register
# port's group.
set spare_register_reach 40.0
set spare_cells_even {
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1
  sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_8
}
set spare_cells_odd {
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__nand2_1
  sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__sdlclkp_4
}

# power grid; met5 straps are the block's supply pins and lie on the chip
# grid's tracks, measured from the die's south edge
set rail_width 0.48
set met4_width 1.6
set met4_pitch 40.48
set met5_width 3.2
set met5_pitch 102.0
set met5_offset 25.5
set tap_distance 14

# placement
set signal_layers met1-met4
set place_density 0.60
set place_seed 1
set scan_chains_core 5
# density screens in front of the macros' pin edges, global placement only
set screen_depth 30.0
set screen_density 50.0
set scan_stripe 20.0

# clock tree; the trunk taps split the core clock's sinks into equal spans
# along the band
set trunk_cell sky130_fd_sc_hd__clkbuf_16
# inverter pair that takes the core clock from its pin up to the root gate
set root_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set trunk_layers met3-met4
# a memory's gate stands this far west of the macro's clock pin
set memory_gate_offset 8.0
set trunk_ndr_width 2
set trunk_ndr_spacing 3
set tap_max_slew 0.35
set tap_delay_cell sky130_fd_sc_hd__clkbuf_2
set tap_delay_step 0.15
set clock_buffer_distance 800
# The clock check's figure for the core clock's latest pin reads this much
# above the tree stage's own, in ns (record C1); empty for no stop at the
# stage. The limit is the specification's insertion delay.
set insertion_allowance ""
set core_insertion_limit 3.5
set free_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
# a finer cell for the free-running flops' last steps, where the outline
# sets one
set free_fine_cell ""
set tap_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set hold_margin 0.1
# Setup slack that repair keeps in hand, because the long paths of the time
# filter's sine table came out of routing anywhere from +0.06 to +1.16 ns
# (runs R2 to R6 and L18).
set setup_margin 0.3

# parasitics: setup at the slow corner on maximum wires, hold also at the
# fast corner on minimum wires
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rules $rules_folder/rules.openrcx.sky130A.max.calibre
set fast_rules $rules_folder/rules.openrcx.sky130A.min.calibre

# routing
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_margin 30
set diode_cell sky130_fd_sc_hd__diode_2
set filler_cells {sky130_fd_sc_hd__fill_*}

# eco
set eco_hold_margin 0.05
# A clock net whose extracted slew passes this bound gets a repeater at the
# midpoint of its wire. The flow's extraction reads up to 0.02 ns above the
# sign-off's on the trunk, and the leaf nets reach 0.39 ns, so the bound
# keeps 50 ps under the 0.5 ns limit and leaves the leaves alone.
set eco_clock_slew 0.45
set eco_repeater_cell sky130_fd_sc_hd__clkbuf_16
# the weakest tap that drives registers without a tree below it
set eco_bare_tap_cell sky130_fd_sc_hd__clkbuf_8
# the constraints' slew limit, and the share of it in percent that the ECO's
# repair keeps free
set max_transition 0.5
set eco_limit_margin 10

# The outline's own settings, chosen by OUTLINE: strip (4:1, release 1.4)
# or 2x1 (the 2:1 slot, release 1.5).
set outline strip
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} { set outline $::env(OUTLINE) }
if {$outline ni {strip 2x1}} { error "outline '$outline' is neither strip nor 2x1" }
source [file join [file dirname [info script]] outline_$outline.tcl]

# Band rows of spare groups, each serving the row reach north and south of
# its line, and the columns along the band. Used by the floorplan and the
# spare check alike.
proc spare_band_rows {band_height} {
  expr {int(ceil($band_height / (2.0 * $::spare_row_reach) - 1e-9))}
}
proc spare_band_columns {core_width band_step} {
  if {[info exists ::spare_band_columns]} { return $::spare_band_columns }
  set half [expr {sqrt($::spare_grid_reach ** 2 - ($band_step / 2.0) ** 2)}]
  expr {int(ceil($core_width / (2.0 * $half) - 1e-9))}
}
