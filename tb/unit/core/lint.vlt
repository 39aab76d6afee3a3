// =============================================================================
// lint.vlt : lint waivers for the core unit tests
// =============================================================================
`verilator_config

// The shared package holds the sizes of every unit, and each unit uses a few.
lint_off -rule UNUSEDPARAM -file "*/switch_pkg.sv"
