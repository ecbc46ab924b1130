source flow/open.tcl

source flow/$::env(LEVEL)/pdn.tcl
pdngen

# supply pins and joins that the level adds to the grid
if {[file exists flow/$::env(LEVEL)/pdn_pins.tcl]} {
  source flow/$::env(LEVEL)/pdn_pins.tcl
}

write_db $::env(OUT)/pdn.odb
