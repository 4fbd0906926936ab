# Every instance, taps, fill and decap included, with its supply pins, for LVS
read_db $::env(VIEWS_ODB)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)
