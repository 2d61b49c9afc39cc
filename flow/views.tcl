# ============================================================================
# views.tcl : timing model and abstract of one corner
# ============================================================================

source $::env(FLOW_DIR)/kit_views.tcl
set role   $::env(VIEW_ROLE)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_OUT)

# One corner a session. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
foreach lib $grade_libs($role) {
    read_liberty $lib
}
read_db $::env(FLOW_OUT)/final.odb

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look about 25 ps better than it is. The view is
# written from a copy of the SDC without set_driving_cell.
set source_sdc [open $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc]
set view_sdc   [open $::env(FLOW_OUT)/views_func_$corner.sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
read_sdc $::env(FLOW_OUT)/views_func_$corner.sdc
read_spef $::env(FLOW_OUT)/final.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The model holds the tree's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name canby_minv_$corner -cell_name canby_minv $views/canby_minv_$corner.lib
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/canby_minv.lef
}
