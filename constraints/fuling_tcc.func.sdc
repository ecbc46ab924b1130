# times in ps, capacitances in fF

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# rx_clk
# The receive clock is recovered inside the PHY and leaves it on this macro pin, so it is a source clock there. The
# PHY's Liberty times rx_data and rx_valid from the same pin.
create_clock -name rx_clk -period 2000 [get_pins u_phy/rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO and intensity SRAM views are typical only, so their arcs carry twice the derate of the kit cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# Scan is off in functional mode: the flops take D, the clock gates follow their enables and the test clock muxes
# pass pclk and rx_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers of the port's clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# pixels
set_input_delay {*}$core_outside -max 550 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {pix_valid pix_data[*] pix_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_data[*] pix_last}]

# APB
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chains, stitched after placement
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# The three resets are asserted asynchronously and reach only reset synchronizers (and the two-flop synchronizer of the
# core reset level at the APB end). The bound of one core period keeps their skew small against the 50 ns minimum
# assertion, and hold has no meaning for an input with no clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n presetn rx_rst_n}]

# receive FIFO, write pointer into clk
# The Gray-coded write pointer changes one bit at a time. Its bits must reach the first synchronizer stage within one
# core period of each other so that the read side never sees two steps in one sample.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells u_rx_fifo.u_write_gray_sync.meta*]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells u_rx_fifo.u_write_gray_sync.meta*]

# receive FIFO, read pointer into rx_clk
# The Gray-coded read pointer, bounded to one core period for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_rx_fifo.u_read_gray_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_rx_fifo.u_read_gray_sync.meta*]

# receive FIFO, tags
# The two tag flops of an entry are written on rx_clk at the edge that launches the write pointer covering the entry.
# The pointer has no lower bound: it can reach its first synchronizer stage just after the launch and be sampled at
# the next clk edge, and the tags are first read into read_tags two clk edges after that sample. Bounded to one core
# period, the tags keep a whole core period against the clock latencies that -ignore_clock_latency leaves out and the
# pointer's early arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells u_rx_fifo.read_tags*]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells u_rx_fifo.read_tags*]

# APB bridge, request into clk
# The request is a toggle, one bit, taken through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_apb_bridge.u_request_sync.meta*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_apb_bridge.u_request_sync.meta*]

# APB bridge, held access into clk
# Write flag, address and data are written into pclk flops at the edge that toggles the request, and held until the
# acknowledge returns. The toggle has no lower bound: it can be sampled at the first clk edge after the launch, and
# the clk end first uses the held access two clk edges after that sample. Bounded to one core period, the held flops
# keep a whole core period against the clock latencies that -ignore_clock_latency leaves out and the toggle's early
# arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_apb_bridge.held_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_apb_bridge.held_*] -to [get_clocks clk]

# APB bridge, acknowledge into pclk
# The acknowledge is a toggle, one bit, taken through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb_bridge.u_acknowledge_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb_bridge.u_acknowledge_sync.meta*]

# APB bridge, held response into pclk
# The response flag and read data are written at the clk edge that toggles the acknowledge and then held, and the pclk
# end takes them only after the toggle has passed its two-flop synchronizer, two APB periods after its first sample.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_apb_bridge.response_*] -to [get_clocks pclk]
set_false_path -hold -from [get_cells u_apb_bridge.response_*] -to [get_clocks pclk]

# receive enable into the receive reset synchronizers
# RX_EN is static configuration that acts as an asynchronous reset of the receive domain. Its release passes the
# reset synchronizers, and the bound keeps its assertion as prompt as that of the reset inputs.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_rx_reset.* u_receive_reset.*}]
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_rx_reset.* u_receive_reset.*}]
