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

# A trunk net drives tree cells only. Each trunk whose worst load slew is
# over limit_ps gets a twin of its driver: the same cell on the driver's input
# net, placed halfway to the loads in the far half, which it then drives. The
# twins and their nets are named by the stems given and a count, typed CLOCK,
# and printed under tag. Returns the number of twins (see flow/cts.tcl and
# flow/eco.tcl for why).
proc twin_slow_trunks {limit_ps tag inst_stem net_stem} {
    set block [ord::get_db_block]
    set count 0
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
            } elseif {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            } else {
                set trunk 0
            }
        }
        if {!$trunk || $driver eq "" || [llength $loads] < 2
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set source [driver_source $driver]
        if {$source eq ""} {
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
                lappend far $load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {[llength $far] == [llength $loads]} {
            continue
        }
        set x [expr {($x0 + $sum_x / [llength $far]) / 2.0}]
        set y [expr {($y0 + $sum_y / [llength $far]) / 2.0}]
        make_twin $driver $source $far $x $y "$inst_stem$count" "$net_stem$count"
        puts [format "%s: trunk %s at %.1f ps, %d of %d loads on %s%d" \
            $tag [$net getName] $worst [llength $far] [llength $loads] $inst_stem $count]
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Slew on the clock nets
# ----------------------------------------------------------------------------
# The 40 ps clock limit (grade_clock_slew_ps) holds on every pin of a clock
# net: the inputs of the tree cells as well as the clock pins of the
# registers and macros. The timer's limit check does not apply the SDC's
# clock limit (set_max_transition -clock_path) to them: on the small block
# of the check tests, with propagated clocks and a 10 ps clock limit,
# report_check_types -max_slew listed data pins only, while the leaf
# buffers' inputs read 23 to 26 ps. The clock nets are read here directly.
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
