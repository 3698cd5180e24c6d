foreach lib $::env(MEM_RESET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MEM_RESET_NETLIST)
link_design $::env(MEM_RESET_TOP)

create_clock -name clk -period $::env(MEM_RESET_PERIOD) [get_ports clk]
set_input_transition 0.1 [all_inputs]
set_load 0.005 [all_outputs]

# reset-to-output arcs are written with zero delay unless they are enabled
set sta_preset_clear_arcs_enabled 1

write_sdf -divider . -digits 4 -include_typ $::env(MEM_RESET_SDF)

# macro hold of the lone wrapper, which the bench keeps clear of
report_checks -path_delay min -to [get_pins u_macro/A_ADDR*] -format end
