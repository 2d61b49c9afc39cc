# ============================================================================
# synth.tcl : flat delay-driven synthesis with Yosys
# ============================================================================

yosys -import
source $::env(GRADE_TCL)

set top     canby_minv
set out_dir $::env(FLOW_OUT)
set libs    $grade_libs(slow)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top -G COLUMNS=$::env(SYNTH_COLUMNS)]
foreach macro {fakeram7_256x34 fakeregfile_128x64} {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
delete {t:$print}
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Cell mapping
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so keep it out and let every flop map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

set flop_lib [lsearch -inline -glob $libs *SEQ_$::env(PRIMARY_VT)_SS*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set abc_libs {}
foreach lib $libs {
    # Flops are mapped already, so ABC gets the combinational views only.
    if {[string match *fake* [file tail $lib]] || [string match *SEQ* [file tail $lib]]} {
        continue
    }
    if {[lsearch -exact $::env(SYNTH_VT) [lindex [split [file tail $lib] _] 2]] < 0} {
        continue
    }
    lappend abc_libs -liberty $lib
}
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)"
puts $handle "set_load 3.9"
close $handle

# ABC leaves {D} unexpanded in a sourced script, so write the target in.
set handle [open $::env(FLOW_DIR)/abc_delay.script]
set abc_script [string map [list "{D}" $::env(ABC_DELAY_PS)] [read $handle]]
close $handle
set handle [open $out_dir/abc_delay.script w]
puts -nonewline $handle $abc_script
close $handle
abc -script $out_dir/abc_delay.script {*}$abc_libs {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) H -locell TIELOx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) L
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG) A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/synth_check.txt check
set stat_args {}
foreach lib $libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
