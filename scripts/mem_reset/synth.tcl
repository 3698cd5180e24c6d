yosys -import

set top $::env(MEM_RESET_TOP)
set cell_lib $::env(MEM_RESET_CELL_LIB)

read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -lib $::env(MEM_RESET_MACRO_LIB)
read_slang -D SYNTHESIS --ignore-assertions --top $top -G MASKED=$::env(MEM_RESET_MASKED) {*}$::env(MEM_RESET_SOURCES)
setattr -unset init
hierarchy -check -top $top

synth -top $top -flatten -noabc
opt -purge

set dont_use {}
foreach pattern $::env(MEM_RESET_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
abc -liberty $cell_lib {*}$dont_use -D $::env(MEM_RESET_ABC_DELAY_PS)

opt_clean -purge
hilomap -singleton -hicell {*}$::env(MEM_RESET_TIE_HIGH) -locell {*}$::env(MEM_RESET_TIE_LOW)
check -assert -mapped

# Icarus finds a dotted instance of an SDF file only after an error
yosys rename -unescape
tee -q -o [file rootname $::env(MEM_RESET_NETLIST)]_stat.rpt stat

write_verilog -noexpr -noattr -nohex -nodec $::env(MEM_RESET_NETLIST)
