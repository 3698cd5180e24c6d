# core clock
create_clock -name clk -period 8.68 [get_ports clk]

# spi clock, through the test clock mux
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# adc bit clock: the divider register rises at count 0 and falls at count 9 of 18,
# and the pad forwards it to the converters
create_generated_clock -name adc_bclk -source [get_ports clk] -edges {1 19 37} [get_ports adc_bclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# the kit characterizes its tri-state pad up to 10 pF in all, and its pad pin adds 0.25 pF
set_load 9.0 [get_ports spi_miso]
# the output pads' own limits lie below the board load; they are held to the board load and its wire
set_max_capacitance 11.0 [all_outputs]
# The macros' read data are held to 64 fF, where their delay tables end, since their Liberty limit
# reads 64 aF. OpenSTA's check reads no limit that is set on a pin, so it is set on the macro cells,
# whose only outputs are A_DOUT.
foreach macro [get_cells u_core/u_*/u_macro] {
  set_max_capacitance 0.064 [$macro cell]
}

# mode: functional, scan and test logic off
# test_mode is static and changes only under chip reset
set_case_analysis 0 [get_ports test_mode]
# scan enable is inserted with the chains and is low outside shift
set_case_analysis 0 [get_ports scan_en]

# adc lanes: launched on the falling bit-clock edge, sampled by clk at count 0 of the next bit,
# nine cycles later. The sample registers load only at count 0 (assertion in vmu_adc_rx).
set_input_delay -clock adc_bclk -clock_fall -max 60.0 [get_ports {adc_sd[*]}]
set_input_delay -clock adc_bclk -clock_fall -min 0.0 [get_ports {adc_sd[*]}]
set_multicycle_path -setup 9 -from [get_ports {adc_sd[*]}]
set_multicycle_path -hold 8 -from [get_ports {adc_sd[*]}]

# adc frame sync: launched with the falling bit-clock edge at count 9, sampled by the converters
# on the rising edge nine clk cycles later. Its register loads only at count 9 (assertion in vmu_adc_rx),
# so the setup launch is moved back from count 17 to count 9, and the hold check is taken against
# the rising edge at count 0 of the same bit, nine cycles before the launch. OpenSTA counts that
# hold multiplier from the same-edge check, 17 cycles in all.
set_output_delay -clock adc_bclk -max 70.0 [get_ports adc_fs]
set_output_delay -clock adc_bclk -min 0.0 [get_ports adc_fs]
set_multicycle_path -setup -start 9 -to [get_ports adc_fs]
set_multicycle_path -hold -start 17 -to [get_ports adc_fs]

# spi: mode 0, the host launches on the falling edge and samples on the rising edge
# the budgets count from the clock edge at the spi_sck pin
set_input_delay -clock spi_sck -clock_fall -max 10.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
# spi_cs_n only enables the miso driver, and the host samples miso first at rising edge 33 of a
# read frame, so the enable is given a whole period from the falling edge that launches spi_cs_n
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# asynchronous inputs: tach edges and the chip reset pass two-stage synchronizers
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {tach[*] rst_n}]
set_false_path -hold -from [get_ports {tach[*] rst_n}]

# status levels that the host samples asynchronously
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {irq bist_done bist_fail}]
set_false_path -hold -to [get_ports {irq bist_done bist_fail}]

# spi to clk crossing: toggle synchronizers, with command, address and data held for a whole word
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
