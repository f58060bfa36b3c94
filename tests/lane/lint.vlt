`verilator_config

// Scan ports are stitched by the flow, and the far lanes' return channel 3 is not read
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lnu_lane.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lnu_lane.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lnu_lane.sv" -match "*'rsp_in_3'*"

// Shared packages hold figures that other levels use
lint_off -rule UNUSEDPARAM -file "*/rtl/lnu_*pkg.sv"
