# scan clock: every register, the spi domain's included, runs on clk through the test clock mux
create_clock -name clk -period 50.0 [get_ports clk]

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

# mode: test mode selects clk for the spi domain, bypasses the reset synchronizer
# and turns the six output pads to scan data
set_case_analysis 1 [get_ports test_mode]

# tester inputs and outputs against the clk edge at its pin; scan_en is free, so shift and
# capture are both timed
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk test_mode}} {
    lappend tester_inputs $port
  }
}
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
