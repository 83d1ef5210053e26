# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# The retry DMA sits one block away, so its side of the sample stream sees a longer wire
set_load 10 [get_ports s_axis_*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view alone, so it carries 10% in place of the corner spread
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# CLOCK CROSSINGS
# Ring to core: request levels enter mrd_sync, address and data are held while the request stands
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: acknowledge levels enter mrd_sync, read data and refusal are held while the acknowledge stands
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
# Each reset enters only its own mrd_reset_sync. The input delay just anchors the path, whose timing
# the bound below replaces.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# The wire to the first synchronizer stage is bounded by one core period
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The first stage resolves a late or early edge, so there is no hold relation
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
