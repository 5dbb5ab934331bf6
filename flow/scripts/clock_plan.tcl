# ----------------------------------------------------------------------------
# clock_plan.tcl - clock tree forms tried against the tree builder's (attempts 2 and 3)
# ----------------------------------------------------------------------------
# Not part of the make chain: flow/scripts/clock_probe.tcl sources it for `make clock-probe`,
# which builds one form on the stitched database and reports the trees at both corners on
# placement parasitics. Needs the procedures of clock.tcl.

# ============================================================================
# Tree walking
# ============================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc clock_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_clock_sink $iterm]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set next [[$inst findITerm Y] getNet]
        } else {
            continue
        }
        if {$next ne "NULL"} { lappend children $next }
    }
    return $children
}

proc subtree_bounds {net arrivalVar boundsVar} {
    upvar $arrivalVar arrival $boundsVar bounds
    if {[dict exists $bounds $net]} { return [dict get $bounds $net] }
    set lo 1e9
    set hi -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_sink $iterm] && [dict exists $arrival $iterm]} {
            set a [dict get $arrival $iterm]
            set lo [expr {min($lo, $a)}]
            set hi [expr {max($hi, $a)}]
        }
    }
    foreach child [clock_children $net] {
        lassign [subtree_bounds $child arrival bounds] clo chi
        set lo [expr {min($lo, $clo)}]
        set hi [expr {max($hi, $chi)}]
    }
    dict set bounds $net [list $lo $hi]
    return [list $lo $hi]
}

proc parent_of_gate {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return {} }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^ICG} $master]} { return [list gate $source] }
        set net [[$source findITerm A] getNet]
    }
    return {}
}

proc inst_centre {inst} { return [box_centre [$inst getBBox]] }

