# Pleiku-LNU top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 1.111

# Clocks by mode: core 900 MHz, AXI4-Lite 450 MHz divided from it, scan shift 100 MHz
[[timing.clock]]
name = ["clk_axi*"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite channels from the tile fabric
[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_r*"]
modes = ["func"]
input_ns = [0.0, 1.22]
output_ns = [0.0, 1.22]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Streams and every other port, near neighbour
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput: one 8,192-wide row every 1,024 cycles
[[goal]]
figure = "bench_row_cycles"
max = 1024
