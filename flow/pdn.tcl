source flow/open.tcl

source flow/$::env(LEVEL)/pdn.tcl
pdngen

write_db $::env(OUT)/pdn.odb
