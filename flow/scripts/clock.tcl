# ----------------------------------------------------------------------------
# clock.tcl - SRAM clock pins, delay buffer trim and clock reports
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clock pins
# ============================================================================

proc detach_macro_clocks {pin} {
    set detached {}
    foreach inst [macro_insts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            stage_error "[$inst getName] has no clock on $pin"
        }
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
    }
    return $detached
}

# Nets that a clock reaches through buffers alone, so not behind a clock gate.
proc buffered_clock_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    return $found
}

proc is_register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM clock pin gets a buffer of its own beside the pin: a copy of the register leaf buffer,
# of its own clock and ungated, nearest to the pin, driven from the same net as that buffer. On
# the leaf net itself (until run R23) the pin and its wire made the slowest clock pin of run R23
# (69.2 ps at TT on clknet_leaf_26_core_clk_regs, whose driver stood 23.5 um from the SRAM's pin).
set ::sram_clock_buffers 0
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    foreach {iterm root} $detached {
        lassign [box_centre [$iterm getBBox]] pin_x pin_y
        set best ""
        set best_distance 1e18
        foreach net [buffered_clock_nets $root] {
            if {![is_register_leaf $net]} continue
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq "NULL"} continue
            lassign [box_centre [[$driver getInst] getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { stage_error "no register leaf of [$root getName] for [[$iterm getInst] getName]" }
        set leaf_buffer ""
        foreach candidate [$best getITerms] {
            if {[$candidate isOutputSignal]} { set leaf_buffer [$candidate getInst] }
        }
        if {![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
            stage_error "[$best getName] is driven by [[$leaf_buffer getMaster] getName], not a buffer"
        }
        set name [$leaf_buffer getName]_sram[incr ::sram_clock_buffers]
        set copy [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $pin_net setSigType CLOCK
        [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$copy findITerm Y] connect $pin_net
        $iterm connect $pin_net
        $copy setLocation $pin_x $pin_y
        $copy setPlacementStatus PLACED
        puts [format "clock: %s on %s, a copy of the leaf buffer of %s, whose driver is %.1f um away" \
                  [[$iterm getInst] getName] $name [$best getName] [ord::dbu_to_microns $best_distance]]
    }
}

# ============================================================================
# Reports
# ============================================================================

# The latency report gives the skew too. report_clock_skew is left out, since it crashed
# (signal 11 in ClkSkews::reportClkSkew) when called a second time on the stub design.
proc clock_report {stage} {
    global build_dir
    tee -quiet -variable latency { report_clock_latency -include_internal_latency }
    set output [open $build_dir/reports/$stage.clock.rpt w]
    puts $output $latency
    close $output
    puts $latency
}

# ============================================================================
# Delay buffer trim
# ============================================================================

proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}]
}

# The sinks that a net reaches through buffers, inverters and clock gates.
proc clock_cone_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_clock_sink $iterm]} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
            } else {
                continue
            }
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    return $sinks
}

proc iterm_arrival {iterm} {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    return [get_property $pin arrival_max_rise]
}

# The early arrival (at the fast corner where SS and FF are loaded), and the mean of the two.
proc iterm_arrival_early {iterm} {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    return [get_property $pin arrival_min_rise]
}

proc iterm_mid_arrival {iterm} {
    return [expr {([iterm_arrival $iterm] + [iterm_arrival_early $iterm]) / 2.0}]
}

# The clock port that reaches an instance's input, through buffers, inverters and gates.
proc clock_port_of {inst} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set pin [expr {[regexp {^ICG} [[$source getMaster] getName]] ? "CLK" : "A"}]
        set input [$source findITerm $pin]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The tree builder balances gated branches against its own estimate of their depth, and puts
