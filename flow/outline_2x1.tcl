# The 2:1 slot of release 1.5: long sides north and south, the same
# neighbours as the strip. The core is sized for 46% at the first
# floorplan, and the macro columns stand in the middle of it.

# floorplan
set die_aspect 2

# pins: derived from the macro columns and the strip's order until the
# first floorplan is accepted, then from the slot's own pin file
set pin_file flow/pins_2x1.txt

# spare groups beside the register port's read flops, just south-west of
# their middle (1984, 827 um), and in the core clock's root column among
# the lock detector's cells, 89 um north of the band's centre line and
# clear of the trunk's rows; both from the first placement (layout L40)
set spare_register_point {1965.0 811.0}
set spare_trunk_point {1833.0 976.0}

# placement: the adc domain stands together, within this distance of its
# middle
set adc_place_together 1
set adc_reach 500.0

# clock tree
set trunk_taps 8
set trunk_rows {0.0 0.0 20.7 -20.7}
set trunk_repeat_length 700.0
set adc_tree_move 0
