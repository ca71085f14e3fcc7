`verilator_config

// LIBRARY
// The library files hold several modules each, and the shared package lists constants that
// not every unit uses.
lint_off -rule DECLFILENAME -file "*rtl/lib/*.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/bf_pkg.sv"

// UNIT WAIVERS
// Function arguments named x hide the channel sample x of the same module. Harmless, left to
// the unit owners.
lint_off -rule VARHIDDEN -file "*rtl/calib.sv" -match "*'x'"
lint_off -rule VARHIDDEN -file "*rtl/aligner_fir.sv" -match "*'x'"
