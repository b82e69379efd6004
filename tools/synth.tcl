# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC FILE...
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count 4

# slow corner first, so that it sets the units; the sram's typical view last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)

# Cells without a scan twin, with a test-only layout or for other power
# domains, and and2_0, which breaks npc.2 beside buf_1, clkbuf_1, inv_1 or
# a21oi_1 (and2_1 has the same footprint).
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__and2_0
}

# registers pair by name with the rtl, for the sign-off's register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules are kept only to count and name cells by unit; logic is still
# optimized across their borders, and the netlist is written flat
set_keep_hierarchy -all -across

read_rtl -top baradero_sce {*}$rtl_files
link_design baradero_sce
read_sdc -read_dir /opt/signoff $sdc

# the stages guide the hand-off equivalence and leave the netlist as it is
synthesize -effort medium -stages $out_dir/stages

file mkdir $out_dir
write_netlist -flat -paths $out_dir/baradero_sce.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
