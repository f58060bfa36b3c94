# Pleiku-LNU lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

# Clocks by mode: core 900 MHz, scan shift 100 MHz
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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM load for power and IR drop at full activity
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 2.5 }
