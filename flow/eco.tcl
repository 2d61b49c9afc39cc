# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================
# Three sessions (ECO_STEP) make one round. A round reads the routed
# database ECO_IN.odb and writes its files under the name ECO_OUT. "extract"
# extracts the input and writes ECO_OUT_route.spef, and no database.
# "repair" reads the input and that file, repairs slew, setup and hold,
# legalizes only what changed, takes the wires off the changed nets and
# routes them globally (ECO_OUT_grt.odb). "route" reads that database and
# routes it in detail (ECO_OUT.odb): with ECO_KEEP_WIRES at 0 it first takes
# every signal wire off and keeps every net's guides; at 1 it keeps the
# unchanged nets' wires and routes only the changed ones. The first round
# (route to eco) takes every wire off; the second and third (eco to eco2,
# eco2 to eco3) keep them (see flow/backend.mk).

source $::env(FLOW_DIR)/backend_common.tcl
set step $::env(ECO_STEP)
set sdc  $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc
set eco_in  $::env(FLOW_OUT)/$::env(ECO_IN)
set eco_out $::env(FLOW_OUT)/$::env(ECO_OUT)

# ----------------------------------------------------------------------------
# Slack on extracted parasitics
# ----------------------------------------------------------------------------
# No session here writes a database after an extraction, since that drops
# the router's patches from what is written (design review F11). The
# routed database is extracted in a session of its own (ECO_STEP=extract),
# and the repair session reads that file. Nets that the repair touches fall
# back to placement estimates, so those are set first and the file then
# overrides them for every routed net.
proc read_extraction {} {
    estimate_parasitics -placement
    read_spef -corner SS ${::eco_out}_route.spef
    read_spef -corner FF ${::eco_out}_route.spef
}

if {$step eq "extract"} {
    read_db $eco_in.odb
    backend_parasitics
    extract_routed
    write_spef ${eco_out}_route.spef
    exit
}

proc slack_line {tag} {
    puts [format "eco: %-8s setup %8.1f ps, hold %8.1f ps" $tag [worst_slack -max] [worst_slack -min]]
}

proc slew_line {tag} {
    puts [format "eco: %-8s %d pins over their slew limit, %d over their capacitance limit" $tag \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each pin or port over its slew limit at SS, as {name limit slew}, from
# the timer's violator report.
proc slew_violations {} {
    with_output_to_variable report {
        report_check_types -max_slew -violators -corner SS
    }
    set violations {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+} $line -> name limit slew]} {
            lappend violations [list $name $limit $slew]
        }
    }
    return $violations
}

# Each pin left over the slew limit at SS, with its net, the net's driver
# and load count, so that the stage's log says what the repair left.
proc slew_violators {tag} {
    foreach violation [slew_violations] {
        lassign $violation name limit slew
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco: $tag over $name $slew ps (limit $limit)"
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver "-"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
            }
        }
        puts "eco: $tag over $name $slew ps (limit $limit) net [$net getName] [$net getSigType],\
            [expr {[llength [$net getITerms]] - 1}] loads, driver $driver"
    }
}

