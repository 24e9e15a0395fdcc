# The pin map (FOOTPRINT_TCL) placed every signal pin at the floorplan. The pin placer then has
# nothing to place, and the edge constraints of floorplan.tcl, which the map's pins meet, would
# only stop it where a fixed pin fills a constraint's slots.
if {![all_pins_placed]} {
  error "the pin map left pins unplaced"
}
clear_io_pin_constraints
