`verilator_config

// Shared packages carry constants for every unit
lint_off -rule UNUSEDPARAM -file "*/lnu_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/lnu_fp_pkg.sv"
