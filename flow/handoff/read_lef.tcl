# openroad -exit flow/handoff/read_lef.tcl with DQ_DESIGN, DQ_TECH_LEF, DQ_LEF and DQ_NETLIST set
set design $::env(DQ_DESIGN)
read_lef $::env(DQ_TECH_LEF)
read_lef $::env(DQ_LEF)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(DQ_LEF) has no macro $design"
}
if {![$master isBlock]} {
  error "$design is of class [$master getType], not a block"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
if {$width <= 0 || $height <= 0} {
  error "$design has no size"
}

# pins
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![llength [$mterm getMPins]]} {
    error "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
  } else {
    lappend signals $name
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "supply pins are {$supplies}, not VDD and VSS"
}

# every port bit of the netlist, and no other, has a pin
set file [open $::env(DQ_NETLIST)]
set text [read $file]
close $file
set ports {}
foreach {match range msb lsb name} [regexp -all -inline -line {^\s*(?:input|output)\s+(\[([0-9]+):([0-9]+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
  if {$range eq ""} {
    lappend ports $name
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
}
set missing [lmap name $ports {if {$name in $signals} continue; set name}]
set extra [lmap name $signals {if {$name in $ports} continue; set name}]
if {[llength $missing] || [llength $extra] || [llength $ports] != [llength $signals]} {
  error "pins differ from the netlist's ports: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
}
puts [format "read back %s: block %.3f x %.3f um, %d signal pins, supplies %s" \
  [file tail $::env(DQ_LEF)] $width $height [llength $signals] [join [lsort $supplies] " and "]]