# chains of delay buffers ahead of branches that then arrive up to 200 ps after the earliest
# flops. A delay buffer is removed where every sink behind it arrives at least its own delay
# and the margin after the earliest sink of its clock, so that no sink becomes the earliest.
proc trim_delay_buffers {margin} {
    set block [ord::get_db_block]
    set arrival [dict create]
    set earliest [dict create]
    set buffers {}
    set port_of [dict create]
    foreach inst [$block getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            set port [clock_port_of $inst]
            if {$port eq ""} { stage_error "no clock port reaches [$inst getName]" }
            lappend buffers $inst
            dict set port_of $inst $port
        }
    }
    foreach clock_port [lsort -unique [dict values $port_of]] {
        set sinks [clock_cone_sinks [[$block findBTerm $clock_port] getNet]]
        foreach iterm $sinks { dict set arrival $iterm [iterm_arrival $iterm] }
        dict set earliest $clock_port [tcl::mathfunc::min {*}[lmap iterm $sinks {dict get $arrival $iterm}]]
    }

    set removed 0
    foreach inst $buffers {
        set clock_port [dict get $port_of $inst]
        set input  [$inst findITerm A]
        set output [$inst findITerm Y]
        set delay [expr {[iterm_arrival $output] - [iterm_arrival $input]}]
        set sinks [clock_cone_sinks [$output getNet]]
        if {![llength $sinks]} continue
        set first [tcl::mathfunc::min {*}[lmap iterm $sinks {dict get $arrival $iterm}]]
        if {$first - $delay < [dict get $earliest $clock_port] + $margin} continue

        set upstream [$input getNet]
        set downstream [$output getNet]
        foreach iterm [$downstream getITerms] {
            if {$iterm eq $output} continue
            $iterm disconnect
            $iterm connect $upstream
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $downstream
        foreach iterm $sinks { dict set arrival $iterm [expr {[dict get $arrival $iterm] - $delay}] }
        incr removed
    }
    puts "clock: $removed delay buffers removed"
    return $removed
}

# ============================================================================
# Wide leaves
# ============================================================================

# The tree builder put 21 fabric flops from both stream ports, 211 um apart, on one leaf buffer
# (run R15: 185 ps of clock slew at TT against 60 ps). A leaf net whose sinks span more than
# max_span um (width plus height) is cut in two across its longer side, again until every part
# is within the span, and each new part gets a copy of the leaf buffer, driven from the same net
# as the original, at the centre of its sinks.
proc sinks_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $dx $dy]
}

proc bisect_sinks {iterms max_span} {
    lassign [sinks_span $iterms] dx dy
    if {[ord::dbu_to_microns [expr {$dx + $dy}]] <= $max_span || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -command [list compare_location $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
                   [bisect_sinks [lrange $sorted $half end] $max_span]]
}

proc compare_location {axis first second} {
    return [expr {[lindex [[$first getInst] getLocation] $axis] - [lindex [[$second getInst] getLocation] $axis]}]
}

proc split_wide_leaves {max_span} {
    set block [ord::get_db_block]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                # A leaf drives register clock pins and the tree builder's dummy loads (clkload*)
                # alone. A net that also reaches a buffer, delay buffer or clock gate is part of
                # the tree above the leaves: run R23 took clknet_1_1_0_fabric_clk for a leaf and
                # left a copy of its buffer at 340 ps of input slew at SS.
                if {![is_clock_sink $iterm] && ![string match clkload* [[$iterm getInst] getName]]} { set leaf 0 }
                lappend sinks $iterm
            }
        }
        if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2} continue
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
        set parts [bisect_sinks $sinks $max_span]
        if {[llength $parts] < 2} continue
        set input [[$buffer findITerm A] getNet]
        set index 0
        foreach part $parts {
            if {$index > 0} {
                set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_part$index]
                set part_net [odb::dbNet_create $block [$net getName]_part$index]
                $part_net setSigType CLOCK
                [$copy findITerm A] connect $input
                [$copy findITerm Y] connect $part_net
                foreach iterm $part {
                    $iterm disconnect
                    $iterm connect $part_net
                }
                set target $copy
                incr added
            } else {
                set target $buffer
            }
            set xs [lmap iterm $part {lindex [[$iterm getInst] getLocation] 0}]
            set ys [lmap iterm $part {lindex [[$iterm getInst] getLocation] 1}]
            $target setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
                                [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
            $target setPlacementStatus PLACED
            incr index
        }
        puts [format "clock: %s cut into %d parts (%d sinks)" [$net getName] [llength $parts] [llength $sinks]]
    }
    puts "clock: $added leaf buffers added"
    return $added
}

