include = "signoff/baradero_sce_2x1.limits.toml"
design = "design.json"
patience = 3

# Release 1.5: release 1.4's RTL laid out for the 2:1 slot. Its pins are
# new, so nothing is frozen against an earlier layout.
[vars]
flow = "build/flow_2x1"
# the core clock's period in ns; 13.333 in the timing run that shows the
# block also serving 75 MHz
core_period = "11.111"

[files]
synth = "$flow/synth/baradero_sce.v"
def = "$flow/final/baradero_sce.def"
gds = "$flow/final/baradero_sce.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the scan ports have a budget only in shift; in func the chains are idle
# and keep a quarter of the core period, the share that the tester has
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.778]
output_ns = [0.0, 2.778]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/wmask0*", "*u_sram/addr1*"]
reason = "the memory view limits address and mask slew to 0.04 ns, which no cell of the kit drives; the constraints hold these pins to 0.5 ns, the view's limit for its other inputs"

# The chip grid's met5 straps run on the block's tracks and meet the block's
# straps only at its west and east edges (met5 is the top metal), so the
# supply is fed at both ends of every strap.
[power]
sources.VDD = [["met5", 5.0, 76.5], ["met5", 3541.88, 76.5], ["met5", 5.0, 178.5], ["met5", 3541.88, 178.5], ["met5", 5.0, 280.5], ["met5", 3541.88, 280.5], ["met5", 5.0, 382.5], ["met5", 3541.88, 382.5], ["met5", 5.0, 484.5], ["met5", 3541.88, 484.5], ["met5", 5.0, 586.5], ["met5", 3541.88, 586.5], ["met5", 5.0, 688.5], ["met5", 3541.88, 688.5], ["met5", 5.0, 790.5], ["met5", 3541.88, 790.5], ["met5", 5.0, 892.5], ["met5", 3541.88, 892.5], ["met5", 5.0, 994.5], ["met5", 3541.88, 994.5], ["met5", 5.0, 1096.5], ["met5", 3541.88, 1096.5], ["met5", 5.0, 1198.5], ["met5", 3541.88, 1198.5], ["met5", 5.0, 1300.5], ["met5", 3541.88, 1300.5], ["met5", 5.0, 1402.5], ["met5", 3541.88, 1402.5], ["met5", 5.0, 1504.5], ["met5", 3541.88, 1504.5], ["met5", 5.0, 1606.5], ["met5", 3541.88, 1606.5], ["met5", 5.0, 1708.5], ["met5", 3541.88, 1708.5]]
sources.VSS = [["met5", 5.0, 25.5], ["met5", 3541.88, 25.5], ["met5", 5.0, 127.5], ["met5", 3541.88, 127.5], ["met5", 5.0, 229.5], ["met5", 3541.88, 229.5], ["met5", 5.0, 331.5], ["met5", 3541.88, 331.5], ["met5", 5.0, 433.5], ["met5", 3541.88, 433.5], ["met5", 5.0, 535.5], ["met5", 3541.88, 535.5], ["met5", 5.0, 637.5], ["met5", 3541.88, 637.5], ["met5", 5.0, 739.5], ["met5", 3541.88, 739.5], ["met5", 5.0, 841.5], ["met5", 3541.88, 841.5], ["met5", 5.0, 943.5], ["met5", 3541.88, 943.5], ["met5", 5.0, 1045.5], ["met5", 3541.88, 1045.5], ["met5", 5.0, 1147.5], ["met5", 3541.88, 1147.5], ["met5", 5.0, 1249.5], ["met5", 3541.88, 1249.5], ["met5", 5.0, 1351.5], ["met5", 3541.88, 1351.5], ["met5", 5.0, 1453.5], ["met5", 3541.88, 1453.5], ["met5", 5.0, 1555.5], ["met5", 3541.88, 1555.5], ["met5", 5.0, 1657.5], ["met5", 3541.88, 1657.5], ["met5", 5.0, 1759.5], ["met5", 3541.88, 1759.5]]
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# bits of the register port that no register holds
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23, so the register port's top write bits are read by nothing"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.accept_core", "u_adc_fifo.rd_gray", "u_adc_fifo.wr_gray", "u_adc_fifo.wr_overflow", "u_regs.reload_request", "u_regs.snapshot_ack", "u_regs.snapshot_toggle", "u_regs.transfer_ack", "u_regs.transfer_toggle", "u_sequencer.core_clk_request", "u_sequencer.sleep_ack", "u_sequencer.sleep_request", "u_sequencer.sleep_tick"]
reason = "Gray-coded buffer pointers, handshake toggles and slow levels, each bit through a two-flop synchronizer of its receiving domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_adc_n", "rst_reg_n", "rst_sleep_n"]
reason = "each reset port reaches only its domain's reset synchronizers, which release on the domain's own clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_adc.release_q", "u_rst_core.release_q", "u_sequencer.power_on", "u_sequencer.sleep_alive"]
reason = "a domain's reset, and the sequencer's power-on and wake levels, carried into another domain through a reset synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.entry"]
reason = "buffer words, read only at an address that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_hold", "u_regs.transfer_data", "u_regs.transfer_kind"]
reason = "held words of the status and configuration handshakes, loaded only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.off_count", "u_sequencer.off_valid", "u_sequencer.length_core", "u_sequencer.lead_core"]
reason = "off count, sleep length and wake lead, held while the sleep handshake that qualifies them is in flight"
