source flow/common.tcl
read_checkpoint 5_5_shift_eco.odb

# plain fill cells only: the decap cells break Metal1 spacing (M1.b) beside some cells
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_checkpoint 6_1_fill.odb