# Clock nets whose loads see more than limit ps of slew are cut in two across the longer side of
# their loads, and the second half gets a copy of the driving buffer, driven from the same net, at
# the centre of its loads. On the extracted block of run R23, eight clock nets passed 120 ps at SS
# (and five 150 ps): a BUFx24 under each of three lane 0 row gates drove 16 buffers across the
# lane (up to 209 ps), and delay buffers drove leaf buffers far apart (254 ps). The slew is read on
# the parasitics in force; nets driven by a port or a clock gate are left, and listed.
proc pin_slew {iterm} {
    set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} { return 0 }
    return [get_property $pin slew_max]
}

proc split_slow_clock_nets {limit} {
    set block [ord::get_db_block]
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set loads {}
        set worst 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            lappend loads $iterm
            set slew [pin_slew $iterm]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $limit} continue
        if {$driver eq "NULL" || [llength $loads] < 2 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            puts [format "clock: %s at %.1f ps of slew, not cut (driven by a port or a gate, or one load)" [$net getName] $worst]
            continue
        }
        lappend slow $net $driver $loads $worst
    }
    set added 0
    foreach {net driver loads worst} $slow {
        lassign [sinks_span $loads] dx dy
        set axis [expr {$dx >= $dy ? 0 : 1}]
        set sorted [lsort -command [list compare_location $axis] $loads]
        set half [expr {[llength $sorted] / 2}]
        set buffer [$driver getInst]
        # A net cut in an earlier round can be cut again: the names then get a round number.
        set suffix _slew
        for {set round 2} {[$block findInst [$buffer getName]$suffix] ne "NULL" ||
                           [$block findNet [$net getName]$suffix] ne "NULL"} {incr round} {
            set suffix _slew$round
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]$suffix]
        set part_net [odb::dbNet_create $block [$net getName]$suffix]
        $part_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $part_net
        foreach iterm [lrange $sorted $half end] {
            $iterm disconnect
            $iterm connect $part_net
        }
        # Where the buffer is fed from a port, both halves' buffers stay at the buffer's place
        # beside the pin: run R26's third round put a copy of the core_clk root buffer at the
        # centre of its loads, and the port net then reached 220 ps of slew at SS.
        set input_net [[$buffer findITerm A] getNet]
        if {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0} {
            lassign [$buffer getLocation] bx by
            $copy setLocation $bx $by
            $copy setPlacementStatus PLACED
            puts [format "clock: %s at %.1f ps of slew cut in two beside its port (%d loads)" [$net getName] $worst [llength $loads]]
            incr added
            continue
        }
        foreach target [list $buffer $copy] part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set xs [lmap iterm $part {lindex [[$iterm getInst] getLocation] 0}]
            set ys [lmap iterm $part {lindex [[$iterm getInst] getLocation] 1}]
            $target setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
                                [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
            $target setPlacementStatus PLACED
        }
        puts [format "clock: %s at %.1f ps of slew cut in two (%d loads)" [$net getName] $worst [llength $loads]]
        incr added
    }
    puts "clock: $added clock buffers added for slew over $limit ps"
    return $added
}

# ============================================================================
# Clock gates
# ============================================================================

