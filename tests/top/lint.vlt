`verilator_config

// Widths are multiples of 64, so the top reads W from bit 3 up
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lnu.sv" -match "*'cfg_width'[2:0]*"

// Test models of kit cells and macros are named after them
lint_off -rule DECLFILENAME -file "*/tests/lane/test_model_*.sv"
