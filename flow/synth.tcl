# =============================================================================
# synth.tcl : synthesize the whole design for the LFE5U-85F
# =============================================================================
yosys -import

# sources, with the ECP5 primitives as a library so their parameters are known
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -D SYNTHESIS --top switch_top -v $cells {*}$::env(RTL)

# copies of the core reset's last stage stay apart
hierarchy -top switch_top
yosys proc
select -assert-count 8 w:clocks.g_core_reset*.copy %ci1 w:clocks.g_core_reset*.copy %d
setattr -set keep 1 w:clocks.g_core_reset*.copy %ci1 w:clocks.g_core_reset*.copy %d

# map
synth_ecp5 -top switch_top -nowidelut -json $::env(OUT)

# report
tee -o [file dirname $::env(OUT)]/stat.txt stat
