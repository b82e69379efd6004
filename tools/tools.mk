# Command lines of the synthesis and layout tools. Every run is pinned to
# four threads, so that it repeats exactly.

# synthesis: output folder, constraints, rtl files
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# Options of the tree builder beyond OpenROAD's: skew and sink slew bounds
# in ns, without which it spends skew on timing. An aim of 0.3 ns took 33 ps
# off the core clock's insertion (run R3) but broke the sign-off's 150 ps
# sink slew limit at tt on 572 pins (run S5).
tree_options = -max_skew 0.2 -max_slew 0.22

# layout: script, log
lay_out = TREE_OPTIONS="$(tree_options)" laypnr -threads 4 -no_splash -log $(2) -exit $(1) > /dev/null

# layout picture, by the open OpenROAD
draw = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit $(1) > $(2) 2>&1

# Detailed routing of a metal-only ECO cures antennas with metal alone. By
# default the router also inserts diodes, a new instance (run E1: "Inserted
# 1 diodes" on 45 touched nets).
eco_route_options = -bridge_antennas
