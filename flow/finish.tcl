# ============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/backend_common.tcl
read_db $::env(FLOW_OUT)/vt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc
backend_parasitics

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, in each threshold flavour so that every gap can match
# its neighbours' implant. Decap cells carry M1 shapes of their own, which
# break spacing to wires that are already routed.
filler_placement {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(FLOW_OUT)/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_routed
write_spef $::env(FLOW_OUT)/final.spef
