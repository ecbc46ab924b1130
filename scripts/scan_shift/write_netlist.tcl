# the database carries its cells' masters, so neither the flow's views nor its libraries are read
read_db $::env(STAGE_IN)
write_verilog $::env(NETLIST)
