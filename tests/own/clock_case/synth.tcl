# ============================================================================
# synth.tcl : synthesis of the small clocked block
# ============================================================================

yosys -import
source $::env(GRADE_TCL)

foreach lib $grade_libs(slow) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_verilog -sv $::env(CASE_DIR)/clock_case.sv
synth -flatten -top clock_case

set seq_lib [lsearch -inline -glob $grade_libs(slow) *SEQ_RVT_SS*]
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4*
set abc_libs {}
foreach lib $grade_libs(slow) {
    if {[string match *_RVT_SS_* [file tail $lib]] && ![string match *SEQ* [file tail $lib]]} {
        lappend abc_libs -liberty $lib
    }
}
abc {*}$abc_libs -dont_use *x1p* -dont_use *xp*
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
write_verilog -noattr $::env(CASE_OUT)/clock_case.v
