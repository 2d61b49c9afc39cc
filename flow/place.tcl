# ============================================================================
# place.tcl : electrical repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(FLOW_OUT)/ports.odb
read_sdc $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Synthesis maps every constant to one tie cell of each kind, and a net of
# that cell reached 64 register-file pins at 2.04 ns of slew (R18). Each
# constant pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)/H]

# The routed block read 2,781 pins over the 75 ps slew limit at TT and
# 10,430 at SS, where placement had repaired every net on estimates (R18).
# Repair keeps a fifth of the limit in hand for the routed wires.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)

# A fifth of the failing endpoints is enough: the worst paths share their
# cells with the rest, and a repair over all of them ran for over half an hour.
repair_timing -setup -repair_tns 20

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db $::env(FLOW_OUT)/place.odb
