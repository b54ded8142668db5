read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_db $env(LAYOUT_DB)
write_verilog $env(NETLIST)
