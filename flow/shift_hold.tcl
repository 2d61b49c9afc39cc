# ============================================================================
# shift_hold.tcl : hold repair in the scan shift mode
# ============================================================================

source $::env(FLOW_DIR)/backend_common.tcl
read_db $::env(FLOW_OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/canby_minv_shift.sdc
backend_parasitics
bar_cells
estimate_parasitics -placement

# The tree stage repairs hold in the functional mode, where scan_en is held
# at 0. In shift it is timed, and scan-enable pins near the port see it
# before their own clock. The delay is added at those pins, which the
# functional mode does not time.
report_worst_slack -min
repair_hold
join_fences
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_OUT)/shift_hold.odb