proc gate_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_gate_of_gates {gate} {
    foreach iterm [gate_sinks $gate] {
        if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# The RTL's gate wrapper maps to ICGx1 RVT, which takes 51 to 88 ps at SS. Every gate becomes
# LVT, the larger cell where the gate drives more than one leaf's worth of sinks.
proc size_clock_gates {small large max_small_sinks} {
    set db [ord::get_db]
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set cell [expr {[llength [gate_sinks $inst]] > $max_small_sinks || [is_gate_of_gates $inst] ? $large : $small}]
        $inst swapMaster [$db findMaster $cell]
        dict incr counts $cell
    }
    dict for {cell count} $counts { puts "clock: $count gates as $cell" }
}

# Each gate stands at the centroid of its own sinks, second-level gates first, so that a
# first-level gate is placed among the gates it drives.
proc place_clock_gates {} {
    set gates [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^ICG} [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set ordered [concat [lmap gate $gates {expr {[is_gate_of_gates $gate] ? [continue] : $gate}}] \
                        [lmap gate $gates {expr {[is_gate_of_gates $gate] ? $gate : [continue]}}]]
    set moved 0.0
    foreach gate $ordered {
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} continue
        set xs [lmap iterm $sinks {lindex [box_centre [[$iterm getInst] getBBox]] 0}]
        set ys [lmap iterm $sinks {lindex [box_centre [[$iterm getInst] getBBox]] 1}]
        set x [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
        set y [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
        lassign [$gate getLocation] x0 y0
        set moved [expr {$moved + abs($x - $x0) + abs($y - $y0)}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    puts [format "clock: %d gates placed at their sinks' centroid, %.0f um moved in all" [llength $ordered] \
              [ord::dbu_to_microns [expr {int($moved)}]]]
}

# ============================================================================
# Worst sink's path
# ============================================================================

# The latest sink of a clock, walked back to the port, with each stage's cell and the arrival
# at its output.
proc clock_path_report {clock_port} {
    set block [ord::get_db_block]
    set latest ""
    set latest_arrival -1e9
    foreach iterm [clock_cone_sinks [[$block findBTerm $clock_port] getNet]] {
        set arrival [iterm_arrival $iterm]
        if {$arrival > $latest_arrival} {
            set latest $iterm
            set latest_arrival $arrival
        }
    }
    if {$latest eq ""} { return }
    set lines [list [format "%s latest sink %s/%s at %.1f ps" $clock_port [[$latest getInst] getName] \
                         [[$latest getMTerm] getName] $latest_arrival]]
    set net [$latest getNet]
    set previous $latest_arrival
    set stages {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set out_arrival [iterm_arrival $driver]
        set in_arrival [iterm_arrival $input]
        lassign [box_centre [$inst getBBox]] x y
        lappend stages [format "  %-40s %-22s (%6.1f, %6.1f) cell %5.1f ps wire %5.1f ps at %6.1f ps" \
            [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [expr {$out_arrival - $in_arrival}] [expr {$previous - $out_arrival}] $out_arrival]
        set previous $in_arrival
        set net [$input getNet]
    }
    lappend lines {*}[lreverse $stages]
    lappend lines [format "  %-40s wire from the port %5.1f ps" $clock_port $previous]
    return [join $lines \n]
}

# ============================================================================
# Root buffers at the clock pins
# ============================================================================

# The tree builder puts each root buffer at the centroid of its sinks, so the port's own driver
# charges up to 110 um of wire (core_clk, 42 to 49 ps at SS). The buffers on a clock port's net
# are moved next to its pin, and drive that wire instead.
proc move_root_buffers {ports} {
    set block [ord::get_db_block]
    foreach port $ports {
        set bterm [$block findBTerm $port]
        lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            lassign [box_centre [$inst getBBox]] x y
            $inst setLocation $pin_x $pin_y
            $inst setPlacementStatus PLACED
            puts [format "clock: %s moved %.1f um to the %s pin" [$inst getName] \
                      [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] $port]
        }
    }
}

# ============================================================================
# Clock nets kept out of the resizer's repairs
# ============================================================================

# In run R37 the clock-tree stage's repairs put three RVT buffers (rebuffer48099 to rebuffer48101,
# a BUFx2, a BUFx6f and a BUFx3) between the core clock's level-1 buffer and three of its loads,
# one of them the head of the branch to the latest core sink, and the global-routing stage then cut
# one of their nets for slew: the core tree grew a level there. The nets from each clock port
# through buffers, inverters and clock gates are set dont-touch around each repair and cleared after
# it, since ODB refuses to connect a pin to a dont-touch net, which the cut rounds and raises do.
proc clock_tree_nets {} {
    global clock_ports
    set block [ord::get_db_block]
    set nets {}
    foreach port $clock_ports {
        set queue [list [[$block findBTerm $port] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend nets $net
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
                if {$next ne "NULL"} { lappend queue $next }
            }
        }
    }
    return $nets
}

proc clock_nets_dont_touch {flag} {
    set nets [clock_tree_nets]
    foreach net $nets { $net setDoNotTouch $flag }
    puts [format "clock: %d clock nets %s" [llength $nets] [expr {$flag ? "kept out of repair" : "released"}]]
}

# ============================================================================
# Repeaters on long root nets
# ============================================================================

# With the root buffers beside their pins, a root net runs from the die's edge to loads that may
# lie across the die, and its slew is then set by the wire's resistance rather than by any drive.
# In run R34 the global-routing stage cut the fabric clock's root net in two beside its pin, and
# cut one of its loads, whose copy went to the centre of its half; the half from a BUFx24 at the
# west edge then ran about 152 um east with 28.4 fF of wire and 2.7 fF of pins, and read 164 ps of slew at
# TT and FF once extracted. The wire's own slew grows with the square of its length, so by that
# net 130 um of root wire gives about 120 ps, the slew at which the global-routing stage cuts a
# clock net (flow/scripts/global_route.tcl).
# Loads of a root net more than reach_um (Manhattan, centre to centre) from its driver are put
# behind a repeater, a copy of the driver, halfway between the driver and the mean place of those
# loads; the driver's net and the repeater's are read again, so a longer span takes a chain. A
# root net whose loads all lie within reach is left as it is, and its tree gets no further level:
# a repeater on a root net within reach costs more delay than its wire saves (on run R37's quick
# global placement, a repeater on the core clock's 110 um root net took its latest sink from
# 513.5 to 537.9 ps on placement parasitics). The nets read are those of the buffers on each
# port's net and of the repeaters added here.
set clock_root_reach_um 130
proc buffer_long_root_nets {ports reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set added 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set queue {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend queue $inst }
        }
        while {[llength $queue]} {
            set queue [lassign $queue driver]
            set net [[$driver findITerm Y] getNet]
            if {$net eq "NULL"} continue
            lassign [box_centre [$driver getBBox]] dx dy
            set far {}
            set span 0
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                lassign [box_centre [[$iterm getInst] getBBox]] x y
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$distance > $span} { set span $distance }
                if {$distance > $reach} { lappend far $iterm }
            }
            puts [format "clock: %s from %s reaches %.1f um, %d of %d loads beyond %.1f um" \
                      [$net getName] [$driver getName] [ord::dbu_to_microns $span] [llength $far] $loads $reach_um]
            if {![llength $far]} continue
            set xs [lmap iterm $far {lindex [box_centre [[$iterm getInst] getBBox]] 0}]
            set ys [lmap iterm $far {lindex [box_centre [[$iterm getInst] getBBox]] 1}]
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set suffix _reach
            for {set n 2} {[$block findInst [$driver getName]$suffix] ne "NULL" ||
                           [$block findNet [$net getName]$suffix] ne "NULL"} {incr n} {
                set suffix _reach$n
            }
            set repeater [odb::dbInst_create $block [$driver getMaster] [$driver getName]$suffix]
            set out [odb::dbNet_create $block [$net getName]$suffix]
            $out setSigType CLOCK
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $out
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $out
            }
            $repeater setLocation [expr {int(($dx + $cx) / 2 - [[$repeater getMaster] getWidth] / 2)}] \
                                  [expr {int(($dy + $cy) / 2 - [[$repeater getMaster] getHeight] / 2)}]
            $repeater setPlacementStatus PLACED
            puts [format "clock: %s repeats %d loads of %s at (%.1f, %.1f) um" [$repeater getName] [llength $far] \
                      [$net getName] [ord::dbu_to_microns [expr {($dx + $cx) / 2}]] [ord::dbu_to_microns [expr {($dy + $cy) / 2}]]]
            # The driver is read again: a repeater beyond reach gets one of its own before it.
            lappend queue $driver $repeater
            incr added
        }
    }
    puts "clock: $added repeaters added on root nets longer than $reach_um um"
    return $added
}

