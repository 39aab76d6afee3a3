# =============================================================================
# synth.tcl : synthesize the whole design for the LFE5U-85F
# =============================================================================
yosys -import

# sources, with the ECP5 primitives as a library so their parameters are known
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -D SYNTHESIS --top switch_top -v $cells {*}$::env(RTL)

# map
synth_ecp5 -top switch_top -nowidelut -json $::env(OUT)

# report
tee -o [file dirname $::env(OUT)]/stat.txt stat
