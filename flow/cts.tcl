# ============================================================================
# cts.tcl : clock trees, SRAM clock hook-up and timing repair
# ============================================================================

source $::env(FLOW_DIR)/backend_common.tcl
read_db $::env(FLOW_OUT)/place.odb
set sdc $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc
read_sdc $sdc
backend_parasitics
bar_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the build and
# hung on the nearest register leaf after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set found 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
            incr found
        }
    }
    if {!$found} {
        error "cts: no clock pin found on [$inst getName]"
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Without dummy loads every net of the tree either drives tree cells only
# (a trunk, which the router keeps on the clock layers) or ends at clock pins
# (a leaf, routed below M6). A dummy load on a leaf net made it a mixed net.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins onto register leaves
# ----------------------------------------------------------------------------
proc is_tree_cell {master} {
    return [regexp {^(BUF|CKINV|INV|ICG)} [$master getName]]
}

# Leaf nets below a net through buffers only, stopping at clock gates, so that
# an SRAM is never moved behind a gate that it was not behind before.
proc register_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_buffer 0
        set drives_register 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                set drives_buffer 1
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![is_tree_cell $master]} {
                set drives_register 1
            }
        }
        if {$drives_register && !$drives_buffer} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# An SRAM clock pin loads a register leaf with several times a flop's clock