# ============================================================================
# Early branches raised
# ============================================================================

# The tree builder balances gated branches against its own estimate of their depth, and leaves
# whole branches clocked long before the latest sinks. In run R33 the input FIFO entries behind
# their entry gates were clocked 95 ps before the fabric_clk port registers at FF; the register
# nearest the mean arrival, from which the port budgets count, was then an entry flop, so that the
# stream inputs missed hold by up to 33.9 ps; and the input FIFO's read register, behind its head
# gate, was clocked 71 ps before the ingest registers that it feeds (-16.6 ps of hold). Here each
# clock's early branches are raised toward its latest sink: delay buffers go in front of the
# highest clock input (of a buffer, a gate or a sink) below which some sink arrives more than
# target_ps before the latest sink while every sink arrives at least one delay buffer's delay
# before it, so the latest arrival does not grow. An arrival here is the mean of the late arrival
# at SS and the early one at FF, on the parasitics in force, read again after each round: a branch
# of cells (the entry gates and their buffers) speeds up more from SS to FF than a branch of long
# wires (the port registers'). In run R33 the entries' mean arrival was 74.5 ps before that of the
# other fabric_clk registers at SS and 61.1 ps at FF (extracted), where the clock-tree stage's
# estimate had put every fabric_clk sink within 43 ps at SS.

