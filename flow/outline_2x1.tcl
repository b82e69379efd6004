# The 2:1 slot of release 1.5: long sides north and south, the same
# neighbours as the strip. The core is sized for 46% at the first
# floorplan, and the macro columns stand in the middle of it.

# floorplan
set die_aspect 2

# pins: derived from the macro columns and the strip's order until the
# first floorplan is accepted, then from the slot's own pin file
set pin_file flow/pins_2x1.txt

# clock tree
set trunk_taps 8
set trunk_rows {0.0 0.0 20.7 -20.7}
set trunk_repeat_length 700.0
set adc_tree_move 0
