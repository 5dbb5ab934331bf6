# ----------------------------------------------------------------------------
# eco.tcl - hold repair on the routed block
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source flow/scripts/load.tcl
source flow/scripts/report.tcl

read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_thread_count $route_threads

# ============================================================================
# Extracted parasitics
# ============================================================================

set eco_dir $build_dir/eco
file mkdir $eco_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
foreach corner $flow_corners {
    read_spef -corner $corner $eco_dir/routed.spef
}
stage_report eco_routed

# ============================================================================
# Hold repair
# ============================================================================

# Delay cells in front of the endpoints that still miss hold on extracted parasitics
# (flow/scripts/hold.tcl). The global-routing stage has already put them in front of the
# misses on its own parasitics, so few are expected here.
source flow/scripts/hold.tcl
set eco_hold_margin_ps   5
set eco_setup_reserve_ps 60
set eco_delay_cell       HB2xp67_ASAP7_75t_L
set eco_rounds           4
set eco_route_iterations 2

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set added [insert_hold_cells $eco_hold_margin_ps $eco_setup_reserve_ps $eco_delay_cell $eco_rounds eco_hold]

# With no delay cell added the routed block is kept as it is. With some, the new cells are
# placed and their nets routed; the router rebuilds its state from the database in this new
# session (see below).
if {$added > 0} {
    # ============================================================================
    # Legalisation and routing of the changed nets
    # ============================================================================

    # Every cell that was there before is locked, so that only the new cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed_nets [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
            incr moved
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set changed_nets [$net getName] $net
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $moved cells that were there before changed; [dict size $changed_nets] nets routed again"
    global_route -end_incremental -verbose
    global_connect

    # ============================================================================
    # Detailed route
    # ============================================================================

    set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
    detailed_route \
        -droute_end_iter [expr {$eco_route_iterations - 1}] \
        -output_drc      $build_dir/reports/eco.drc.rpt \
        -verbose 1
    if {![design_is_routed]} { stage_error "nets are left unrouted" }
} else {
    global_route -end_incremental
    file copy -force $build_dir/reports/detail_route.drc.rpt $build_dir/reports/eco.drc.rpt
    puts "eco: no endpoint left under $eco_hold_margin_ps ps of hold slack; the routed block is kept"
}

# ============================================================================
# Database and report
# ============================================================================

write_db $build_dir/eco.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner $flow_corners {
    read_spef -corner $corner $eco_dir/eco.spef
}
stage_report eco

set drc_file [open $build_dir/reports/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set output [open $build_dir/reports/eco.rpt a]
puts $output [format "%-16s %d" drc_violations $violations]
close $output
puts "eco: $violations violations left"
