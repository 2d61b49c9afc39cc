# ============================================================================
# route.tcl : routing of the small block with chosen clock layers
# ============================================================================

source $::env(GRADE_TCL)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CASE_OUT)
set variant $::env(CASE_VARIANT)
set_thread_count 3

source $platform/liberty_suppressions.tcl
foreach lib $grade_libs(slow) {
    read_liberty $lib
}
read_db $out/cts.odb
read_sdc $::env(CASE_DIR)/clock_case.sdc

set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
global_route
detailed_route -output_drc $out/route_$variant.drc
write_db $out/routed_$variant.odb
