# The 4:1 strip of release 1.4, which keeps release 1.3's outline and pins
# so that it drops into the chip in its place. Its row count, pin file,
# first macro column and the two placed spare groups were chosen or frozen
# for it, and stay as they are.

# floorplan: outline frozen at RTL freeze, 452 rows, core 4984.56 x
# 1229.44 um, die 5004.80 x 1251.20 um
set die_aspect 4
set frozen_rows 452
set macro_west 900.0

# pins handed over with release 1.2
set pin_file flow/pins.txt

# spare groups: thirty columns along the band
set spare_band_columns 30
# Two more groups that record E2 asked of a new base: one beside the
# register port's read flops, and one in the core clock trunk's column
# among the lock detector's cells, north of the trunk's rows and clear of
# its wiring. The first stands just south of the read flops so as not to
# push them aside; the flops' middle moved west with each RTL change (the
# group 69.4 um from it at (2748, 605) in run S33), and the point follows it.
set spare_register_point {2744.0 595.0}
set spare_trunk_point {2496.0 715.0}

# clock tree
set trunk_taps 8
# offset of each trunk level from the band's centre line in um, three
# gcells apart
set trunk_rows {0.0 0.0 20.7 -20.7}
# first-level trunk branches longer than this get a repeater halfway
set trunk_repeat_length 700.0
# the tree stage moves the adc domain's synchronizers to the adc logic
set adc_tree_move 1
set adc_place_together 0
