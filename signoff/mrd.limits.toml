kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # per rail; each SRAM at its Liberty power on the workload, about 2.5 mW

[timing]
max_delay_ns = 1.111           # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 10                   # the retry DMA is one block away

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sector_cycles"  # one 4 KiB sector at four reads, about 40 us at 900 MHz
max = 36000

[[goal]]
figure = "die_area_um2"          # bounding square of the L at 53% starting utilization, side 151.9 um
max = 23100
