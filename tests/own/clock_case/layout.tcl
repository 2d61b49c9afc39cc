# ============================================================================
# layout.tcl : placement, clock tree and routing of the small block
# ============================================================================

source $::env(GRADE_TCL)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CASE_OUT)
set_thread_count 3

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $platform/liberty_suppressions.tcl
foreach lib $grade_libs(slow) {
    read_liberty $lib
}
read_verilog $out/clock_case.v
link_design clock_case
read_sdc $::env(CASE_DIR)/clock_case.sdc

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
initialize_floorplan -utilization 35 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.45
detailed_placement
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R \
    -sink_clustering_enable -sink_clustering_size 12
detailed_placement
write_db $out/cts.odb
