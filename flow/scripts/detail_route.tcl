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
# After the whole schedule, three closing passes rip up the nets near what is left, at a high
# cost on fixed shapes: runs R21 to R26 ended with the same kind of residue (R26: 14, 13 and 13 in
# its last three passes), signal wires in spacing and shorts against the M3 landings of power
# via stacks, which the schedule's cost on fixed shapes (at most 256) did not move.
set closing_schedule {
    {7 -3 16  512  512 1024 0.99 2 0}
    {5 -2 16   64   64  256 0.95 0 0}
    {9 -5 16 1024 1024 2048 0.99 2 0}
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
if {$route_iterations == [llength $route_schedule]} {
    set route_schedule [concat $route_schedule $closing_schedule]
    set route_iterations [llength $route_schedule]
    lset route_options 1 [expr {$route_iterations - 1}]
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
