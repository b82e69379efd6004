source flow/session.tcl

read_db $build/floorplan/$design.odb
write_abstract_lef $build/floorplan/pins.lef
