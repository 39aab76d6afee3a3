# =============================================================================
# synth.tcl : synthesize the whole design for the LFE5U-85F
# =============================================================================
yosys -import

# sources, with the ECP5 primitives as a library so their parameters are known
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -D SYNTHESIS --best-effort-hierarchy --top switch_top -v $cells {*}$::env(RTL)
hierarchy -top switch_top

# MACs and packers stay modules of their own until mapping ends, so that
# every cell of theirs, and no other, is named after its instance. The side
# regions of flow/floorplan.py select them by that name.
setattr -mod -set keep_hierarchy 1 mac_port_core$* packer$*
flatten -noscopeinfo
select -assert-count 16 switch_top/g_port?*?.port switch_top/g_packer?*?.pack

# copies of the core reset's last stage stay apart
yosys proc
select -assert-count 8 w:clocks.g_core_reset*.copy %ci1 w:clocks.g_core_reset*.copy %d
setattr -set keep 1 w:clocks.g_core_reset*.copy %ci1 w:clocks.g_core_reset*.copy %d

# map
synth_ecp5 -top switch_top -nowidelut

# flatten, with no name of the top inside a MAC or packer instance
select -assert-none switch_top/g_port?*?.port.* switch_top/g_packer?*?.pack.*
setattr -mod -unset keep_hierarchy *
flatten -noscopeinfo
opt_clean
hierarchy -top switch_top
write_json $::env(OUT)

# report
tee -o [file dirname $::env(OUT)]/stat.txt stat
