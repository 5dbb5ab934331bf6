# ----------------------------------------------------------------------------
# slew_eco.tcl - drivers of slew misses made stronger in place on the routed block
# ----------------------------------------------------------------------------
# Sourced by the ECO stage, on the extracted parasitics of the routed block.
#
# The misses of run R27's routed block sit on nets that the router took 2 to 4 times their
# bounding box (g_lane[3].u_lane._22811_: 67.6 um routed against 30.2 um, around lane 3's
# congestion), behind the weakest drives (xp5 and xp67 gates, SDFHx1 flops, RVT BUFx2). The
# resizer's repair_design on that block buffered and moved 145 cells, and the full reroute that
# it then needed moved the misses instead of removing them (run R28). Here each driver of a pin
# over the target is given, in this order:
#   1. its LVT twin, where it is RVT: same layout, no routing changes;
#   2. the next stronger drive of its own function in LVT, at its own place if the span is free,
#      else on the nearest free span within eco_slew_search um in its row or up to two rows
#      away (in that row's orientation);
#   3. failing both, a buffer on the nearest free span within twice that distance and four rows,
#      driving all its loads. The driver's net keeps its extracted parasitics until it is routed again, so
#      its reading here is pessimistic; the stage reads it again once extracted.
# A flop is not resized: its clock pin would move, and its clock net would be routed again with
# the changed nets. Every router session on R27's block in which cells had changed masters
# collapsed at the same point (about 2.2 million violations at 30% of its first pass: run R28's
# repair_design, run R30's 20 cells, 14 cells resized in place without legalisation or buffers,
# and run R31's 20 cells with no flop resized and no clock net rerouted), while one with 192
# signal nets' wires removed and no cell changed did not. The ECO stage therefore takes step 1
# alone (twins_only) until a reroute of changed cells works on this block.
# The first choice that brings every pin of the driven net under the target, and leaves each input
# net of the cell no worse than the target or its own reading before, is kept. Only the nets of the
# cells of kind 2 and 3 need routing again; those of kind 1 keep their wires.

set eco_slew_search 4.0

proc slew_sdc_limit {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^set_max_transition\s+([\d.]+)\s+\[current_design\]} $text -> limit]} {
        stage_error "no set_max_transition on the design in $sdc"
    }
    return $limit
}

# Pins over limit ps at the slow corner on signal nets, as {pin slew ...}.
proc slew_pins_over {limit sdc_limit} {
    set_max_transition $limit [current_design]
    tee -quiet -variable log { report_check_types -max_slew -violators }
    set_max_transition $sdc_limit [current_design]
    set pins {}
    foreach line [split $log \n] {
        if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend pins $pin $slew
        }
    }
    return $pins
}

proc slew_worst_on_net {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

proc slew_drive_value {drive} {
    regexp {^x(p?)(\d+)(?:p(\d+))?} $drive -> fraction whole part
    if {$fraction eq "p"} { return [expr {double("0.$whole")}] }
    if {$part ne ""} { return [expr {double("$whole.$part")}] }
    return [expr {double($whole)}]
}

# LVT masters of the same function with a stronger drive, narrowest first.
proc slew_stronger_masters {master} {
    global dont_use_place
    set name [$master getName]
    if {![regexp {^(.*?)(xp\d+|x\d+(?:p\d+)?)([a-z]*)_ASAP7_75t_([RL])$} $name -> base drive - vt]} { return {} }
    set out {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set cname [$candidate getName]
            if {![regexp "^${base}(xp\\d+|x\\d+(?:p\\d+)?)\[a-z\]*_ASAP7_75t_L\$" $cname -> cdrive]} continue
            if {[slew_drive_value $cdrive] <= [slew_drive_value $drive]} continue
            if {[llength [$candidate getMTerms]] != [llength [$master getMTerms]]} continue
            set barred 0
            foreach pattern $dont_use_place { if {[string match $pattern $cname]} { set barred 1 } }
            if {$barred} continue
            lappend out [list [$candidate getWidth] $cname $candidate]
        }
    }
    return [lsort -integer -index 0 $out]
}

proc slew_index_rows {} {
    global slew_rows slew_spans
    set block [ord::get_db_block]
    set slew_rows [dict create]
    # Rows are cut around the SRAMs, so one height can hold several.
    foreach row [$block getRows] { dict lappend slew_rows [lindex [$row getOrigin] 1] $row }
    set slew_spans [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend slew_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

# The row at height y that holds the span from x of width dbu, or "".
proc slew_row_at {y x width} {
    global slew_rows
    foreach row [dict get $slew_rows $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax]} { return $row }
    }
    return ""
}

proc slew_span_free {y x width inst} {
    global slew_spans
    if {![dict exists $slew_spans $y]} { return 0 }
    foreach span [dict get $slew_spans $y] {
        lassign $span low high other
        if {$other eq $inst} continue
        if {$high > $x && $low < $x + $width} { return 0 }
    }
    return 1
}

# The nearest free span of width dbu for inst, as {x y orient}, or "".
proc slew_free_spot {inst width {search_um ""} {rows 2}} {
    global slew_rows eco_slew_search
    if {$search_um eq ""} { set search_um $eco_slew_search }
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set site [[[lindex [dict get $slew_rows $y] 0] getSite] getWidth]
    set grow [expr {$width - ([$box xMax] - $x)}]
    set search [expr {round($search_um * [$block getDbUnitsPerMicron])}]
    for {set shift 0} {$shift <= $search} {incr shift $site} {
        set offsets 0
        for {set r 1} {$r <= $rows} {incr r} { lappend offsets [expr {$r * $height}] [expr {-$r * $height}] }
        foreach dy $offsets {
            set row_y [expr {$y + $dy}]
            if {![dict exists $slew_rows $row_y]} continue
            foreach row_x [list [expr {$x - $shift}] [expr {$x + $shift}] \
                               [expr {$x - $grow + $shift}] [expr {$x - $grow - $shift}]] {
                set row [slew_row_at $row_y $row_x $width]
                if {$row eq ""} continue
                if {(($row_x - [lindex [$row getOrigin] 0]) % $site)} continue
                if {[slew_span_free $row_y $row_x $width $inst]} {
                    return [list $row_x $row_y [$row getOrient]]
                }
            }
        }
    }
    return ""
}

