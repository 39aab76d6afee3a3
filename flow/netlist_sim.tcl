# =============================================================================
# netlist_sim.tcl : write the mapped design as a simulation netlist
# =============================================================================
yosys -import

# mapped design without the cell library modules
read_json $::env(IN)
hierarchy -top switch_top

# Tristate buffers are left as internal cells by synth_ecp5 without I/O pads,
# so they are expanded here into assignments that a simulator understands.
techmap -map +/simcells.v t:\$_TBUF_

# netlist
write_verilog -noattr $::env(OUT)
tee -q -o [file dirname $::env(OUT)]/netlist_cells.txt stat
