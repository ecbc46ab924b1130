source flow/open.tcl

write_verilog $::env(NETLIST)
