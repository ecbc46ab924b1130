source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# libraries at both corners
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}

# design from the previous stage
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN_TOP)
} else {
  read_db $::env(STAGE_IN)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