proc bisect_capped {insts max_count max_span} {
    set xs [lmap i $insts {lindex [inst_centre $i] 0}]
    set ys [lmap i $insts {lindex [inst_centre $i] 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {([llength $insts] <= $max_count && [ord::dbu_to_microns [expr {$dx + $dy}]] <= $max_span) || [llength $insts] < 2} {
        return [list $insts]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap i $insts {list $i [lindex [inst_centre $i] $axis]}]]
    set sorted [lmap pair $sorted {lindex $pair 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_capped [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                   [bisect_capped [lrange $sorted $half end] $max_count $max_span]]
}
# ============================================================================
# Attempt 2: the tree builder's trees, restructured
# ============================================================================

# The tree builder's delay buffers go (they balance gated branches against its own estimate of
# their depth and lengthen the deepest path); each nested gate hangs on a tap buffer fed from its
# parent gate's output, at most max_count gates within max_span um on one tap; and a root buffer
# that the builder put right after a gate goes where it drives few loads.

proc remove_delay_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set upstream [[$inst findITerm A] getNet]
        set downstream [[$inst findITerm Y] getNet]
        foreach iterm [$downstream getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $upstream
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $downstream
        incr removed
    }
    puts "clock: $removed delay buffers of the tree builder removed"
}

set ::tap_index 0
proc make_tap {source members cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set xs [lmap g $members {lindex [inst_centre $g] 0}]
    set ys [lmap g $members {lindex [inst_centre $g] 1}]
    set x [expr {int([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {int([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set name clktap_$::tap_index
    incr ::tap_index
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    foreach gate $members {
        set clk [$gate findITerm CLK]
        $clk disconnect
        $clk connect $net
    }
    return $inst
}

proc remove_dangling_clock_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set found 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match clkload* $name]} {
                set in [lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0]
                set net [$in getNet]
                if {$net eq "NULL"} { odb::dbInst_destroy $inst; incr found; continue }
                set real 0
                foreach i [$net getITerms] {
                    if {[$i isInputSignal] && ![string match clkload* [[$i getInst] getName]]} { set real 1 }
                }
                if {!$real} { odb::dbInst_destroy $inst; incr found }
                continue
            }
            if {![regexp {^(clkbuf|delaybuf|clktap)} $name]} continue
            set out [[$inst findITerm Y] getNet]
            set loads 0
            if {$out ne "NULL"} {
                foreach i [$out getITerms] { if {[$i isInputSignal]} { incr loads } }
            }
            if {$loads} continue
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            incr found
        }
        if {!$found} break
        incr removed $found
    }
    puts "clock: $removed tree cells left without loads removed"
}

proc retap_nested_gates {max_count max_span cell} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set parent [parent_of_gate $inst]
        if {[lindex $parent 0] ne "gate"} continue
        dict lappend groups [lindex $parent 1] $inst
    }
    set taps 0
    dict for {parent gates} $groups {
        foreach cluster [bisect_capped $gates $max_count $max_span] {
            make_tap [[$parent findITerm GCLK] getNet] $cluster $cell
            incr taps
        }
    }
    puts "clock: [dict size $groups] parent gates, $taps tap buffers for their gates"
    remove_dangling_clock_cells
}

proc collapse_gate_roots {max_loads} {
    set total 0
    while {[set n [collapse_gate_roots_once $max_loads]]} { incr total $n }
    puts "clock: $total gate root buffers removed in all"
}

proc collapse_gate_roots_once {max_loads} {
    set block [ord::get_db_block]
    set removed 0
    foreach gate [$block getInsts] {
        if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
        set gnet [[$gate findITerm GCLK] getNet]
        if {$gnet eq "NULL"} continue
        foreach iterm [$gnet getITerms] {
            if {![$iterm isInputSignal]} continue
            set buf [$iterm getInst]
            if {![regexp {^clkbuf_(0_|regs_)} [$buf getName]]} continue
            set out [[$buf findITerm Y] getNet]
            set loads [lmap i [$out getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
            if {[llength $loads] > $max_loads} continue
            foreach i $loads { $i disconnect; $i connect $gnet }
            odb::dbInst_destroy $buf
            odb::dbNet_destroy $out
            incr removed
        }
    }
    puts "clock: $removed gate root buffers removed"
    return $removed
}
# ============================================================================
# Attempt 3: planned trees without the tree builder
# ============================================================================

# A domain is a clock port or a gate's output with its own loads: flops, SRAM clock pins and the
# clock pins of the gates below it. Its sinks are cut into leaf clusters of at most
# plan_leaf_sinks within plan_leaf_span um (width plus height), each with a leaf buffer at its
# centre. The leaf buffers and the gates then hang on a trunk planned from the top: a set of more
# than plan_fanout nodes, or wider than plan_span um, is cut in four by count, each part with a
# stage buffer at its centre, again until every buffer's set is small enough. A port's driver is
# a root buffer next to its pin.

proc plan_centre {object} {
    # an iterm (sink or gate pin) or an instance (a buffer of the plan)
    if {[string match *dbITerm* $object]} {
        set inst [$object getInst]
    } else {
        set inst $object
    }
    return [box_centre [$inst getBBox]]
}

proc plan_span {objects} {
    set xs [lmap o $objects {lindex [plan_centre $o] 0}]
    set ys [lmap o $objects {lindex [plan_centre $o] 1}]
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc plan_bisect {objects max_count max_span} {
    if {[llength $objects] < 2 || ([llength $objects] <= $max_count && [plan_span $objects] <= $max_span)} {
        return [list $objects]
    }
    set xs [lmap o $objects {lindex [plan_centre $o] 0}]
    set ys [lmap o $objects {lindex [plan_centre $o] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 1 [lmap o $objects {list $o [lindex [plan_centre $o] $axis]}]] {lindex $pair 0}]
    # cut in proportion to whole clusters, so that the parts come out nearly full
    set n [llength $sorted]
    set parts [expr {int(ceil($n / double($max_count)))}]
    set half [expr {$parts > 1 ? int($parts / 2) * $max_count : $n / 2}]
    if {$half <= 0 || $half >= $n} { set half [expr {$n / 2}] }
    return [concat [plan_bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                   [plan_bisect [lrange $sorted $half end] $max_count $max_span]]
}

set ::plan_index 0
proc plan_buffer {loads cell prefix} {
    set block [ord::get_db_block]
    set xs [lmap o $loads {lindex [plan_centre $o] 0}]
    set ys [lmap o $loads {lindex [plan_centre $o] 1}]
    set x [expr {int([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {int([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set name ${prefix}_$::plan_index
    incr ::plan_index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach load $loads {
        set iterm [expr {[string match *dbITerm* $load] ? $load : [$load findITerm A]}]
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

proc plan_halves {objects} {
    set xs [lmap o $objects {lindex [plan_centre $o] 0}]
    set ys [lmap o $objects {lindex [plan_centre $o] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 1 [lmap o $objects {list $o [lindex [plan_centre $o] $axis]}]] {lindex $pair 0}]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc plan_split4 {objects} {
    set halves [plan_halves $objects]
    set parts {}
    foreach half $halves {
        if {[llength $half] < 2} { lappend parts $half; continue }
        lappend parts {*}[plan_halves $half]
    }
    return [lmap p $parts {expr {[llength $p] ? $p : [continue]}}]
}

proc plan_connect {nodes net} {
    foreach node $nodes {
        set iterm [expr {[string match *dbITerm* $node] ? $node : [$node findITerm A]}]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

proc plan_trunk {net nodes depth} {
    global plan_fanout plan_span plan_stage_cell
    if {[llength $nodes] <= $plan_fanout && [plan_span $nodes] <= $plan_span} {
        plan_connect $nodes $net
        return $depth
    }
    set deepest $depth
    foreach part [plan_split4 $nodes] {
        if {[llength $part] == 1} { plan_connect $part $net; continue }
        set buffer [plan_buffer $part $plan_stage_cell clkstage]
        [$buffer findITerm A] connect $net
        set deepest [expr {max($deepest, [plan_trunk [[$buffer findITerm Y] getNet] $part [expr {$depth + 1}]])}]
    }
    return $deepest
}

proc plan_domain {driver_net label} {
    global plan_leaf_sinks plan_leaf_span plan_leaf_cell plan_direct_sinks plan_stage_cell
    set sinks {}
    set gates {}
    foreach iterm [$driver_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[is_clock_sink $iterm]} {
            lappend sinks $iterm
        } elseif {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $iterm
        } else {
            stage_error "clock plan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $label is neither sink nor gate"
        }
    }
    if {![llength $gates] && [llength $sinks] <= $plan_direct_sinks && [plan_span $sinks] <= $plan_leaf_span} {
        return [list 0 0]
    }
    set nodes $gates
    set leaves 0
    foreach cluster [plan_bisect $sinks $plan_leaf_sinks $plan_leaf_span] {
        if {![llength $cluster]} continue
        lappend nodes [plan_buffer $cluster $plan_leaf_cell clkleaf]
        incr leaves
    }
    set depth [plan_trunk $driver_net $nodes 0]
    return [list $leaves $depth]
}

proc plan_clock_trees {ports} {
    global plan_root_cell
    set block [ord::get_db_block]
    # gating domains, read before any change
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { lappend domains $net [$inst getName] }
    }
    set totals [dict create leaves 0 domains 0]
    foreach {net label} $domains {
        lassign [plan_domain $net $label] leaves levels
        dict incr totals leaves $leaves
        dict incr totals domains
    }
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set port_net [$bterm getNet]
        # root buffer at the pin; everything else moves to its output
        set loads [lmap i [$port_net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $plan_root_cell] clkroot_$port]
        set root_net [odb::dbNet_create $block clkroot_${port}_net]
        $root_net setSigType CLOCK
        [$root findITerm A] connect $port_net
        [$root findITerm Y] connect $root_net
        foreach iterm $loads { $iterm disconnect; $iterm connect $root_net }
        lassign [plan_centre [lindex [lmap i $loads {set i}] 0]] px py
        $root setLocation $px $py
        $root setPlacementStatus PLACED
        lassign [plan_domain $root_net $port] leaves levels
        puts "clock plan: $port with $leaves leaves and $levels stage levels below its root buffer"
        dict incr totals leaves $leaves
    }
    puts "clock plan: [dict get $totals domains] gate domains, [dict get $totals leaves] leaf buffers, $::plan_index buffers in all"
}
# ============================================================================
# Skew: padding of early subtrees
# ============================================================================

# Where a whole subtree arrives more than goal ps before the clock's latest sink (SS, placement
# parasitics), buffers of its driver's kind go in series between the driver and all its loads,
# as many as its need and the room to the latest sink allow at step ps each; the highest such
# nets are taken, and the timing is read again after each round.

proc pad_early_chains {ports goal step rounds} {
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set padded 0
        foreach port $ports {
            set root [[$block findBTerm $port] getNet]
            set arrival [dict create]
            foreach iterm [clock_cone_sinks $root] { dict set arrival $iterm [iterm_arrival $iterm] }
            set bounds [dict create]
            lassign [subtree_bounds $root arrival bounds] earliest latest
            set queue [clock_children $root]
            set chosen {}
            while {[llength $queue]} {
                set queue [lassign $queue net]
                lassign [dict get $bounds $net] lo hi
                if {$lo > 1e8} continue
                if {$lo >= $latest - $goal} continue
                if {$hi + $step <= $latest} {
                    set room [expr {int(($latest - $hi) / $step)}]
                    set need [expr {int(ceil(($latest - $goal / 2.0 - $lo) / $step))}]
                    lappend chosen $net [expr {max(1, min($room, $need))}]
                } else {
                    lappend queue {*}[clock_children $net]
                }
            }
            foreach {net count} $chosen {
                set driver [net_driver $net]
                if {$driver eq "NULL"} continue
                set master [[$driver getInst] getMaster]
                set cell [expr {[regexp {^BUF} [$master getName]] ? [$master getName] : "BUFx12f_ASAP7_75t_L"}]
                lassign [box_centre [[$driver getInst] getBBox]] x y
                set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                set loads {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                }
                set first [lindex $loads 0]
                for {set k 0} {$k < $count} {incr k} {
                    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                        -buffer_name clkpad_$added -net_name clkpad_net_$added
                    # the new buffer drives the loads now; the next one goes in front of it
                    set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $first] -filter "direction == output"]]
                    set loads [get_pins -of_objects $inserted -filter "direction == input"]
                    set first $loads
                    incr added
                }
                incr padded
            }
            puts [format "clock: %s round %d, latest %.1f ps, earliest %.1f ps, %d subtrees padded" \
                      $port $round $latest $earliest [expr {[llength $chosen] / 2}]]
        }
        if {!$padded} break
    }
    puts "clock: $added padding buffers"
    return $added
}