proc slew_claim {inst} {
    global slew_spans
    set box [$inst getBBox]
    dict lappend slew_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Input nets of inst with their worst pin slew.
proc slew_input_nets {inst out_net} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getName] eq [$out_net getName]} continue
        set sta_net [get_nets [$net getName]]
        lappend nets $sta_net [slew_worst_on_net $sta_net]
    }
    return $nets
}

proc slew_inputs_hold {inputs target} {
    foreach {net before} $inputs {
        if {[slew_worst_on_net $net] > max($target, $before + 0.5)} { return 0 }
    }
    return 1
}

# Returns {vt resized buffered unchanged} as lists of instance names; sets ::slew_eco_log.
# twins_only 1 takes step 1 alone, which needs no routing.
proc slew_eco {target sdc_limit buffer_cell prefix {twins_only 0}} {
    global slew_spans eco_slew_search
    set block [ord::get_db_block]
    slew_index_rows
    set drivers [dict create]
    foreach {pin slew} [slew_pins_over $target $sdc_limit] {
        set net [get_nets -of_objects [get_pins $pin]]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
        }
    }
    set vt {}; set resized {}; set buffered {}; set unchanged {}
    set ::slew_eco_log {}
    set count 0
    dict for {cell_name net_name} $drivers {
        set inst [sta::sta_to_db_inst [get_cells $cell_name]]
        set net [get_nets $net_name]
        set db_net [sta::sta_to_db_net $net]
        set old [$inst getMaster]
        set before [slew_worst_on_net $net]
        set inputs [slew_input_nets $inst $db_net]
        set done ""
        # 1. LVT twin
        if {[regsub {_R$} [$old getName] {_L} twin_name]} {
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                if {[slew_worst_on_net $net] <= $target && [slew_inputs_hold $inputs $target]} {
                    set done "vt $twin_name"
                    lappend vt [$inst getName]
                } else {
                    $inst swapMaster $old
                }
            }
        }
        # 2. a stronger drive, at its place or the nearest free span; not for flops, whose clock
        #    pins would put their clock nets into the reroute (below)
        if {$done eq "" && !$twins_only && ![$old isSequential]} {
            foreach candidate [slew_stronger_masters $old] {
                lassign $candidate width cname master
                set spot [slew_free_spot $inst $width]
                if {$spot eq ""} continue
                lassign $spot x y orient
                set box [$inst getBBox]
                set old_place [list [$box xMin] [$box yMin] [$inst getOrient]]
                $inst swapMaster $master
                $inst setOrient $orient
                $inst setLocation $x $y
                if {[slew_worst_on_net $net] <= $target && [slew_inputs_hold $inputs $target]} {
                    set done [format "%s, moved %.3f %.3f um" $cname \
                        [ord::dbu_to_microns [expr {$x - [lindex $old_place 0]}]] \
                        [ord::dbu_to_microns [expr {$y - [lindex $old_place 1]}]]]
                    slew_claim $inst
                    lappend resized [$inst getName]
                    break
                }
                $inst swapMaster $old
                $inst setOrient [lindex $old_place 2]
                $inst setLocation [lindex $old_place 0] [lindex $old_place 1]
            }
        }
        # 3. a buffer beside the driver for all its loads
        if {$done eq "" && !$twins_only} {
            set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
            set master [[ord::get_db] findMaster $buffer_cell]
            set probe [odb::dbInst_create $block $master ${prefix}_probe]
            set box [$inst getBBox]
            $probe setLocation [$box xMin] [$box yMin]
            set spot [slew_free_spot $probe [$master getWidth] [expr {2 * $eco_slew_search}] 4]
            odb::dbInst_destroy $probe
            if {$spot ne "" && [llength $loads]} {
                lassign $spot x y orient
                set name ${prefix}_$count
                insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name $name -net_name ${prefix}_net_$count
                incr count
                # The buffer is found from its first load: insert_buffer may change the names given.
                set buffer_net [get_nets -of_objects [lindex $loads 0]]
                set buffer [sta::sta_to_db_inst [get_cells -of_objects \
                    [get_pins -of_objects $buffer_net -filter "direction==output"]]]
                set name [$buffer getName]
                $buffer setOrient $orient
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set after [expr {max([slew_worst_on_net $net], [slew_worst_on_net $buffer_net])}]
                if {$after <= $target} {
                    set done [format "buffer %s at %.3f %.3f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                    slew_claim $buffer
                    lappend buffered [$inst getName]
                } else {
                    lappend ::slew_eco_log [format "eco slew: %s buffered, %.1f ps left" $cell_name $after]
                    slew_claim $buffer
                    lappend buffered [$inst getName]
                    set done "buffer $name, [format %.1f $after] ps left"
                }
            }
        }
        if {$done eq ""} {
            lappend unchanged [$inst getName]
            set done "unchanged"
        }
        lappend ::slew_eco_log [format "eco slew: %s %s %.1f ps -> %.1f ps: %s" $cell_name [$old getName] \
            $before [slew_worst_on_net $net] $done]
    }
    return [list $vt $resized $buffered $unchanged]
}
