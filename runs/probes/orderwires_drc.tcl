# Probe (runs/probes/orderwires.sh): the detailed router's checker on one database, 3 threads.
read_db $::env(ODB)
set_thread_count 3
set n 0
foreach net [[ord::get_db_block] getNets] { if {[$net getWire] ne "NULL"} { incr n } }
puts "nets with wires: $n"
drt::check_drc -output_file $::env(RPT)
