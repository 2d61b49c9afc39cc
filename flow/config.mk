# ============================================================================
# config.mk : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_VT       = LVT RVT SLVT
export PRIMARY_VT     = LVT
export PRIMARY_VT_TAG = L
# ABC's own delay target: the clk period less uncertainty, clock-to-output,
# setup and the end-of-life derate, with no wires. ABC meets its target
# without the derate, so 600 ps leaves about +110 ps in STA at SS.
export ABC_DELAY_PS   = 600

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION      = 52
export CORE_ASPECT           = 1.6
export DIE_MARGIN_UM         = 2.16
export MACRO_HALO_UM         = 1.08
export CENTRE_CHANNEL_UM     = 16
export TAP_DISTANCE_UM       = 25
export SAMPLE_STAGE_WIDTH_UM = 14

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Pitches are per net, and the two nets alternate at half the pitch. The M8
# pitch of 10.8 um brings the static drop at the register files from 21.8
# to 14.8 mV (VDD) by the project's own analysis (R20), against 21 mV (3%);
# the 7.2 um pitch that reaches 11.2 mV made the sample fences taller and
# global placement diverged (R24a, R24b). At 10.8 um the sample band's top
# rises from 25.2 to 27.1 um.
export PDN_M5_WIDTH  = 0.12
export PDN_M5_PITCH  = 4.32
export PDN_M5_OFFSET = 1.08
export PDN_M8_WIDTH  = 1.6
export PDN_M8_PITCH  = 10.8
export PDN_M8_OFFSET = 3.6
export PDN_M9_WIDTH  = 1.6
export PDN_M9_PITCH  = 28.8
export PDN_M9_OFFSET = 7.2
# Rows of cuts in the M5-to-M8 via stacks (pdn.tcl): few in the core grid,
# so that each stack's M6 pad crosses few clock-trunk tracks; more in the
# macro grid, whose straps carry each macro's whole current.
export PDN_CORE_STACK_ROWS  = 3
export PDN_MACRO_STACK_ROWS = 7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY           = 0.62
export PLACE_TIMING_DRIVEN     = 1
export PLACE_REWEIGHT_OVERFLOW = 40
# The placer's largest step factor (the placer's default). With the 7.2 um
# M8 pitch, the taller sample fences made the west fence's placement diverge
# (GPL-0307) at 1.05 and at 1.03 (runs R24a and R24b).
export PLACE_MAX_PHI_COEF      = 1.05
export SCAN_CHAINS   = 8

# Slew and capacitance repair keeps this share of each limit in hand for
# the routed wires, which read slower than the placement estimate.
export SLEW_MARGIN_PCT         = 20

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Hold repair keeps this much setup slack on the paths that it delays. The
# leaf slew target at SS leaves 10% of the 40 ps clock limit for the routed
# wire, so that every clock pin meets the limit at every corner.
export HOLD_SETUP_MARGIN_PS = 20
export LEAF_SLEW_PS         = 36
# Trunk nets over this slew at SS on the tree stage's estimate get a twin of
# their driver (flow/cts.tcl). A trunk is a clock net, held to the 40 ps
# clock limit, and its routed loads read up to a fifth slower than this
# estimate, so the target is 40 ps less a fifth.
export TRUNK_SLEW_PS        = 32

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals stay on M1 to M7, and M8 and M9 carry only the grid.
export SIGNAL_LAYERS = M2-M7

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The ECO's slew repair reads extracted wires, so it keeps a smaller share
# of the limit in hand than placement does.
export ECO_SLEW_MARGIN_PCT = 10

# The threshold swap reads the ECO stage's database when ECO_STAGE is 1 and
# the routed database when it is 0. The ECO's detailed route stopped on the
# R26 block with DRT-1231 (no access point on an unchanged flop's SI pin in
# its second optimization pass) while it kept the unchanged nets' wires; it
# now routes every net again along the kept guides, and converged on R26's
# repair database (trial R27a), so the chain runs it.
export ECO_STAGE = 1
# Rounds of the ECO stage: the second and third repair what the round
# before left over its limits, and keep the wires that they time
# (flow/backend.mk).
export ECO_ROUNDS = 3
# Clock trunks over the slew limit on the extracted wires get a twin of
# their driver for their far loads when this is 1 (flow/eco.tcl).
export ECO_TRUNK_TWINS = 0

# ----------------------------------------------------------------------------
# Threshold swap on the routed database
# ----------------------------------------------------------------------------
# Paths under this setup slack at SS take SLVT cells; no swap may leave a
# cell's hold slack under the floor in either mode.
export VT_SETUP_TARGET_PS = 10
export VT_HOLD_FLOOR_PS   = 10
# A register of clk that a timed path joins to a port and that arrives
# later than this after clk's mean at FF, as this stage times it, has the
# clock buffers above it swapped (flow/vt_swap.tcl); the specification holds
# such registers to 25 ps.
export VT_PORT_LATE_PS    = 20
