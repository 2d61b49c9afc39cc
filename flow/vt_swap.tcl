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
#     on data nets, 40 ps at the clock pins of a leaf.
# Flops, clock gates and tie cells are never swapped, and clock-tree cells
# only as drivers of slew misses. A leaf whose clock pins are over 40 ps has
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
# clock net the outputs of those registers are read instead: a faster leaf
# launches their paths earlier.
proc hold_slack_at {cell} {
    set cells [list $cell]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $outputs]
    if {[llength $net] == 1 && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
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
        return $names
    }

    for {set round 1} {$round <= 3} {incr round} {
        set before [dict size $swapped]
        swap_batch [slew_drivers] "slew round $round" 1
        vt_line "slew $round"
        if {[dict size $swapped] == $before} {
            break
        }
    }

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
