# ============================================================================
# vt_swap.tcl : threshold swap on the routed database
# ============================================================================
# The last setup misses and most slew misses are mended here without moving
# a cell or a wire. Each LVT and RVT cell of the kit has an SLVT twin of the
# same outline and pin shapes, so swapping the master keeps the placement
# and the routes as they are; only the implant in the GDS changes. It runs
# on the database of the tree-layer stage (tree_layers.odb, made from the ECO
# stage's last database or the routed one; see flow/tree_layers.py), as
# VT_SOURCE says, and needs no router itself.
#
# Candidates:
#   - every combinational cell on a func path at SS whose slack is under
#     VT_SETUP_TARGET_PS, worst paths first, in rounds;
#   - the driver of every net with a pin over its slew limit at SS: 75 ps
#     on data nets, 40 ps on every pin of a clock net.
#   - the clock buffers above a register of clk that a timed path joins to
#     a port and that arrives more than VT_PORT_LATE_PS after clk's mean
#     arrival at FF (see "Port registers" below).
# Flops, clock gates and tie cells are never swapped, and clock-tree cells
# only as drivers of slew misses or above late port registers. A leaf whose clock pins are over 40 ps has
# a buffer at its root whose SLVT twin sharpens the edge by about a tenth
# (BUFx16f at SS into 46 fF: 44.6 against 39.8 ps), and moves the leaf's
# arrival by a few picoseconds. The hold guard below reads that on the paths
# that the leaf's registers launch, and sign-off times the rest. On R36 one leaf of 27 sample registers read 40.1 to
# 40.8 ps at SS after the ECO stage, against 36 ps on the tree stage's
# estimate.
# A swap makes the cell faster and so takes hold slack: a cell is swapped
# only if the hold slack at its outputs is at least VT_HOLD_FLOOR_PS plus a
# reserve for what the swap takes, and after each batch
# every swapped cell whose output hold slack fell under VT_HOLD_FLOOR_PS is
# swapped back. Hold here is checked at SS and FF with the slow role's
# derates (see backend_common.tcl), which is stricter than sign-off at FF.
# The SLVT share is printed for the design target (32% of cells at most).
#
# Two sessions (VT_STEP), both on the routed database. "func" extracts,
# swaps with the func constraints and lists the swaps (vt_swap_func.txt); it
# writes no database. "shift" makes the listed swaps, times them with the
# shift constraints, where scan_en and the scan chains are timed, swaps back
# every cell whose hold slack there is under the floor, and writes vt.odb and
# the final list. No database is written after an extraction: the extraction
# drops the router's patches from what is written later (R25 validation: 17
# patches missing from the GDS, sign-off LVS).

set step $::env(VT_STEP)
source $::env(FLOW_DIR)/backend_common.tcl
read_db $::env(FLOW_OUT)/$::env(VT_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/canby_minv_$step.sdc
backend_parasitics
# An extraction lands in the database only; the timer sees it once it is
# written and read back, for each corner. A swap moves no wire, so the shift
# session reads the func session's extraction.
if {$step eq "func"} {
    extract_routed
    write_spef $::env(FLOW_OUT)/vt_func.spef
}
read_spef -corner SS $::env(FLOW_OUT)/vt_func.spef
read_spef -corner FF $::env(FLOW_OUT)/vt_func.spef

set setup_target $::env(VT_SETUP_TARGET_PS)
set hold_floor   $::env(VT_HOLD_FLOOR_PS)
# A swap to SLVT takes a third or so of a cell's delay, 5 to 15 ps on the
# cells of this design at FF; cells with less hold slack than the floor and
# this reserve are not tried.
set hold_reserve 15
set block        [ord::get_db_block]
set db           [ord::get_db]

proc vt_line {tag} {
    puts [format "vt: %-8s setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the capacitance limit" \
        $tag [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The SLVT twin of an instance's master, or "" where the instance must stay.
# A buffer on a clock net is allowed only where clock_buffers is 1.
proc faster_master {inst {clock_buffers 0}} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $base]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($clock_buffers && [regexp {^BUF} $base])} {
            return ""
        }
    }
    set twin "${base}_ASAP7_75t_SL"
    if {[$::db findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

# Worst hold slack at an instance's outputs. A clock buffer's own pins
# carry the slack of the registers that it clocks, so for a buffer on a
# clock net the outputs of the registers below it are read instead, through
# the buffers of the tree down to the leaves: a faster tree cell launches
# their paths earlier.
proc hold_slack_at {cell} {
    set cells {}
    set front [list $cell]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach member $front {
            set outputs [get_pins -quiet -of_objects $member -filter "direction == output"]
            set net [get_nets -quiet -of_objects $outputs]
            if {[llength $net] == 1 && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]] {
                    if {[regexp {^BUF} [get_property $load ref_name]]} {
                        lappend next $load
                    } else {
                        lappend cells $load
                    }
                }
            } else {
                lappend cells $member
            }
        }
        set front $next
    }
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set swapped [dict create]
set refused [dict create]

# Swap the instances given (STA instances), each once, where the hold guard
# allows; then swap back any whose output hold slack fell under the floor.
proc swap_batch {cells reason {clock_buffers 0}} {
    global swapped refused hold_floor
    set batch {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        # A clock buffer that a setup round met on a clock path is refused
        # there, and tried again as a slew driver.
        if {[dict exists $swapped $name] || ([dict exists $refused $name]
                && !($clock_buffers && [dict get $refused $name] eq "kind"))} {
            continue
        }
        set twin [faster_master $inst $clock_buffers]
        if {$twin eq ""} {
            dict set refused $name "kind"
            continue
        }
        # A clock buffer's swap moves its registers' launch by a few
        # picoseconds, which the check after the batch measures.
        set reserve $::hold_reserve
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set reserve 0
            }
        }
        if {[hold_slack_at $cell] < $hold_floor + $reserve} {
            dict set refused $name "hold"
            continue
        }
        set old [[$inst getMaster] getName]
        if {![replace_cell $cell [lindex [get_lib_cells */$twin] 0]]} {
            dict set refused $name "ports"
            continue
        }
        dict set swapped $name $old
        lappend batch [list $cell $name $old]
    }
    set undone 0
    foreach entry $batch {
        lassign $entry cell name old
        if {[hold_slack_at $cell] < $hold_floor} {
            replace_cell $cell [lindex [get_lib_cells */$old] 0]
            dict unset swapped $name
            dict set refused $name "hold after"
            incr undone
        }
    }
    puts "vt: $reason, [expr {[llength $batch] - $undone}] swapped, $undone swapped back"
}


