# ----------------------------------------------------------------------------
# detail_route.tcl - detailed routing and antenna repair
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/report.tcl

read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_thread_count $route_threads

# ============================================================================
# Detailed route
# ============================================================================

# route_iterations counts passes; the router numbers them from 0 and stops after the pass that
# -droute_end_iter names.
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
if {$route_iterations < 1} { stage_error "route_iterations must be at least 1, not $route_iterations" }
set route_options [list \
    -droute_end_iter      [expr {$route_iterations - 1}] \
    -output_drc           $build_dir/reports/detail_route.drc.rpt \
    -verbose 1]

# The router's default schedule rips up every net of each worker over the whole die in its
# first three passes, each over an hour on this block (runs R11 and R15), and only then turns to
# the nets of its violations. This schedule keeps the first pass and follows it with passes that
# rip up only the violations' nets, in worker sizes and costs that grow as progress slows. Each
# step is: worker size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (0 violations' nets, 1 every net, 2 nets near violations), follow guides.
# The router skips the steps left once no violation remains.
set route_schedule {
    {7  0 3   8   0   8 0.95 1 1}
    {5 -5 3   8   8   8 0.95 0 1}
    {5 -2 4   8   8   8 0.95 0 1}
    {5 -3 6   8   8  16 0.95 0 0}
    {7 -4 8  64  64  64 0.95 2 0}
    {7 -5 8  32  64  32 0.95 0 0}
    {9 -6 8 256 256 256 0.99 2 0}
    {5 -2 8  32  32  32 0.95 0 0}
}
proc route_by_schedule {options schedule passes} {
    detailed_route {*}$options -single_step_dr
    foreach step [lrange $schedule 0 [expr {$passes - 1}]] {
        drt::step_dr {*}$step
    }
    drt::step_end
}
if {$route_iterations > [llength $route_schedule]} {
    stage_error "route_iterations is $route_iterations, but the schedule has [llength $route_schedule] passes"
}
route_by_schedule $route_options $route_schedule $route_iterations

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF holds no antenna rules, so check_antennas normally finds nothing.
# Any violation found is repaired and the changed nets routed again.
tee -quiet -variable antenna_log { check_antennas -report_file $build_dir/reports/detail_route.antenna.rpt }
puts $antenna_log
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![regexp {Found ([1-9][0-9]*) net violations} $antenna_log]} break
    repair_antennas -iterations 3
    detailed_route {*}$route_options
    tee -quiet -variable antenna_log { check_antennas -report_file $build_dir/reports/detail_route.antenna.rpt }
    puts $antenna_log
}

# ============================================================================
# Database and report
# ============================================================================

if {![design_is_routed]} { stage_error "nets are left unrouted" }
write_db $build_dir/detail_route.odb
estimate_parasitics -placement
stage_report detail_route

set drc_file [open $build_dir/reports/detail_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set output [open $build_dir/reports/detail_route.rpt a]
puts $output [format "%-16s %d" drc_violations $violations]
close $output
puts "detail_route: $violations violations left"

# ============================================================================
# Hold ECO on extracted parasitics, in the router's own session
# ============================================================================

# The global-routing stage has put delay cells in front of the hold misses on its parasitics;
# what still misses on extracted parasitics gets one more here. The ECO runs in this session
# because the router routes only the nets that changed when it is called again in the session
# that routed the block; a new session's router took every net up again from its guides (run R21:
# 2,166,835 violations at 40% of the first pass of a separate ECO stage, stopped).
set eco_hold_margin_ps   5
set eco_setup_reserve_ps 60
set eco_delay_cell       HB2xp67_ASAP7_75t_L
set eco_rounds           4
set eco_route_iterations 2

set eco_dir $build_dir/eco
file mkdir $eco_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
foreach corner $flow_corners {
    read_spef -corner $corner $eco_dir/routed.spef
}
stage_report eco_routed

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set added [insert_hold_cells $eco_hold_margin_ps $eco_setup_reserve_ps $eco_delay_cell $eco_rounds eco_hold]
if {$added > 0} {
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
    global_route -end_incremental -verbose
    global_connect
    detailed_route -droute_end_iter [expr {$eco_route_iterations - 1}] \
        -output_drc $build_dir/reports/eco.drc.rpt -verbose 1
    if {![design_is_routed]} { stage_error "nets are left unrouted after the ECO" }
} else {
    global_route -end_incremental
    file copy -force $build_dir/reports/detail_route.drc.rpt $build_dir/reports/eco.drc.rpt
    puts "eco: no endpoint left under $eco_hold_margin_ps ps of hold slack; the routed block is kept"
}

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
puts "eco: $added delay cells, $violations violations left"
