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

# Hold is repaired with the kit's delay cells HB1xp67 to HB4xp67 as well as
# buffers. They are barred with the other sub-x1 cells everywhere else, and
# freed here for hold alone: one of them does the work of three or four
# BUFx2, so an input that needs 100 ps of hold delay gets one or two cells
# instead of eight, with less wire for legalization to stretch.
proc repair_hold {} {
    set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 10 -setup_margin $::env(HOLD_SETUP_MARGIN_PS)
    set_dont_use $hold_cells
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Hold cells and input-port buffers in front of a fenced register belong in
# its fence: they join no group when repair creates them, and legalization
# then keeps them outside it, so that their wires leave the fence and come
# back. Such a cell whose loads all lie in one group joins it; chains join
# from the register back. Other buffers stay out: taking every buffer in
# drew the sample bus's repeater chains into the east fence, and global
# route overflowed there (5,680, run R24c). Clock tree cells are left where
# the tree put them.
proc join_fences {} {
    set block [ord::get_db_block]
    set joined {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![regexp {^(hold|input)[0-9]+$} [$inst getName]]} {
                continue
            }
            set groups {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                    set groups none
                    break
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set group [[$load getInst] getGroup]
                        lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
                    }
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && $groups ne "none"} {
                [$block findGroup $groups] addInst $inst
                lappend joined [$inst getName]
                set changed 1
            }
        }
    }
    return $joined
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

# ----------------------------------------------------------------------------
# Extraction of the routed database
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the SS and FF corners share
# one extraction.
proc extract_routed {} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Slow clock trunks
# ----------------------------------------------------------------------------
# A pin's centre in um.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The net and pin name on a tree buffer's input, or {} when it has none.
proc driver_source {driver} {
    set source {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [list [$iterm getNet] [[$iterm getMTerm] getName]]
        }
    }
    return $source
}

# A twin of a tree buffer: the same cell, named inst_name, placed at x y um,
# on the driver's input net (source, from driver_source), driving a new CLOCK
# net named net_name, to which the given loads move. Returns the twin.
proc make_twin {driver source loads x y inst_name net_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $source source_net source_mterm
    set twin [odb::dbInst_create $block [[$driver getInst] getMaster] $inst_name]
    set twin_net [odb::dbNet_create $block $net_name]
    $twin_net setSigType CLOCK
    $twin setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $twin setPlacementStatus PLACED
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $source_mterm} {
            $iterm connect $source_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $twin_net
        }
    }
    foreach load $loads {
        $load disconnect
        $load connect $twin_net
    }
    return $twin
}

# A trunk net drives tree cells only: buffers, inverters and clock-gate CLK
# pins. Each trunk whose worst load slew is over limit_ps is mended once a
# call, by the first of these that applies:
#   - a driver below the largest size of its kind takes the next size up
#     (BUFx12f, BUFx16f, BUFx24; ICGx1 to ICGx5, ICGx6p67DC, ICGx8DC, which
#     have the same function and pins), which loads the net above a little
#     more and is read again by the next call;
#   - a buffer driver gets a twin: the same cell on the driver's input net,
#     placed halfway to the loads in the far half, which it then drives;
#   - a buffer driver whose loads all lie in the far half, so that no twin
#     would split them, moves towards their centre when that is more than
#     trunk_move_min_um away, and shortens its own wire at the cost of the
#     net above;
#   - failing that, the loads split at their median across their wider
#     spread, and the half away from the driver goes to a twin.
# A driver fed by a port gets no twin, and a driver fed by a clock gate gets
# its twin beside it, since the twin loads the net above.
# A driver or twin goes halfway to its loads' centre, or, where that point
# lies on a macro, three quarters, the whole way or a quarter.
# A clock gate is never twinned, since its enable is a data path. No stage
# is added. New twins and nets are named by the stems given and a count,
# typed CLOCK, and printed under tag; moved drivers are left for the
# caller's legalization. Returns the number of nets mended (see
# flow/cts.tcl and flow/eco.tcl for why).
set ::trunk_driver_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::trunk_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
    ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set ::trunk_move_min_um 5.0