# pin, which the tree was not sized for. Each macro gets a buffer of its own,
# driven from the net above the nearest leaf buffer, so that it arrives with
# that leaf's registers and the leaf keeps its slew. Both clock pins of a
# 1R1W macro share the buffer: the write clock alone is not a register clock
# in Liberty, and the router would take a net with only that pin for a trunk.
# A 256x34 clock pin loads 25 fF, which a BUFx12f drives at about 47 ps at
# SS, over the 40 ps clock limit, so the buffer is a BUFx24.
set sram_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set macro_pins [dict create]
foreach entry $sram_clocks {
    lassign $entry iterm net
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set sram_index 0
dict for {macro_name entries} $macro_pins {
    lassign [lindex $entries 0] iterm net
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best $net
    set best_distance inf
    foreach leaf [register_leaves $net] {
        set driver [driver_iterm $leaf]
        if {$driver eq {}} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent {}
    set driver [driver_iterm $best]
    if {$driver ne {} && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set parent [$input getNet]
            }
        }
    }
    if {$parent eq {}} {
        foreach entry $entries {
            [lindex $entry 0] connect $best
        }
        puts [format "cts: %-50s on %-40s directly" $macro_name [$best getName]]
        continue
    }
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$sram_index"]
    set buffer_net [odb::dbNet_create $block "sram_clock_net_$sram_index"]
    $buffer_net setSigType CLOCK
    incr sram_index
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - [$sram_buffer getWidth]}]
    } else {
        set buffer_x [$macro_box xMax]
    }
    $buffer setLocation $buffer_x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $parent
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $buffer_net
        }
    }
    foreach entry $entries {
        [lindex $entry 0] connect $buffer_net
    }
    puts [format "cts: %-50s by %-24s from %-40s %6.1f um" $macro_name [$buffer getName] [$parent getName] \
        [expr {$best_distance eq "inf" ? -1 : $best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Leaves across a macro
# ----------------------------------------------------------------------------
# A leaf net is routed on M2 to M5, and over a macro, whose obstruction takes
# M1 to M4, the only horizontal layer left to it is M6. The builder's sink
# clusters can hold registers on both sides of a register-file macro, whose
# 8.4 to 8.9 um width the leaf then crosses on M6 (R31's route.odb: each of
# the 15 leaf nets that reach M6 does so in one segment over a macro, 132 of
# its 164 um of M6 and M7 wire). A leaf whose clock pins lie on both sides of
# a macro that their rows share gets a twin of its buffer for the side away
# from the driver, fed from the same net and placed at those pins' centre.
# The net above then crosses the macro, on the trunk layers, and no stage is
# added. A leaf buffer in a macro's rows whose clock pins all lie beyond the
# macro on the other side moves to those pins' centre instead (R36: an
# axi_clk leaf from east of a 256x34 bank to two registers west of it).
# Returns the number of leaves split or moved.
proc split_macro_leaves {inst_stem net_stem} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        # A leaf can cross more than one macro: look again after each split or move.
        for {set pass 0} {$pass < 4} {incr pass} {
            set driver ""
            set sinks {}
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[is_tree_cell [[$iterm getInst] getMaster]]} {
                    set leaf 0
                } else {
                    lappend sinks $iterm
                }
            }
            if {!$leaf || $driver eq "" || ![llength $sinks]
                || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set source [driver_source $driver]
            if {$source eq ""} {
                break
            }
            lassign [pin_centre $driver] x0 y0
            set centres [dict create]
            foreach sink $sinks {
                dict set centres $sink [pin_centre $sink]
            }
            set acted 0
            foreach macro $macros {
                lassign $macro name mx0 my0 mx1 my1
                set left {}
                set right {}
                foreach sink $sinks {
                    lassign [dict get $centres $sink] x y
                    if {$y < $my0 || $y > $my1} {
                        continue
                    }
                    if {$x < $mx0} {
                        lappend left $sink
                    } elseif {$x > $mx1} {
                        lappend right $sink
                    }
                }
                if {![llength $left] && ![llength $right]} {
                    continue
                }
                if {![llength $left] || ![llength $right]} {
                    set beyond 0
                    set sum_x 0
                    set sum_y 0
                    foreach sink $sinks {
                        lassign [dict get $centres $sink] x y
                        if {($x0 > $mx1 && $x < $mx0) || ($x0 < $mx0 && $x > $mx1)} {
                            incr beyond
                            set sum_x [expr {$sum_x + $x}]
                            set sum_y [expr {$sum_y + $y}]
                        }
                    }
                    if {$y0 < $my0 || $y0 > $my1 || $beyond < [llength $sinks]} {
                        continue
                    }
                    set buffer [$driver getInst]
                    set master [$buffer getMaster]
                    $buffer setLocation [expr {round($sum_x / $beyond * $dbu - [$master getWidth] / 2.0)}] \
                        [expr {round($sum_y / $beyond * $dbu - [$master getHeight] / 2.0)}]
                    puts [format "cts: leaf %s crosses %s, its buffer %s moves to its %d clock pins" [$net getName] \
                        $name [$buffer getName] $beyond]
                    incr count
                    set acted 1
                    break
                }
                # The side away from the driver moves; every sink beyond the
                # macro on that side goes with it, in its rows or not.
                set far {}
                set sum_x 0
                set sum_y 0
                set east [expr {$x0 < ($mx0 + $mx1) / 2.0}]
                foreach sink $sinks {
                    lassign [dict get $centres $sink] x y
                    if {($east && $x > $mx1) || (!$east && $x < $mx0)} {
                        lappend far $sink
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                    }
                }
                if {[llength $far] == [llength $sinks]} {
                    continue
                }
                set twin [make_twin $driver $source $far [expr {$sum_x / [llength $far]}] \
                    [expr {$sum_y / [llength $far]}] "$inst_stem$count" "$net_stem$count"]
                puts [format "cts: leaf %s crosses %s, %d of %d clock pins to %s" [$net getName] $name \
                    [llength $far] [llength $sinks] [$twin getName]]
                incr count
                set acted 1
                break
            }
            if {!$acted} {
                break
            }
        }
    }
    return $count
}
set leaf_twins [split_macro_leaves clock_leaf_twin_ clock_leaf_twin_net_]
puts "cts: $leaf_twins leaves split or moved at a macro"
repair_clock_nets

# The tree is timed with propagated clocks from here on.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slow clock ports and trunks
# ----------------------------------------------------------------------------
# Every pin of a clock net is held to the 40 ps clock limit. A clock port
# whose net is over the limit less SLEW_MARGIN_PCT gets a chain of BUFx24
# from its pin (buffer_clock_ports, flow/backend_common.tcl), before axi_clk
# is balanced against clk below, so that the balance counts them.
#
# A trunk net drives tree cells only. The builder leaves the nets from its
# last levels to the leaf buffers with up to 17 loads over 30 to 55 um,
# many on a BUFx16f, and some with every load far from the driver. A trunk
# whose worst load slew at SS is over TRUNK_SLEW_PS is mended by
# twin_slow_trunks (flow/backend_common.tcl): its driver takes the next size
# up, or gets a twin for the far half of its loads, or moves halfway to its
# loads; a clock gate driving a trunk takes the next size up. No stage is
# added, and the arrivals are not balanced again; the repairs below time the
# tree as it is. Each call mends each slow trunk once and reads the tree
# again, so a trunk far over the target takes several rounds. The target
# leaves room for the routed wire, which reads slower than this estimate
# (see flow/config.mk).

