# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(FLOW_OUT)/scan.odb
read_sdc $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# The kit's sub-x1 cells are barred, and scan flops and clock gates come
# only from the netlist.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Each timing-driven reweighting rebuffers every driver of the design, about
# 20 minutes at this size, so there is a single round, and CI places without
# timing weights.
set options [list -density $::env(PLACE_DENSITY) -max_phi_coef $::env(PLACE_MAX_PHI_COEF)]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_REWEIGHT_OVERFLOW)
}
global_placement {*}$options

write_db $::env(FLOW_OUT)/global.odb
