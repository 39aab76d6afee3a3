`verilator_config
// The shared package holds sizes for every unit, and a port uses few of them.
lint_off -rule UNUSEDPARAM -file "*/switch_pkg.sv"
