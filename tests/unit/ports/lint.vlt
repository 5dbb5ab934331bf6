`verilator_config
// ----------------------------------------------------------------------------
// lint.vlt - Verilator waivers for the whole design
// ----------------------------------------------------------------------------

// Kit cell and SRAM models are read as they ship
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/*"

// The flow stitches scan_in into the chains after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/rizhao_htx.sv" -match "*'scan_in'*"
