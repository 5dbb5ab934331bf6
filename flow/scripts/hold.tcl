# ----------------------------------------------------------------------------
# hold.tcl - delay cells in front of the endpoints that miss hold
# ----------------------------------------------------------------------------
# Sourced by the global-routing stage (on its parasitics, before detailed routing) and by the
# ECO stage (on extracted parasitics of the routed block).
#
# repair_timing estimates every net's parasitics again before it starts, which hid the extracted
# misses of the routed block (1,648 endpoints at -31 ps looked repaired after 11 changes), and on
# the global-routing parasitics of 1,444 endpoints it had not ended its first pass after 45
# minutes (run R12). A delay cell is put in front of each failing endpoint instead, and the timing
# read again, for a few rounds. The delay cell keeps at least setup_reserve ps of setup slack on
# every path through the pin that it delays: at the endpoint where the endpoint has that much, and
# otherwise at the pin of the failing path nearest the endpoint that has it. In run R33 the input
# FIFO's read data missed hold at the ingest registers, whose enable paths left them under 60 ps of
# setup slack, and the endpoint alone was tried, so 9 endpoints were left and missed by 16.6 ps at
# sign-off. Where no pin of the path has the reserve, the endpoint is left and listed.
#
# Paths from input ports are repaired to hold_port_margin_ps (where set) instead of the margin,
# since their budgets count from a reference register that each timing session picks again, at the
# mean clock arrival, and sign-off picks it on the extracted block.

proc hold_misses {margin} {
    set misses [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        dict set misses $pin [get_property $path slack]
    }
    if {[info exists ::hold_port_margin_ps] && $::hold_port_margin_ps > $margin} {
        set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $::clock_ports ? [continue] : $port}}]
        foreach path [find_timing_paths -path_delay min -from $inputs -slack_max $::hold_port_margin_ps \
                          -group_path_count 1000000] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            # The port margin less the general one is added to the slack, so that one margin judges both.
            set slack [expr {[get_property $path slack] - ($::hold_port_margin_ps - $margin)}]
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} { dict set misses $pin $slack }
        }
    }
    return [dict get $misses]
}

# The pin that takes the delay cell for an endpoint: the endpoint itself, or the input pin of the
# endpoint's worst hold path nearest to it whose setup slack is at least the reserve; empty where
# none has it.
proc hold_delay_pin {endpoint setup reserve} {
    if {$setup >= $reserve} { return $endpoint }
    set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    if {$path eq ""} { return "" }
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    foreach pin [lreverse [lrange $pins 0 end-1]] {
        if {[get_property $pin is_port]} break
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] >= $reserve} { return $pin }
    }
    return ""
}

# The centre of the pin's own shapes. The instance's centre put the delay cells of SRAM inputs in
# the middle of the macro, so that legalisation left them far from the pin (run R23: HB2xp67
# cells driving SRAM pins at up to 166 ps of slew at SS).
proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Returns the number of cells added. prefix names the cells and nets (prefix_N, prefix_net_N).
# refresh, where given, is run before the misses of each round are read (the parasitics they are
# judged on), and insert before the round's cells go in: on global-routing parasitics every
# insertion routed the changed nets again over the whole grid (R23's first try, stopped after
# 16 minutes in its first round), so the global-routing stage inserts on placement parasitics
# and reads the misses on its own.
proc insert_hold_cells {margin setup_reserve cell rounds prefix {refresh {}} {insert {}}} {
    unset_dont_use [get_lib_cells $cell]
    set added 0
    set skipped [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        if {$refresh ne ""} { uplevel #0 $refresh }
        set misses [hold_misses $margin]
        puts "hold: round $round, [expr {[llength $misses] / 2}] endpoints under $margin ps of hold slack"
        if {![llength $misses]} break
        # Setup slack is read for every miss before any cell goes in, since each insertion makes the
        # next read time the block again (with global-routing parasitics, routing the changed nets).
        set setups {}
        foreach {pin slack} $misses { lappend setups [get_property $pin slack_max] }
        # The pins are chosen before any cell goes in, for the same reason; a pin shared by several
        # endpoints takes one cell a round.
        set targets [dict create]
        set upstream 0
        foreach {pin slack} $misses setup $setups {
            set target [hold_delay_pin $pin $setup $setup_reserve]
            if {$target eq ""} {
                dict set skipped [get_full_name $pin] [format "hold %.1f ps, setup %.1f ps" $slack $setup]
                continue
            }
            dict unset skipped [get_full_name $pin]
            if {$target ne $pin} { incr upstream }
            dict set targets [get_full_name $target] $target
        }
        if {$insert ne ""} { uplevel #0 $insert }
        set placed 0
        foreach target [dict values $targets] {
            insert_buffer -buffer_cell $cell -load_pins [list $target] -location [pin_location $target] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
            incr placed
        }
        puts "hold: round $round, $placed delay cells, $upstream of them ahead of an endpoint short of setup slack"
        if {!$placed} break
    }
    if {$refresh ne ""} { uplevel #0 $refresh }
    set left [expr {[llength [hold_misses $margin]] / 2}]
    puts "hold: $added delay cells added; $left endpoints still under $margin ps, [dict size $skipped] of them left for lack of setup slack"
    dict for {pin text} $skipped { puts "hold: left $pin ($text)" }
    return $added
}