# {load kind next}: the clock inputs on a net, with the net behind a buffer, inverter or gate.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_clock_sink $iterm]} {
            lappend loads [list $iterm sink NULL]
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend loads [list $iterm node [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend loads [list $iterm node [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

# Earliest and latest sink arrival behind each clock input, in the array named by span_name.
proc clock_span {net arrival_name span_name} {
    upvar #0 $arrival_name arrival
    upvar #0 $span_name span
    set low 1e9
    set high -1e9
    foreach load [clock_loads $net] {
        lassign $load iterm kind next
        if {$kind eq "sink"} {
            set value $arrival($iterm)
            set span($iterm) [list $value $value]
        } elseif {$next ne "NULL"} {
            set span($iterm) [clock_span $next $arrival_name $span_name]
        } else {
            continue
        }
        lassign $span($iterm) a b
        if {$a < $low} { set low $a }
        if {$b > $high} { set high $b }
    }
    return [list $low $high]
}

# Clock inputs that take delay buffers, with the count for each, top-down.
proc early_inputs {net span_name floor ceiling delay} {
    upvar #0 $span_name span
    set found {}
    foreach load [clock_loads $net] {
        lassign $load iterm kind next
        if {![info exists span($iterm)]} continue
        lassign $span($iterm) low high
        if {$low >= $floor} continue
        set room [expr {int(floor(($ceiling - $high) / $delay))}]
        set need [expr {int(ceil(($floor - $low) / $delay))}]
        if {$room >= 1} {
            lappend found $iterm [expr {min($room, $need, 8)}]
        } elseif {$kind eq "node" && $next ne "NULL"} {
            lappend found {*}[early_inputs $next $span_name $floor $ceiling $delay]
        }
    }
    return $found
}

# One delay buffer between a clock input and its net, at the input's instance.
proc insert_clock_delay {iterm cell name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm disconnect
    $iterm connect $out
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# refresh sets the parasitics that each round reads, before and after bracket each round's
# insertions (the global-routing stage routes the new nets incrementally).
proc raise_early_branches {clock_port target_ps cell rounds {refresh {estimate_parasitics -placement}}
                           {before {}} {after {}}} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]
    set delay 30.0
    set added 0
    set index 0
    set inserted {}
    for {set round 0} {$round < $rounds} {incr round} {
        uplevel #0 $refresh
        # The delay of one buffer, from the buffers of the rounds before.
        if {[llength $inserted]} {
            set delays [lmap buffer $inserted {
                expr {[iterm_mid_arrival [$buffer findITerm Y]] - [iterm_mid_arrival [$buffer findITerm A]]}}]
            set delay [expr {max(10.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
        }
        array unset ::clock_arrival_of
        array unset ::clock_span_of
        foreach iterm [clock_cone_sinks $root] { set ::clock_arrival_of($iterm) [iterm_mid_arrival $iterm] }
        lassign [clock_span $root ::clock_arrival_of ::clock_span_of] low high
        set floor [expr {$high - $target_ps}]
        set plan [early_inputs $root ::clock_span_of $floor $high $delay]
        puts [format "clock: %s round %d, sinks %.1f to %.1f ps (mean of SS late and FF early), %d inputs under %.1f ps take buffers of %.1f ps" \
                  $clock_port $round $low $high [expr {[llength $plan] / 2}] $floor $delay]
        if {![llength $plan]} break
        if {$before ne ""} { uplevel #0 $before }
        set inserted {}
        foreach {iterm count} $plan {
            for {set i 0} {$i < $count} {incr i} {
                # The clock-tree stage's buffers keep their names here: dbInst_create returns NULL on
                # a name in use, which stopped run R37's global-routing stage.
                while {[$block findInst delaybal_${clock_port}_$index] ne "NULL" ||
                       [$block findNet delaybal_${clock_port}_${index}_net] ne "NULL"} {
                    incr index
                }
                lappend inserted [insert_clock_delay $iterm $cell delaybal_${clock_port}_$index]
                incr index
                incr added
            }
        }
        if {$after ne ""} { uplevel #0 $after }
    }
    uplevel #0 $refresh
    puts "clock: $clock_port, $added delay buffers added to raise early branches"
    return $added
}
