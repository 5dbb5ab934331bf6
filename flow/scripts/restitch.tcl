# ----------------------------------------------------------------------------
# restitch.tcl - scan chains ordered by clock arrival once the trees are built
# ----------------------------------------------------------------------------

# The stitch stage orders each chain by location alone, so neighbours in a chain often hang on
# different leaves of the tree, and a flop clocked later than the one before it needs hold
# buffers on its scan input (11,558 of the 13,484 hold buffers of run R12). Here each chain
# keeps its flops, but visits them in falling order of clock arrival, in buckets of
# restitch_bucket_ps, and by serpentine rows of scan_band_height within a bucket. A flop is then
# clocked at most one bucket later than the flop before it.
#
# The flops next to the scan ports are port registers, which sign-off holds within 5% of the period
# of their clock's mean arrival. In plain falling order they were the latest and the earliest flop of
# each chain, and three core chain heads of run R33 stood 67.1 ps after the mean at SS (the bound is
# 55.6 ps). Each chain therefore begins and ends on the two of its flops nearest the mean arrival of
# all registers of its clock at SS and FF alike, and visits the rest in falling order between them;
# the two links next to the ends are clocked later than the flop before them and get their hold
# cells from the repair.

# Flops of a chain from scan_in to scan_out, read from the database.
proc chain_walk {index} {
    set block [ord::get_db_block]
    set buffer [$block findInst scan_in_buf_$index]
    if {$buffer eq "NULL"} { stage_error "scan_in_buf_$index is missing" }
    set net [[$buffer findITerm Y] getNet]
    set flops {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { stage_error "net [$net getName] drives [llength $next] scan inputs" }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { stage_error "[$inst getName] has no QN net" }
    }
    return [list $flops $net]
}

proc si_wire_length {order} {
    set total 0
    set previous ""
    foreach inst $order {
        set centre [inst_centre $inst]
        if {$previous ne ""} {
            set total [expr {$total + abs([lindex $centre 0] - [lindex $previous 0]) \
                                    + abs([lindex $centre 1] - [lindex $previous 1])}]
        }
        set previous $centre
    }
    return [ord::dbu_to_microns $total]
}

# Links whose capturing flop is clocked later than its launching flop by more than limit_ps.
proc late_links {order arrival limit_ps} {
    set count 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set launch  [dict get $arrival [lindex $order [expr {$i - 1}]]]
        set capture [dict get $arrival [lindex $order $i]]
        if {$capture - $launch > $limit_ps} { incr count }
    }
    return $count
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of scan_band_height, alternately east and west; north or south through the rows.
proc serpentine_rows {insts direction band} {
    set rows [dict create]
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        dict lappend rows [expr {int($y / $band)}] [list $inst $x]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} { set row [lreverse $row] }
        lappend order {*}[lmap item $row {lindex $item 0}]
        set east [expr {!$east}]
    }
    return $order
}

# Mean clock arrivals, late (SS) and early (FF), of the registers that a clock port reaches, SRAMs
# left out, as sign-off counts port skew.
proc register_mean_arrival {clock_port} {
    set block [ord::get_db_block]
    set late 0.0
    set early 0.0
    set count 0
    foreach iterm [clock_cone_sinks [[$block findBTerm $clock_port] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set late [expr {$late + [iterm_arrival $iterm]}]
        set early [expr {$early + [iterm_arrival_early $iterm]}]
        incr count
    }
    if {!$count} { stage_error "no register on $clock_port" }
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc restitch_chains {bucket_ps chain_file} {
    global scan_chains scan_band_height
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $scan_band_height]
    set domain_of [dict create]
    dict for {domain indices} $scan_chains {
        foreach index $indices { dict set domain_of $index $domain }
    }

    set means [dict create]
    set output [open $chain_file w]
    puts $output "# generated by flow/scripts/restitch.tcl"
    set totals {0 0 0 0 0}
    foreach index [lsort -integer [dict keys $domain_of]] {
        lassign [chain_walk $index] flops last_net
        if {[llength $flops] == 0} { stage_error "chain $index has no flops" }

        # Clock arrival at each flop (the latest over the loaded corners), in ps.
        set arrival [dict create]
        foreach inst $flops {
            dict set arrival $inst [iterm_arrival [$inst findITerm CLK]]
        }

        # The two flops nearest the clock's mean arrival, at SS and FF alike, hold the ends of the chain.
        set domain [dict get $domain_of $index]
        if {![dict exists $means $domain]} { dict set means $domain [register_mean_arrival $domain] }
        lassign [dict get $means $domain] mean mean_early
        set ends {}
        if {[llength $flops] > 2} {
            set ranked [lsort -real -index 0 [lmap inst $flops {
                set off_late [expr {abs([dict get $arrival $inst] - $mean)}]
                set off_early [expr {abs([iterm_arrival_early [$inst findITerm CLK]] - $mean_early)}]
                list [expr {max($off_late, $off_early)}] $inst}]]
            set ends [list [lindex $ranked 0 1] [lindex $ranked 1 1]]
        }

        set buckets [dict create]
        foreach inst $flops {
            if {$inst in $ends} continue
            dict lappend buckets [expr {int(floor([dict get $arrival $inst] / $bucket_ps))}] $inst
        }
        set order {}
        set direction north
        foreach key [lsort -integer -decreasing [dict keys $buckets]] {
            lappend order {*}[serpentine_rows [dict get $buckets $key] $direction $band]
            set direction [expr {$direction eq "north" ? "south" : "north"}]
        }
        if {[llength $ends]} {
            set order [concat [lindex $ends 0] $order [lindex $ends 1]]
            puts [format "restitch: chain %2d ends at %.1f and %.1f ps, mean arrival of %s %.1f ps (SS); %.1f, %.1f and %.1f ps (FF)" \
                      $index [dict get $arrival [lindex $ends 0]] [dict get $arrival [lindex $ends 1]] $domain $mean \
                      [iterm_arrival_early [[lindex $ends 0] findITerm CLK]] \
                      [iterm_arrival_early [[lindex $ends 1] findITerm CLK]] $mean_early]
        }

        # Scan-out buffer that the last flop drives
        set out_buffer ""
        foreach iterm [$last_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set out_buffer [$iterm getInst]
            }
        }
        if {$out_buffer eq ""} { stage_error "chain $index ends on no scan-out buffer" }

        # Each flop's scan input takes the QN net of the flop before it.
        set previous [[[$block findInst scan_in_buf_$index] findITerm Y] getNet]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $previous

        set before [list [si_wire_length $flops] [late_links $flops $arrival 0] [late_links $flops $arrival $bucket_ps]]
        set after  [list [si_wire_length $order] [late_links $order $arrival 0] [late_links $order $arrival $bucket_ps]]
        puts [format "restitch: chain %2d on %s, %5d flops, %3d buckets; scan wire %.0f -> %.0f um; links clocked later than the flop before %d -> %d, by over %d ps %d -> %d" \
                  $index [dict get $domain_of $index] [llength $order] [dict size $buckets] \
                  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
                  $bucket_ps [lindex $before 2] [lindex $after 2]]
        set totals [lmap total $totals value [concat $before [lrange $after 0 1]] {expr {$total + $value}}]

        puts $output "chain $index [dict get $domain_of $index] [llength $order]"
        foreach inst $order { puts $output [string map {\\ {}} [$inst getName]] }
    }
    close $output
    lassign $totals wire_before late_before over_before wire_after late_after
    puts [format "restitch: all chains, scan wire %.0f -> %.0f um, later-clocked links %d -> %d" \
              $wire_before $wire_after $late_before $late_after]
}
