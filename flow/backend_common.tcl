# ============================================================================
# backend_common.tcl : views and both corners after placement
# ============================================================================

source $::env(FLOW_DIR)/kit_views.tcl

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at SS and FF. The SDC picks its derates by
# corner role, and with both corners in one session it takes the slow role,
# so FF hold is checked against the late SS derate on the capture clock. That
# is pessimistic by a few picoseconds and is left so.
define_corners SS FF
foreach lib $grade_libs(slow) {
    read_liberty -corner SS $lib
}
foreach lib $grade_libs(fast) {
    read_liberty -corner FF $lib
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
# The sub-x1 cells are barred, and scan flops and clock gates come only from
# the netlist.
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
}

# ----------------------------------------------------------------------------
# Wire RC and layers
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, but the trunks run on M6
# and M7 and the tree is balanced against M5-like wire (19 ohm/um).
proc backend_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M6-M7
}
