# ============================================================================
# route.tcl : global route with repair, then detailed route
# ============================================================================

source $::env(FLOW_DIR)/backend_common.tcl
set step $::env(ROUTE_STEP)
set sdc  $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
if {$step eq "global"} {
    read_db $::env(FLOW_OUT)/shift_hold.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    backend_parasitics
    bar_cells
    # M2 to M5 keep a quarter of their capacity in hand for the detailed
    # router. M6 and M7 keep none: with 0.25 there as well, the global
    # router took the sample bus and the south row's repeater nets around
    # the register files on M2 to M4 (R26: 28.5% of the bus in its M6 band,
    # 2-pin repeater nets routed at twice their span) and pushed clock trunk
    # segments below M6. On R26's tree database, R27b's global route with
    # M6 and M7 left whole holds 54.1% of the bus in the band, routes 4%
    # less wire and reads -138.5 ps before repair against -176.4 ps.
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.0

    # Overflow stops the stage here, with the congestion map written.
    set congestion $::env(FLOW_OUT)/grt_congestion.rpt
    pin_access
    global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose

    # Repair on global-route parasitics, before any wire is drawn; the ECO
    # stage (flow/eco.tcl) repairs again on the extracted wires when
    # ECO_STAGE is 1. Slew is repaired at placement and in the tree
    # stage with a 20% margin, and not here: repair_design on global-route
    # parasitics had not passed its first progress step after 20 minutes
    # (R23). Setup repair reaches a tenth of the failing endpoints and
    # removes no buffer, so that hold repair is not undone. Repaired cells
    # are legalized with the rest locked, buffers in front of a fenced
    # register join its fence and move with them, and the nets that moved
    # are routed again incrementally. Moving hold cells into their fence
    # shortens their wires (R23: hold -22.8 ps after repair, -27.0 ps after
    # legalization), so a second round repairs hold alone.
    proc repair_round {round with_setup} {
        set block [ord::get_db_block]
        estimate_parasitics -global_routing
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [[$inst getMaster] getName]
        }
        if {$with_setup} {
            repair_timing -setup -repair_tns 10 -setup_margin 5 -skip_buffer_removal
        }
        repair_hold
        global_route -start_incremental
        set joined [dict create]
        foreach name [join_fences] {
            dict set joined $name 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [[$inst getMaster] getName] && ![dict exists $joined $name]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement -max_displacement {2000 400}
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        puts "grt: round $round, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by repair,\
            [dict size $joined] joined a fence, [llength $locked] held in place"
        global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/grt_congestion_repair.rpt
        estimate_parasitics -global_routing
        puts [format "grt: round %d, worst slack setup %.1f ps, hold %.1f ps" $round [worst_slack -max] [worst_slack -min]]
    }

    estimate_parasitics -global_routing
    puts [format "grt: routed, worst slack setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
    repair_round 1 1
    repair_round 2 0
    check_placement -verbose

    # No antenna check on the guides. The kit has no antenna rules and no
    # diode cell, and on this design check_antennas ran for over 20 minutes
    # on one thread. The routed wires are checked by sign-off.

    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    write_db $::env(FLOW_OUT)/grt.odb
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
if {$step eq "detailed"} {
    read_db $::env(FLOW_OUT)/grt_tracks.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    backend_parasitics
    if {![grt::have_routes]} {
        error "route: grt_tracks.odb holds no global routes"
    }

    detailed_route \
        -output_drc $::env(FLOW_OUT)/route_drc.rpt \
        -output_maze $::env(FLOW_OUT)/route_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
    if {![design_is_routed]} {
        error "route: the design has unrouted nets"
    }
    write_db $::env(FLOW_OUT)/route.odb
}