# The worst slew, in ps, on the net that a split buffer drives.
proc split_net_slew {buffer} {
    set worst 0.0
    if {[get_pins -quiet $buffer/Y] eq ""} {
        error "eco: no split buffer $buffer"
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Detoured nets
# The repair sizes and buffers a net on its Steiner estimate, which does not
# see a route that detours around congestion (R26a: the sample bus's
# repeater nets, routed at up to three times their pins' half-perimeter).
# A net that the repair left as it was and that is still over the repair's
# target (the slew limit less ECO_SLEW_MARGIN_PCT) on its extracted wire
# gets a buffer halfway to its far loads, which it then drives: a BUFx4f
# for up to three loads, a BUFx6f for up to 24 and a BUFx12f above. The
# wider nets are those that the repair does not take up, such as the scan
# enable's branches, which the func mode holds constant (R27: a branch of
# 19 loads over 147 um read 96 ps at a clock gate's SE pin after the ECO),
# and nets whose slew grows along the wire rather than at the driver (R28:
# a BUFx6f read 53 ps at its output and 82 ps at the far end of its 33
# loads in a 9 x 5 um box; on the routed wire before the ECO, 60 and
# 74 ps, over the target of 67.5 ps, and the repair left it).
proc split_detoured_nets {signatures} {
    # The split buffer's sizes, smallest first.
    set split_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set block [ord::get_db_block]
    set target [expr {$::grade_data_slew_ps * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
    set_max_transition $target [current_design]
    set violations [slew_violations]
    set_max_transition $::grade_data_slew_ps [current_design]
    set nets [dict create]
    foreach violation $violations {
        set name [lindex $violation 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set nets [$net getName] $net
    }

    set count 0
    dict for {name net} $nets {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || ![dict exists $signatures $name]
            || [net_signature $net] ne [dict get $signatures $name]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 1} {
            continue
        }

        lassign [pin_centre $driver] x0 y0
        set far_distance 0
        foreach load $loads {
            lassign [pin_centre $load] x y
            set far_distance [expr {max($far_distance, abs($x - $x0) + abs($y - $y0))}]
        }
        set far {}
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [pin_centre $load] x y
            if {abs($x - $x0) + abs($y - $y0) >= 0.5 * $far_distance} {
                lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set x [expr {($x0 + $sum_x / [llength $far]) / 2.0}]
        set y [expr {($y0 + $sum_y / [llength $far]) / 2.0}]
        set first [expr {[llength $loads] > 24 ? 2 : [llength $loads] > 3 ? 1 : 0}]
        insert_buffer -load_pins $far -buffer_cell [lindex $split_sizes $first] -location [list $x $y] \
            -buffer_name $::env(ECO_OUT)_split_$count -net_name $::env(ECO_OUT)_split_net_$count
        # insert_buffer appends a number to the names that it is given, so
        # the new buffer is found as the far loads' new driver.
        set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects \
            [get_nets -of_objects [lindex $far 0]] -filter "direction==output"]]]
        # Far loads spread wide take a larger buffer: the smallest of the
        # sizes from the count's upwards whose net reads within the target
        # on its estimate (R37: a BUFx4f for three clock-gate SE pins in
        # three columns read 93 ps at the far one on the estimate and 80 ps
        # routed by sign-off).
        foreach size [lrange $split_sizes [expr {$first + 1}] end] {
            if {[split_net_slew $buffer] <= $target} {
                break
            }
            replace_cell [get_cells $buffer] [lindex [get_lib_cells */$size] 0]
        }
        incr count
    }
    return $count
}

# Slow clock trunks
# A trunk net drives tree cells only. The tree is sized on estimates of M5
# wire, and a trunk whose route bends round the macro rows reaches its far
# tree cells with more slew than the data limit (R26: 33 leaf-buffer inputs
# at up to 88 ps at SS by sign-off, on the trunks beside the south row).
# Such a trunk's driver gets a twin of the same size, fed from the same net
# and placed halfway to the far loads, which it then drives. No stage is
# added, so the far loads lose part of the long wire's delay and the near
# ones part of their driver's load, and arrivals move by a few picoseconds.
# (A buffer in front of the far loads in place of the twin added a stage and
# took setup from -12.0 to -25.6 ps and hold from -8.7 to -22.4 ps on R26's
# block, trial R27e.) The new net is typed CLOCK, so the router holds it to
# the clock layers. The twins are made by twin_slow_trunks
# (flow/backend_common.tcl), as in the tree stage.

# New cells inside a fence
# A fence's region holds only its group's cells, so legalization moves a
# cell of no group that the repair placed inside a fence to the nearest free
# site outside it. The repair times the cell where it placed it, and the
# route then finds it up to 29 um away (R37's second round: 132 of the 140
# new cells placed in the sample fences moved 5 um or more, among them the
# first buffer after 43 west sample flops, which went from beside the flop
# to beyond the fence's north edge or the 256x34 bank east of it; those
# flops' QN outputs, SDFHx1, read up to 102 ps at SS on the routed wire).
# A new cell whose origin lies inside a fence joins that fence's group, so
# that it is legalized where the repair timed it. Clock cells are left out,
# as in join_fences.
proc join_fences_where_placed {masters} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach box [$region getBoundaries] {
                lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set joined {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach fence $fences {
            lassign $fence group x_low y_low x_high y_high
            if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
                $group addInst $inst
                lappend joined [$inst getName]
                break
            }
        }
    }
    return $joined
}

# The new cells that legalization moved more than 5 um from where the
# repair placed them, for the log: {count farthest_um name}.
proc legalization_moves {placed} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set farthest 0.0
    set name -
    dict for {inst_name location} $placed {
        lassign $location x0 y0
        lassign [[$block findInst $inst_name] getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$distance > 5.0} {
            incr count
        }
        if {$distance > $farthest} {
            set farthest $distance
            set name $inst_name
        }
    }
    return [list $count [format %.1f $farthest] $name]
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------
if {$step eq "repair"} {
    read_db $eco_in.odb
    set ::clock_tree_built 1
    backend_parasitics
    bar_cells
    set block [ord::get_db_block]

    # The port budgets count from the register nearest the mean clock
    # arrival, which the SDC picks as it is read. It is read once the wires
    # are annotated, so that the pick follows the routed tree, and the
    # SPEF is then read again for the port loads that it sets.
    read_extraction
    read_sdc $sdc
    read_extraction
    slack_line routed
    slew_line routed

    # Each net is known by its pins and their cells' places and masters
    # before the repair, so that afterwards only the nets that changed lose
    # their wires.
    proc net_signature {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        return [lsort $pins]
    }
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The repairs run with no global route open. With the router's
    # incremental session open around them (R26), the setup repair on R27's
    # block stopped in its first buffer removal with GRT-0703 (no route
    # segment reaches a pin position). The nets that the repairs changed are
    # routed globally once they are done (below).

    # Slow clock trunks are split first, so that every later repair times
    # the tree as it will be routed.
    set trunk_limit [expr {$::grade_data_slew_ps * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
    # The twins are made in the database, which the parasitics of the
    # timer do not follow, so the estimates and the extraction are read
    # again: the new nets and the shortened trunks take placement
    # estimates, every other net its extracted wire.
    # The twins are off in the chain (ECO_TRUNK_TWINS = 0): the tree stage
    # mends the trunks on its own estimates (flow/cts.tcl), where every
    # later repair and route sees them. twin_slow_trunks now also sizes
    # drivers up and moves them, and this path's limit is the data limit
    # less the margin, not the clock limit; it has not been run since
    # either change.
    if {$::env(ECO_TRUNK_TWINS)} {
        set twins [twin_slow_trunks $trunk_limit eco eco_clock_twin_ eco_clock_net_]
        puts "eco: $twins clock trunks split"
        if {$twins > 0} {
            read_extraction
        }
    }
    slack_line trunks

    # Slew is repaired on the extracted wires with the flow's margin. A
    # driver that is upsized keeps its routed wire; a net that is split
    # gets new wires, timed on estimates until routed. Setup repair reaches
    # beyond the worst endpoint. Its first round may remove buffers: the
    # slew repair had put two in series on the sequencer's worst path (R26,
    # -5.9 ps after the repair with no removal), and with removal the round
    # ends at +6.9 ps (trial R27d). The slew repair then runs again for any
    # net that a removal left over its limit, and a second setup round,
    # which removes nothing, follows it. Hold is repaired last, with a setup
    # margin, so nothing after it can undo it.
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin 10
    slack_line design
    slew_line design
    puts "eco: [split_detoured_nets $signatures] detoured nets split"
    slack_line split
    slew_line split
    repair_timing -setup -repair_tns 30 -setup_margin 5
    slack_line setup
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin 10
    slew_line design
    repair_timing -setup -repair_tns 30 -setup_margin 5 -skip_buffer_removal
    slack_line setup
    repair_hold
    set movable [dict create]
    set placed_in [join_fences_where_placed $masters]
    puts "eco: [llength $placed_in] new cells placed inside a fence join its group"
    foreach name [concat $placed_in [join_fences]] {
        dict set movable $name 1
    }

    # New and resized cells move; the rest stay, so that only their own
    # nets need new wires.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set movable $name 1
        }
    }
    set placed [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            dict set placed [$inst getName] [$inst getLocation]
        }
    }
    set held [legalize_only $movable]
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [dict size $movable] movable, $held held in place"
    lassign [legalization_moves $placed] moved farthest farthest_name
    puts "eco: $moved new cells moved more than 5 um by legalization, the farthest $farthest um ($farthest_name)"
    slack_line repaired
    slew_line repaired
    slew_violators repaired

    # Nets that changed or are new lose their wires and guides and are
    # routed globally, alone: the router is given only them, with the route
    # stage's layers and capacity adjustments (see flow/route.tcl), so their
    # guides do not see the other nets' use. The route session then routes
    # every net in detail and resolves what the guides overlap. Every other
    # net keeps the route stage's guides.
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set name [$net getName]
        if {![dict exists $signatures $name] || [net_signature $net] ne [dict get $signatures $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
            lappend changed $net
        }
    }
    puts "eco: [llength $changed] nets changed or new lose their wires and guides"
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.0
    foreach net $changed {
        grt::add_net_to_route $net
    }
    global_route -allow_congestion -verbose

    # Every signal net must leave with guides, for the route session.
    set unguided 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
            && [llength [$net getGuides]] == 0} {
            incr unguided
            if {$unguided <= 5} {
                puts "eco: no guides on [$net getName]"
            }
        }
    }
    if {$unguided} {
        error "eco: $unguided nets have no guides"
    }
    write_db ${eco_out}_grt.odb
}

