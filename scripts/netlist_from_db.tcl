# ============================================================================
# netlist_from_db.tcl : Verilog netlist of a layout database
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(DB)
write_verilog $::env(NETLIST)
