source flow/common.tcl
read_checkpoint 5_8_electrical.odb

# gaps left after the ECO, if any, with fill cells only: decap cells placed after routing can break
# Metal1 spacing (M1.b) to the wires beside them
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_checkpoint 6_1_fill.odb
