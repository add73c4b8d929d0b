// ============================================================================
// lint.vlt  Verilator lint waivers for the RTL
// ============================================================================

`verilator_config

// Scan inputs are read only by the chains that the flow stitches
lint_off -rule UNUSEDSIGNAL -file "*rtl/todi_itdb.sv" -match "*scan_in*"

// Model file names follow the library cell they stand for
lint_off -rule DECLFILENAME -file "*tests/xcheck/icg_model.sv"

// Unused stages of the reset copies are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/todi_itdb.sv"
