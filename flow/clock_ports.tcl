# ============================================================================
# clock_ports.tcl : buffer at each slow clock port, routed database
# ============================================================================

source $::env(FLOW_DIR)/backend_common.tcl
read_db $::env(PORTS_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/canby_minv_func.sdc
backend_parasitics
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slow clock ports
# ----------------------------------------------------------------------------
# The tree builder puts its root buffer at the tree's centre and a delay
# buffer for the macro sinks on the port's own net, which the SDC drives
# from a BUFx4. clk's port net then runs 88 um from its pin on the north
# edge to those two BUFx24, and repair_design leaves a net that a port
# drives: on R36 it read 76.9 ps at SS after the ECO rounds, over the 75 ps
# limit. A clock port whose net is over the placement repair's target (the
# limit less SLEW_MARGIN_PCT) on the placement estimate gets a BUFx24 at its
# pin, which then drives the net. The estimate reads the routed net slower
# than its wire (clk: 101.6 against 76.9 ps), so the test errs towards the
# buffer. The buffer moves clk's arrival about 7.5 ps later against
# axi_clk's (axi_clk to clk hold at FF from +0.6 to -6.9 ps on the
# estimate, trial S40), so the stage runs before the ECO stage, whose
# repairs then time it.
#
# A clock port's net is a clock net, held to the 40 ps clock limit, so the
# target is that limit less SLEW_MARGIN_PCT. The port buffer's own net runs
# to the tree's root: on R39 clk's read 43.8 ps on the estimate after its
# BUFx24, over the clock limit. While the last buffer's net is over the
# target, a further BUFx24 goes halfway from that buffer to the centre of
# its loads, up to MAX_CHAIN buffers a port.
estimate_parasitics -placement
set target [expr {$::grade_clock_slew_ps * (1.0 - $::env(SLEW_MARGIN_PCT) / 100.0)}]
set MAX_CHAIN 3
set core_box   [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock_ports: [$inst getName] has no output net"
}

proc worst_load_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set buffered {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set name [get_full_name $port]
        set worst [worst_load_slew $name]
        if {$worst <= $target} {
            puts [format "clock_ports: %-8s net at %5.1f ps, left" $name $worst]
            continue
        }
        set pin_box [[$block findBTerm $name] getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin] + $row_height), \
            [$core_box yMax] - $row_height)}]
        insert_buffer -net $name -buffer_cell BUFx24_ASAP7_75t_L \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_port_buffer -net_name ${name}_port_net
        set buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
        set buffer_net [output_net $buffer]
        $buffer_net setSigType CLOCK
        lappend buffered [list $name $worst $buffer $buffer_net]
        for {set index 1} {$index < $MAX_CHAIN} {incr index} {
            estimate_parasitics -placement
            set net_slew [worst_load_slew [$buffer_net getName]]
            if {$net_slew <= $target} {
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
                -buffer_name ${name}_port_buffer_$index -net_name ${name}_port_net_$index
            set next [$block findInst ${name}_port_buffer_$index]
            set next_net [output_net $next]
            $next_net setSigType CLOCK
            puts [format "clock_ports: %-8s buffer net %s at %5.1f ps, %s at (%.1f, %.1f)" \
                $name [$buffer_net getName] $net_slew [$next getName] $x $y]
            lappend buffered [list $name $net_slew $next $next_net]
            set buffer $next
            set buffer_net $next_net
        }
    }
}

# ----------------------------------------------------------------------------
# Legalize and route the changed nets
# ----------------------------------------------------------------------------
# Only the new buffers move. The port nets and the new nets, with the nets
# of any cell that legalization moved, lose their wires and are routed
# globally alone and then in detail with every other wire kept.
if {[llength $buffered]} {
    set movable [dict create]
    foreach entry $buffered {
        dict set movable [[lindex $entry 2] getName] 1
    }
    legalize_only $movable

    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    foreach entry $buffered {
        lassign $entry name worst buffer buffer_net
        dict set nets $name [$block findNet $name]
        dict set nets [$buffer_net getName] $buffer_net
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        grt::add_net_to_route $net
    }
    puts "clock_ports: [dict size $nets] nets lose their wires and guides"
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.0
    global_route -allow_congestion -verbose
    detailed_route \
        -output_drc $::env(FLOW_OUT)/clock_ports_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    if {![design_is_routed]} {
        error "clock_ports: the design has unrouted nets"
    }

    # Slew on the placement estimate, as judged above
    estimate_parasitics -placement
    foreach entry $buffered {
        lassign $entry name worst buffer buffer_net
        puts [format "clock_ports: %-8s net at %5.1f ps, buffered by %s (%s), %.1f ps after it" \
            $name $worst [$buffer getName] [$buffer getLocation] [worst_load_slew [$buffer_net getName]]]
    }
}
clock_slew_line clock_ports $target
write_db $::env(PORTS_OUT)