# ----------------------------------------------------------------------------
# List of swaps, from the func session to the shift session
# ----------------------------------------------------------------------------
proc read_swaps {path} {
    set swaps [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 2} {
            error "vt: unreadable line in $path: $line"
        }
        dict set swaps [lindex $line 0] [lindex $line 1]
    }
    close $file
    return $swaps
}

proc write_swaps {path swaps} {
    set file [open $path w]
    puts $file "# cells swapped to SLVT on the routed database (flow/vt_swap.tcl): instance, former master"
    foreach name [lsort [dict keys $swaps]] {
        puts $file [list $name [dict get $swaps $name]]
    }
    close $file
}

if {$step eq "func"} {
    vt_line routed

    # ----------------------------------------------------------------------------
    # Port registers
    # ----------------------------------------------------------------------------
    # The specification (section 10.1) holds clk's registers that a timed path
    # joins to a port within 25 ps of the clock's mean arrival. R39 missed it
    # at FF only: the west sample stage's 256 registers hang from leaves at the
    # die's south-west corner, below clkbuf_5_1_0_clk_regs, and 7 of them
    # arrived 25.2 ps after the mean (22.3 ps at SS; the far wires weigh more
    # where the cells are fast). That buffer and the four leaf drivers above
    # the late registers taken to SLVT on R39's final database gave 20.8 ps at
    # FF, 17.1 at SS and 15.8 at TT, by the own clock report on the same wires.
    # Here the late arrival of every clock pin of clk's registers is read at
    # FF, the registers on port paths that arrive more than VT_PORT_LATE_PS
    # after the mean are found, and the nearest buffer above each that is not
    # yet SLVT takes its twin: the leaf drivers in the first round, the
    # buffers above them in the next, at most three rounds. The hold guard
    # reads every register below a swapped buffer. The offsets read here
    # were within 0.2 ps of the report's on R39 (25.4 against 25.2 ps at the
    # latest register). The rounds come before the setup rounds, which then
    # take up what an earlier capture costs the input paths of these
    # registers (on R39's database, four leaf swaps took smp_in_data[152] to
    # sample_west_data[152] from -4.6 to -6.3 ps at SS before repair).
    proc fast_late_arrival {pin clock} {
        sta::redirect_string_begin
        report_arrival -scene FF $pin
        set text [sta::redirect_string_end]
        if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
            return $late
        }
        return ""
    }
    set port_clock clk
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_sources} {
            lappend data_inputs $port
        }
    }
    set port_cells [dict create]
    foreach path [find_timing_paths -from $data_inputs -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {[llength $cell] == 1} {
            dict set port_cells [get_full_name $cell] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 \
            -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {[llength $cell] == 1} {
            dict set port_cells [get_full_name $cell] 1
        }
    }
    set clock_pins [all_registers -clock $port_clock -clock_pins]
    puts "vt: [dict size $port_cells] cells on port paths, [llength $clock_pins] clock pins of $port_clock"
    for {set round 1} {$round <= 3} {incr round} {
        set arrivals {}
        set sum 0.0
        foreach pin $clock_pins {
            set late [fast_late_arrival $pin $port_clock]
            if {$late ne ""} {
                lappend arrivals [list $pin $late]
                set sum [expr {$sum + $late}]
            }
        }
        if {[llength $arrivals] == 0} {
            error "vt: no arrival of $port_clock read at FF"
        }
        # After the reads above, worst_slack gave the negated arrival of the
        # worst path (-1174.5 ps where its slack was -6.3 ps, on R39's
        # tree-layer database) until the times were searched again.
        sta::arrivals_invalid
        set mean [expr {$sum / [llength $arrivals]}]
        set worst -1e9
        set worst_pin ""
        set candidates [dict create]
        foreach entry $arrivals {
            lassign $entry pin late
            if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
                continue
            }
            if {$late - $mean > $worst} {
                set worst [expr {$late - $mean}]
                set worst_pin [get_full_name $pin]
            }
            if {$late - $mean <= $::env(VT_PORT_LATE_PS)} {
                continue
            }
            # The nearest buffer above the register that is not yet SLVT.
            set net [get_nets -of_objects $pin]
            for {set depth 0} {$depth < 6} {incr depth} {
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {[llength $driver] != 1} {
                    break
                }
                set buffer [get_cells -of_objects $driver]
                if {![regexp {^BUF} [get_property $buffer ref_name]]} {
                    break
                }
                if {![string match *_SL [get_property $buffer ref_name]]} {
                    dict set candidates [get_full_name $buffer] $buffer
                    break
                }
                set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
            }
        }
        puts [format "vt: port registers round %d, mean %.1f ps at FF, latest port register %.1f ps after it (%s), %d buffers above those over %s ps" \
            $round $mean $worst $worst_pin [dict size $candidates] $::env(VT_PORT_LATE_PS)]
        if {[dict size $candidates] == 0} {
            break
        }
        set before [dict size $swapped]
        swap_batch [dict values $candidates] "port registers round $round" 1
        vt_line "ports $round"
        if {[dict size $swapped] == $before} {
            break
        }
    }


    # ----------------------------------------------------------------------------
    # Setup
    # ----------------------------------------------------------------------------
    for {set round 1} {$round <= 6} {incr round} {
        set names {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $setup_target -sort_by_slack] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![sta::Pin_is_top_level_port $pin]} {
                    lappend names [sta::Pin_instance $pin]
                }
            }
        }
        if {[llength $names] == 0} {
            break
        }
        set before [dict size $swapped]
        swap_batch $names "setup round $round"
        vt_line "setup $round"
        if {[dict size $swapped] == $before} {
            break
        }
    }

    # ----------------------------------------------------------------------------
    # Slew
    # ----------------------------------------------------------------------------
    proc slew_drivers {} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set names {}
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin_name]} {
                continue
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {[llength $pin] == 0} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend names [sta::Pin_instance $driver]
            }
        }
        # The timer's check judges the tree cells' inputs against the data
        # limit (see clock_net_slews), so the clock nets are read apart.
        foreach entry [clock_net_slews $::grade_clock_slew_ps] {
            set driver [lindex $entry 3]
            if {$driver ne {}} {
                lappend names [get_cells $driver]
            }
        }
        return $names
    }

    clock_slew_line "vt: before the slew rounds" $::grade_clock_slew_ps
    for {set round 1} {$round <= 3} {incr round} {
        set before [dict size $swapped]
        swap_batch [slew_drivers] "slew round $round" 1
        vt_line "slew $round"
        if {[dict size $swapped] == $before} {
            break
        }
    }
    clock_slew_line "vt: after the slew rounds" $::grade_clock_slew_ps

    write_swaps $::env(FLOW_OUT)/vt_swap_func.txt $swapped
} else {
    vt_line routed
    set swapped [read_swaps $::env(FLOW_OUT)/vt_swap_func.txt]
    dict for {name old} $swapped {
        set inst [$block findInst $name]
        set cell [get_cells -quiet $name]
        if {$inst eq "NULL" || [llength $cell] != 1 || [[$inst getMaster] getName] ne $old} {
            error "vt: listed cell $name is not a $old in $::env(VT_SOURCE).odb"
        }
        set twin [faster_master $inst 1]
        if {$twin eq "" || ![replace_cell $cell [lindex [get_lib_cells */$twin] 0]]} {
            error "vt: listed cell $name has no SLVT twin"
        }
    }
    vt_line "func swaps"
    set undone 0
    dict for {name old} $swapped {
        set cell [get_cells -quiet $name]
        if {[hold_slack_at $cell] < $hold_floor} {
            replace_cell $cell [lindex [get_lib_cells */$old] 0]
            dict unset swapped $name
            dict set refused $name "shift hold"
            incr undone
        }
    }
    puts "vt: shift mode, $undone swapped back"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set reasons [dict create]
dict for {name reason} $refused {
    dict incr reasons $reason
}
puts "vt: [dict size $swapped] cells swapped to SLVT; left as they were: $reasons"

set slvt 0
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "vt: SLVT share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $total}] $slvt $total]
vt_line swapped

if {$step eq "shift"} {
    write_swaps $::env(FLOW_OUT)/vt_swap.txt $swapped
    write_db $::env(FLOW_OUT)/vt.odb
}
