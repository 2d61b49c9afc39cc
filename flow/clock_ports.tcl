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
# from a BUFx4, and repair_design leaves a net that a port drives. A clock
# port's net is a clock net, held to the 40 ps clock limit: a port whose
# net is over that limit less SLEW_MARGIN_PCT on the placement estimate
# gets a BUFx24 at its pin, and each buffer's own net is judged the same
# way, with a further BUFx24 halfway to its loads while it is over
# (buffer_clock_ports, flow/backend_common.tcl). The tree stage runs the
# same on its estimate, so this stage finds the ports buffered already
# unless the route has made them slower. The estimate reads a long routed
# port net slower than its wire (clk: 101.6 against 76.9 ps on R36), so
# the test errs towards a buffer. A buffer moves its clock's arrival
# against the other clock's, so the stage runs before the ECO stage, whose
# repairs then time it.
estimate_parasitics -placement
set target [expr {$::grade_clock_slew_ps * (1.0 - $::env(SLEW_MARGIN_PCT) / 100.0)}]

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set buffered [buffer_clock_ports $target port clock_ports]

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
        set port_net [[$block findBTerm $name] getNet]
        dict set nets [$port_net getName] $port_net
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