# Rounds until no trunk is over the target; returns the number of nets
# mended.
proc twin_rounds {tag} {
    set total 0
    for {set round 0} {$round < 12} {incr round} {
        set mended [twin_slow_trunks $::env(TRUNK_SLEW_PS) cts clock_twin_${tag}_${round}_ clock_twin_net_${tag}_${round}_]
        puts "cts: trunk round $tag $round, $mended nets mended"
        estimate_parasitics -placement
        incr total $mended
        if {!$mended} {
            break
        }
    }
    return $total
}
set clock_target [expr {$::grade_clock_slew_ps * (1.0 - $::env(SLEW_MARGIN_PCT) / 100.0)}]
clock_slew_line "cts: built tree" $::env(TRUNK_SLEW_PS)
set port_buffers [buffer_clock_ports $clock_target tree_port cts]
puts "cts: [llength $port_buffers] clock port buffers"
twin_rounds a
clock_slew_line "cts: after trunk round a" $::env(TRUNK_SLEW_PS)

# ----------------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so a port register
# clocked late loses its lateness from an input path's hold margin and an
# output path's setup, and sign-off limits its distance from the mean. The
# spread is printed here, on the built tree, for the run record.
#
# Lifting late leaves one level (feeding the leaf buffer from the net above
# its parent) was tried on the R18 placement and is not used: one round took
# the spread at SS from 0..53.0 ps to -11.1..48.0 ps, a second to
# -13.1..87.2 ps. The late leaves are the sample registers' at the die's
# corners, whose delay is wire to the corner rather than a buffer level; a
# lifted leaf hangs on a long upper net, which the clock-net repair buffers
# again, and slows the other leaves on it.

# A port register is one that a path joins to a port: the registers that an
# input reaches through logic, and those that reach an output. The cones are
# walked in the database, through any cell that is not a register or macro.
proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]
}

proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set skip {clk axi_clk rst_n axi_rst_n scan_en}
    set registers [dict create]
    set visited [dict create]
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $skip && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            set master [$inst getMaster]
            if {[is_register $master]} {
                dict set registers $name 1
            } elseif {![$master isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    set visited [dict create]
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            set master [$inst getMaster]
            if {[is_register $master]} {
                dict set registers $name 1
            } elseif {![$master isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $registers [$inst getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc port_register_spread {pins mean} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set late [expr {max($late, $offset)}]
        set early [expr {min($early, $offset)}]
    }
    return [list $early $late]
}

set port_pins {}
foreach pin [port_register_clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"} {
        lappend port_pins $pin
    }
}
lassign [port_register_spread $port_pins [mean_clock_arrival clk SS]] early late
puts [format "cts: %d clk port registers, %.1f to %.1f ps from the mean at SS" [llength $port_pins] $early $late]

# ----------------------------------------------------------------------------
# Insertion delay of axi_clk
# ----------------------------------------------------------------------------
# axi_clk has a small tree and would be clocked well ahead of clk, which every
# crossing would lose to hold or setup. Buffers are added at its root until
# its mean register arrival at SS is within half a buffer of clk's.
set axi_port [$block findBTerm axi_clk]
set axi_root [lindex [[$axi_port getNet] getITerms] 0]
lassign [[$axi_root getInst] getLocation] axi_x axi_y
set core_arrival [mean_clock_arrival clk SS]
set axi_arrival_bare [mean_clock_arrival axi_clk SS]
puts [format "cts: mean arrival at SS before balancing: clk %.1f ps, axi_clk %.1f ps" $core_arrival $axi_arrival_bare]

# Each arrival measure times the whole design, so the chain grows in a few
# rounds, each sized from the stage delay of a buffer in the chain. The first
# buffer also takes over the port's drive and sharpens the edge into the
# tree, so it moves the arrival by less than a chained buffer does (8.7 ps
# against 16 ps, seen when a trunk twin stood on the root net): the stage
# delay is measured from the second buffer on. A round adds the whole buffers
# still missing, and the loop stops within half a buffer of clk's mean.
proc add_root_buffers {port count first} {
    global axi_x axi_y dbu
    for {set index $first} {$index < $first + $count} {incr index} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list [expr {$axi_x / double($dbu)}] [expr {$axi_y / double($dbu) - 0.27 * $index}]] \
            -buffer_name axi_clk_delay_$index -net_name axi_clk_delay_net_$index
    }
    return [expr {$first + $count}]
}