# Centre of the given pins, in um.
proc load_centre {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [pin_centre $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# The half of the loads beyond their median along the axis on which they
# spread wider, the half away from the driver at x0 y0.
proc median_half {loads x0 y0} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [pin_centre $load] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set values [expr {$axis ? $ys : $xs}]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set low {}
    set high {}
    foreach load $loads {
        set value [lindex [pin_centre $load] $axis]
        if {$value < $median} {
            lappend low $load
        } else {
            lappend high $load
        }
    }
    if {![llength $low]} {
        set low [list [lindex $high 0]]
        set high [lrange $high 1 end]
    }
    set driver_value [expr {$axis ? $y0 : $x0}]
    return [expr {abs($driver_value - $median) > 0 && $driver_value > $median ? $low : $high}]
}

# The first point off the macros on the way from x0 y0 to x1 y1 (um), tried
# at half the way, three quarters, the whole way and a quarter; returns
# {x y fraction}, or {} when every one lies on a macro.
proc off_macro_point {x0 y0 x1 y1} {
    foreach fraction {0.5 0.75 1.0 0.25} {
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        if {[macro_at $x $y] eq ""} {
            return [list $x $y $fraction]
        }
    }
    return {}
}

# The macro whose outline holds the point x y (um), or "".
proc macro_at {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                return [$inst getName]
            }
        }
    }
    return ""
}
proc twin_slow_trunks {limit_ps tag inst_stem net_stem} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set twins 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads {}
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
                      || ([regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
                          && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend loads $iterm
            } else {
                set trunk 0
            }
        }
        if {!$trunk || $driver eq "" || ![llength $loads]} {
            continue
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        set is_buffer [regexp {^BUF} $master]
        set is_gate [regexp {^ICG} $master]
        if {!$is_buffer && !$is_gate} {
            continue
        }
        set worst 0.0
        foreach load $loads {
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit_ps} {
            continue
        }
        # Next size up
        set sizes [expr {$is_buffer ? $::trunk_driver_sizes : $::trunk_gate_sizes}]
        set position [lsearch $sizes $master]
        if {$position >= 0 && $position < [llength $sizes] - 1} {
            set bigger [lindex $sizes [expr {$position + 1}]]
            replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$bigger] 0]
            puts [format "%s: trunk %s at %.1f ps, driver %s from %s to %s" \
                $tag [$net getName] $worst [$driver_inst getName] $master $bigger]
            incr count
            continue
        }
        if {!$is_buffer} {
            puts [format "%s: trunk %s at %.1f ps, clock gate %s at %s left" $tag [$net getName] $worst \
                [$driver_inst getName] $master]
            continue
        }
        set source [driver_source $driver]
        if {$source eq ""} {
            continue
        }
        lassign [pin_centre $driver] x0 y0
        set far_distance 0
        foreach load $loads {
            lassign [pin_centre $load] x y
            set far_distance [expr {max($far_distance, abs($x - $x0) + abs($y - $y0))}]
        }
        set far {}
        foreach load $loads {
            lassign [pin_centre $load] x y
            if {abs($x - $x0) + abs($y - $y0) >= 0.5 * $far_distance} {
                lappend far $load
            }
        }
        lassign [load_centre $loads] centre_x centre_y
        set distance [expr {abs($centre_x - $x0) + abs($centre_y - $y0)}]
        set how ""
        if {[llength $far] < [llength $loads]} {
            set how "far half"
        } elseif {$distance > $::trunk_move_min_um} {
            # Every load in the far half: the driver moves towards them.
            set point [off_macro_point $x0 $y0 $centre_x $centre_y]
            if {[llength $point]} {
                lassign $point x y fraction
                lassign [$driver_inst getLocation] ox oy
                $driver_inst setLocation [expr {$ox + round(($x - $x0) * $dbu)}] [expr {$oy + round(($y - $y0) * $dbu)}]
                puts [format "%s: trunk %s at %.1f ps, driver %s moves %.1f um towards its %d loads" \
                    $tag [$net getName] $worst [$driver_inst getName] [expr {$distance * $fraction}] [llength $loads]]
                incr count
                continue
            }
        }
        if {$how eq "" && [llength $loads] >= 2} {
            # The loads split at their median across their wider spread.
            set far [median_half $loads $x0 $y0]
            set how "median"
        }
        if {$how eq ""} {
            puts [format "%s: trunk %s at %.1f ps, driver %s with %d load left" $tag [$net getName] $worst \
                [$driver_inst getName] [llength $loads]]
            continue
        }
        # A twin loads its driver's input net. A driver fed by a port gets
        # none. Under a clock gate, the root of a gated tree, which the
        # builder places 10 to 30 um from the gate, the twin goes beside the
        # driver, so that the gate drives two adjacent buffers; elsewhere it
        # goes halfway to its loads' centre, or to the nearest point on the
        # way that is off the macros.
        set feeder ""
        foreach iterm [[lindex $source 0] getITerms] {
            if {[$iterm isOutputSignal]} {
                set feeder [[[$iterm getInst] getMaster] getName]
            }
        }
        if {$feeder eq ""} {
            puts [format "%s: trunk %s at %.1f ps, driver %s fed by a port, not twinned" $tag [$net getName] $worst \
                [$driver_inst getName]]
            continue
        }
        lassign [load_centre $far] far_x far_y
        if {[regexp {^ICG} $feeder]} {
            set point [list $x0 $y0 0.0]
            append how ", beside its driver"
        } else {
            set point [off_macro_point $x0 $y0 $far_x $far_y]
        }
        if {![llength $point]} {
            set point [list [expr {($x0 + $far_x) / 2.0}] [expr {($y0 + $far_y) / 2.0}] 0.5]
        }
        lassign $point x y
        make_twin $driver $source $far $x $y "$inst_stem$twins" "$net_stem$twins"
        puts [format "%s: trunk %s at %.1f ps, %d of %d loads (%s) on %s%d" \
            $tag [$net getName] $worst [llength $far] [llength $loads] $how $inst_stem $twins]
        incr twins
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Slew on the clock nets
# ----------------------------------------------------------------------------
# The 40 ps clock limit (grade_clock_slew_ps) holds on every pin of a clock
# net: the inputs of the tree cells as well as the clock pins of the
# registers and macros. The timer applies the SDC's clock limit
# (set_max_transition -clock_path) to no pin in the flow's sessions: on the
# clock-port database of R41, extracted, with that limit set to 25 ps,
# report_check_types -max_slew listed data pins only. The register and
# macro clock pins are held to 40 ps by the graded Liberty views, which give
# every Liberty clock pin that limit (scripts/grade.py), but a tree cell's
# input is a data pin to Liberty and is judged against 75 ps. The clock
# nets are therefore read here directly.
# Returns the input pins of the CLOCK nets whose slew is over limit_ps, as
# {pin slew_ps net driver} lists, worst first; driver is the net's driving
# instance, or {} for a port.
proc clock_net_slews {limit_ps} {
    set block [ord::get_db_block]
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            } elseif {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach name $loads {
            # Database names carry their escapes, which the timer reads as they are.
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "clock_net_slews: pin $name of [$net getName] not found by the timer"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $limit_ps} {
                lappend over [list $name $slew [$net getName] $driver]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

# One line on the clock nets' slew against the clock limit and a target.
proc clock_slew_line {tag target_ps} {
    set over_target [clock_net_slews $target_ps]
    set over_limit 0
    foreach entry $over_target {
        if {[lindex $entry 1] > $::grade_clock_slew_ps} {
            incr over_limit
        }
    }
    set worst [expr {[llength $over_target] ? [format "%.1f ps on %s" [lindex $over_target 0 1] [lindex $over_target 0 0]] : "none"}]
    puts [format "%s: clock nets %d pins over %.1f ps, %d over the %g ps limit, worst %s" \
        $tag [llength $over_target] $target_ps $over_limit $::grade_clock_slew_ps $worst]
    return $over_target
}

# ----------------------------------------------------------------------------
# Slow clock ports
# ----------------------------------------------------------------------------
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output net"
}

proc worst_load_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A clock port whose net is over target_ps on the placement estimate gets a
# BUFx24 at its pin, which then drives the net. While the last buffer's net
# is over the target, a further BUFx24 goes halfway from that buffer to the
# centre of its loads, up to three buffers a port. The buffers are named
# from <port>_<stem>_buffer, then _1 and _2, and their nets are typed CLOCK; they
# are left for the caller to legalize. Returns {port slew buffer net} for
# each buffer, the slew being that of the net it was put on.
proc buffer_clock_ports {target_ps stem tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set buffered {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set name [get_full_name $port]
            set port_net [[[$block findBTerm $name] getNet] getName]
            set worst [worst_load_slew $port_net]
            if {$worst <= $target_ps} {
                puts [format "%s: %-8s net at %5.1f ps, left" $tag $name $worst]
                continue
            }
            set pin_box [[$block findBTerm $name] getBBox]
            set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
            set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin] + $row_height), \
                [$core_box yMax] - $row_height)}]
            insert_buffer -net $port_net -buffer_cell BUFx24_ASAP7_75t_L \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${name}_${stem}_buffer -net_name ${name}_${stem}_net
            set buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
            set buffer_net [output_net $buffer]
            $buffer_net setSigType CLOCK
            puts [format "%s: %-8s net at %5.1f ps, %s at its pin" $tag $name $worst [$buffer getName]]
            lappend buffered [list $name $worst $buffer]
            for {set index 1} {$index < 3} {incr index} {
                estimate_parasitics -placement
                set net_slew [worst_load_slew [$buffer_net getName]]
                if {$net_slew <= $target_ps} {
                    break
                }
                lassign [$buffer getLocation] x0 y0
                set sum_x 0.0
                set sum_y 0.0
                set count 0
                foreach iterm [$buffer_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lassign [[$iterm getInst] getLocation] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
                set x [expr {($x0 + $sum_x / $count) / 2.0 / $dbu}]
                set y [expr {($y0 + $sum_y / $count) / 2.0 / $dbu}]
                insert_buffer -net [$buffer_net getName] -buffer_cell BUFx24_ASAP7_75t_L -location [list $x $y] \
                    -buffer_name ${name}_${stem}_buffer_$index -net_name ${name}_${stem}_net_$index
                # The new buffer is the only load of the last buffer's output
                # net, whichever of the two nets kept the old name; the tool
                # may add a count to the names that it was given.
                set between [output_net $buffer]
                $between setSigType CLOCK
                set next ""
                foreach iterm [$between getITerms] {
                    if {[$iterm isInputSignal]} {
                        set next [$iterm getInst]
                    }
                }
                set next_net [output_net $next]
                $next_net setSigType CLOCK
                puts [format "%s: %-8s buffer net at %5.1f ps, %s at (%.1f, %.1f)" \
                    $tag $name $net_slew [$next getName] $x $y]
                lappend buffered [list $name $net_slew $next]
                set buffer $next
                set buffer_net $next_net
            }
        }
    }
    # Each buffer with the net that it drives now
    set result {}
    foreach entry $buffered {
        lassign $entry name slew buffer
        lappend result [list $name $slew $buffer [output_net $buffer]]
    }
    estimate_parasitics -placement
    return $result
}

# Cells outside the movable set are locked while detailed placement runs,
# so that only the movable ones find new sites.
proc legalize_only {movable} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}
