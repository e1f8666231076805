# Gate netlist of a saved database, without fill or supply pins
read_db $::env(DB_IN)
write_verilog $::env(VERILOG_OUT)