set added [add_root_buffers $axi_port 1 0]
set first_arrival [mean_clock_arrival axi_clk SS]
set added [add_root_buffers $axi_port 1 $added]
set axi_arrival [mean_clock_arrival axi_clk SS]
puts [format "cts: axi_clk mean arrival at SS: %.1f ps bare, %.1f ps with one root buffer, %.1f ps with two" \
    $axi_arrival_bare $first_arrival $axi_arrival]
for {set round 0} {$round < 5} {incr round} {
    set stage_delay [expr {max(5.0, ($axi_arrival - $first_arrival) / ($added - 1))}]
    set missing [expr {($core_arrival - $axi_arrival) / $stage_delay}]
    if {$missing < 0.5} {
        break
    }
    set added [add_root_buffers $axi_port [expr {max(1, int($missing))}] $added]
    set axi_arrival [mean_clock_arrival axi_clk SS]
    puts [format "cts: balancing round %d: %d root buffers, %.1f ps a stage, axi_clk mean arrival %.1f ps" \
        $round $added $stage_delay $axi_arrival]
}
if {$axi_arrival - $core_arrival > $stage_delay} {
    puts [format "cts: WARNING axi_clk mean arrival %.1f ps after clk's, more than one stage" \
        [expr {$axi_arrival - $core_arrival}]]
}
puts [format "cts: %d root buffers on axi_clk at %.1f ps each, mean arrival at SS: clk %.1f ps, axi_clk %.1f ps" \
    $added $stage_delay $core_arrival $axi_arrival]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again so that port budgets follow the built tree.
read_sdc $sdc
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)

# Setup repair starts from the worst endpoint, and on this design that
# clears the few hundred that placement leaves just short of the period.
#
# After hold repair some 200 buffers found no legal site within the default
# window of 500 sites by 100 rows (DPL-0036). The window is widened, and a
# failure leaves a database to look at.
proc legalize {tag} {
    set joined [join_fences]
    puts "cts: legalize $tag, [llength $joined] buffers joined the fence of their loads"
    if {[catch {detailed_placement -max_displacement {2000 400}} message]} {
        write_db $::env(FLOW_OUT)/cts_failed.odb
        error "cts: legalization after repair ($tag) failed: $message"
    }
    estimate_parasitics -placement
}

repair_timing -setup -repair_tns 0 -setup_margin 5
legalize first
report_worst_slack -max

# Hold is repaired once the tree and the setup repair have settled, at the
# capture pins, and never where it would leave a path less than the setup
# margin. The setup round that follows removes no buffer, so that it cannot
# undo hold repair.
repair_hold
legalize second
repair_timing -setup -repair_tns 0 -setup_margin 5 -skip_buffer_removal
legalize third

# Repair and legalization move tree cells and loads, so the trunks are
# checked again before the last hold repair (on R26's placement one twin's
# net read 67.1 ps here, and five more twins were made).
twin_rounds b
repair_hold
legalize fourth

# ----------------------------------------------------------------------------
# Leaf slew
# ----------------------------------------------------------------------------
# Repair and legalization move registers after the tree was sized. A leaf
# whose worst clock-pin slew at SS is over the target gets the next larger
# buffer.
set leaf_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
    set worst_by_net [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        set name [get_full_name $net]
        if {![dict exists $worst_by_net $name] || $slew > [dict get $worst_by_net $name]} {
            dict set worst_by_net $name $slew
        }
    }
    set resized 0
    dict for {name slew} $worst_by_net {
        if {$slew <= $::env(LEAF_SLEW_PS)} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set instance [get_cells -of_objects $driver]
        set position [lsearch $leaf_sizes [get_property $instance ref_name]]
        if {$position < 0 || $position == [llength $leaf_sizes] - 1} {
            puts [format "cts: leaf %s at %.1f ps, driver [get_property $instance ref_name] left" $name $slew]
            continue
        }
        replace_cell $instance [lindex $leaf_sizes [expr {$position + 1}]]
        incr resized
    }
    puts "cts: leaf slew round $round resized $resized drivers"
    if {!$resized} {
        break
    }
    legalize leaves_$round
}

# A larger leaf buffer loads its trunk more, so the trunks are checked once
# more after the leaves are sized.
if {[twin_rounds c]} {
    legalize trunks_c
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
check_placement -verbose
estimate_parasitics -placement
clock_slew_line "cts: written" $::env(TRUNK_SLEW_PS)
report_clock_skew -setup
lassign [port_register_spread $port_pins [mean_clock_arrival clk SS]] early late
puts [format "cts: after repair, clk port registers %.1f to %.1f ps from the mean at SS" $early $late]
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_OUT)/cts.odb
