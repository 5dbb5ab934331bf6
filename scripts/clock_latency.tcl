# ----------------------------------------------------------------------------
# clock_latency.tcl - clock arrival at every sink and port register
# ----------------------------------------------------------------------------

set clocks       {core_clk fabric_clk}
set stream_ports {s_axis_* m_axis_*}
set scan_ports   {scan_in* scan_out*}

source flow/settings.tcl
proc fail {message} {
    puts stderr "clock_latency: $message"
    exit 1
}
foreach variable {CLOCK_DB CLOCK_CORNER CLOCK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report   $::env(CLOCK_REPORT)
if {$corner ni {SS TT FF}} { fail "unknown corner $corner" }
if {![file exists $database]} { fail "missing database $database" }
if {$spef ne "" && ![file exists $spef]} { fail "missing parasitics $spef" }

# ============================================================================
# Libraries of the corner
# ============================================================================

if {[catch {source $setup_dir/cells.tcl} message]} { fail "no cell lists: $message" }
set corner_libs [dict get [list SS $lib_ss TT $lib_tt FF $lib_ff] $corner]
suppress_message STA 1212
foreach lib [concat $corner_libs $macro_libs] {
    if {[regexp {SLVT|SRAM|_SL_} [file tail $lib]]} { fail "refusing to read $lib" }
    read_liberty $lib
}

# ============================================================================
# Database, constraints and parasitics
# ============================================================================

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set ::clock_tree_built 1
set sdc_mode func
read_sdc $sdc_file

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock {*}$wire_rc_clock
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Pin properties read an unbuilt timing graph after read_spef, which crashes the timer.
report_worst_slack -max > /dev/null

# ============================================================================
# Clock sinks
# ============================================================================

proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_register {inst} { return [regexp {^(DFF|SDF)} [master_of $inst]] }
proc is_logic {inst} {
    return [expr {![[$inst getMaster] isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [master_of $inst]]}]
}

# Sinks as the clock-tree check finds them
proc clock_sinks {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no net on clock port $port" }
    set nets [list [$bterm getNet]]
    set seen {}
    set sinks {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend sinks [list [$inst getName] $pin]
            }
        }
    }
    return $sinks
}

# ============================================================================
# Port registers
# ============================================================================

# The flops have QN only and take their enables through logic at D, so a port reaches its
# registers through gates as well as buffers. The port registers are the far ends of the
# port's paths, whatever logic lies on them: a register's D pin, or its SI pin at the head of
# a scan chain.
proc registers_after {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_logic $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# Registers ahead of an output port
proc registers_before {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend found [$inst getName]
            } elseif {[is_logic $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
                }
            }
        }
    }
    return $found
}

set port_registers {}
set scan_registers {}
set sides [dict create input {} output {}]
set bare_ports {}
set stream_count 0
set scan_count 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set kind ""
    foreach pattern $stream_ports { if {[string match $pattern $port]} { set kind stream } }
    foreach pattern $scan_ports { if {[string match $pattern $port]} { set kind scan } }
    if {$kind eq ""} continue
    if {$kind eq "scan"} {
        # Scan chain ends: the first flop behind each scan input and the last ahead of each scan
        # output, which sign-off counts among the port registers too.
        incr scan_count
        set net [$bterm getNet]
        if {$net eq "NULL"} { fail "scan port $port has no net" }
        set registers [expr {[$bterm getIoType] eq "INPUT" ? [registers_after $net] : [registers_before $net]}]
        if {![llength $registers]} { fail "scan port $port reaches no register" }
        foreach register $registers { dict set scan_registers $register 1 }
        continue
    }
    incr stream_count
    set net [$bterm getNet]
    set registers {}
    if {$net ne "NULL"} {
        if {[$bterm getIoType] eq "INPUT"} {
            set side input
            set registers [registers_after $net]
        } else {
            set side output
            set registers [registers_before $net]
        }
    }
    if {![llength $registers]} { lappend bare_ports $port }
    foreach register $registers {
        dict set port_registers $register 1
        dict set sides $side $register 1
    }
}
if {!$stream_count} { fail "no stream port in $database" }
if {!$scan_count} { fail "no scan port in $database" }

# ============================================================================
# Clock pins
# ============================================================================

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set die [$block getDieArea]
set lines [list "clock latency at $corner, rise, late, derates of the constraints" \
               "database $database" "parasitics $parasitics" "" "clock pins"]
lappend lines [format "%-11s %-6s %-6s %10s %10s" port edge layer x_um y_um]
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} { fail "no port $clock in $database" }
    set pins 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                               south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            lappend lines [format "%-11s %-6s %-6s %10.3f %10.3f" $clock $edge [[$box getTechLayer] getName] \
                               [um $x] [um $y]]
            incr pins
        }
    }
    if {!$pins} { fail "clock port $clock has no placed pin" }
}

# ============================================================================
# Arrivals by clock
# ============================================================================

proc figures {arrivals} {
    set count [llength $arrivals]
    if {!$count} { return [format "%7d %9s %9s %9s %9s" 0 none none none none] }
    set sorted [lsort -real $arrivals]
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
    return [format "%7d %9.1f %9.1f %9.1f %9.1f" $count $minimum $maximum $mean [expr {$maximum - $minimum}]]
}

lappend lines "" "arrivals in ps"
set clocked {}
lappend lines [format "%-11s %-15s %7s %9s %9s %9s %9s" clock sinks count min max mean skew]
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} { fail "the constraints define no clock $clock" }
    set all {}
    set ports {}
    set scans {}
    foreach sink [clock_sinks $clock] {
        lassign $sink instance terminal
        set pin [sta::find_pin $instance/$terminal]
        if {$pin eq "" || $pin eq "NULL"} { fail "the timer has no pin $instance/$terminal" }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no clock arrival at $instance/$terminal" }
        lappend all $arrival
        if {[dict exists $port_registers $instance]} {
            lappend ports $arrival
            dict set clocked $instance 1
        }
        if {[dict exists $scan_registers $instance]} {
            lappend scans $arrival
            dict set clocked $instance 1
        }
    }
    if {![llength $all]} { fail "$clock reaches no sink" }
    lappend lines [format "%-11s %-15s %s" $clock "all" [figures $all]]
    lappend lines [format "%-11s %-15s %s" $clock "port registers" [figures $ports]]
    lappend lines [format "%-11s %-15s %s" $clock "scan chain ends" [figures $scans]]
}

foreach register [concat [dict keys $port_registers] [dict keys $scan_registers]] {
    if {![dict exists $clocked $register]} { fail "port register $register is no sink of $clocks" }
}

lappend lines "" [format "port registers %d, %d behind inputs and %d ahead of outputs" [dict size $port_registers] \
                      [dict size [dict get $sides input]] [dict size [dict get $sides output]]]
lappend lines [format "stream ports without a register %d of %d" [llength $bare_ports] $stream_count]
lappend lines [format "scan chain ends %d, on %d scan ports" [dict size $scan_registers] $scan_count]
if {[llength $bare_ports]} { lappend lines "  [join $bare_ports { }]" }

file mkdir [file dirname $report]
set output [open $report w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
