# The 2:1 slot of release 1.5: long sides north and south, the same
# neighbours as the strip. The core is sized for 46% at the first
# floorplan, and the macro columns stand in the middle of it.

# floorplan: outline of releases 1.5 to 1.7, held at its 644 rows, core
# 3526.36 x 1751.68 um, die 3546.88 x 1773.44 um
set die_aspect 2
set frozen_rows 644

# pins: derived from the macro columns and the strip's order until the
# first floorplan is accepted, then from the slot's own pin file
set pin_file flow/pins_2x1.txt

# spare groups at the register port's read flops' middle (1937, 845 um),
# and in the core clock's root column among the lock detector's cells
# (y 1030 to 1100 um), north of the trunk's rows; both from a placement
# without them (layout L45). A register group just south-west of the
# middle, as on the strip, pushed the flops 51.5 um away (L47).
set spare_register_point {1937.0 845.0}
set spare_trunk_point {1833.0 1065.0}

# placement: a density screen along the trunk's rows, and the adc domain
# together within this distance of its middle
set trunk_screen_depth 30.0
set adc_place_together 1
set adc_reach 500.0

# clock tree; the climb from the clock pin to the band's centre is 886 um,
# against 625 um on the strip
set root_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
set trunk_taps 8
set trunk_rows {0.0 0.0 20.7 -20.7}
# The first-level branches reach 1,044 and 1,195 um here (1,264 and
# 1,334 um on the strip). Unrepeated, the west tap, whose tree also reaches
# the delay line's memory gates 500 um north and south, came 0.22 ns
# earlier, and the routed slew at the far nodes was 0.31 and 0.38 ns at ss,
# under the ECO stage's 0.45 ns bound (L49).
set trunk_repeat_length 1300.0
set adc_tree_move 0
set free_fine_cell sky130_fd_sc_hd__clkbuf_2
# The clock check on the extracted final layout read 20 ps above this
# stage's latest core pin on the slot (3.368 against 3.348 ns, layout L46)
# and 42 ps in L49; the allowance keeps a little more for the sign-off's
# extraction.
set insertion_allowance 0.05