# ----------------------------------------------------------------------------
# Route session
# ----------------------------------------------------------------------------
# Routed in detail with only the changed nets unwired, the block stopped in
# the router's second optimization pass with DRT-1231, no access point on the
# SI pin of a flop that the repair had not touched (R26, 1,243 changed
# nets). With ECO_KEEP_WIRES at 0, every signal wire is taken off and every
# net keeps its guides: the unchanged nets' guides are those of the route
# stage, so they are routed again along the same paths, and the changed nets
# follow the repair session's global route. Pin access then runs on an empty
# block, as in the route stage (trial R27a on R26's repair database: no
# stop, the routes and slack of the route stage kept). Those new routes of
# unchanged nets are not what the repair timed: on R28 a net of 33 loads
# went from 74 to 82 ps at its far end. The second round therefore keeps the
# unchanged nets' wires (ECO_KEEP_WIRES at 1), so that only the few nets
# that it changes leave the wires it read; should the router stop, the
# recipe routes the round again with every wire taken off (flow/backend.mk).
# The database is written as routed; the next stage extracts it.
if {$step eq "route"} {
    read_db ${eco_out}_grt.odb
    set ::clock_tree_built 1
    backend_parasitics
    if {![grt::have_routes]} {
        error "eco: ${eco_out}_grt.odb holds no global routes"
    }
    set unwired 0
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            if {$::env(ECO_KEEP_WIRES)} {
                incr wired
            } else {
                odb::dbWire_destroy [$net getWire]
                incr unwired
            }
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unwired
        }
    }
    puts "eco: $unwired signal nets to route along their guides, $wired keep their wires"
    detailed_route \
        -output_drc ${eco_out}_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
    write_db $eco_out.odb
}
