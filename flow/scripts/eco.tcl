# ----------------------------------------------------------------------------
# eco.tcl - hold on the extracted routed block, in the place of the ECO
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

# ============================================================================
# Hold after routing
# ============================================================================

# The global-routing stage puts delay cells in front of the hold misses on its own parasitics
# (flow/scripts/hold.tcl); this stage reads what still misses on extracted parasitics. It adds no
# cell yet, because no reroute of only the changed nets has worked on this block: in a new
# session the router took every net up again after the changed nets' wires were removed and
# routed by incremental global routing (run R21: 2,166,835 violations at 40% of its first pass),
# and in the routing stage's own session the ECO stopped with STA-0107 when it read the extracted
# parasitics per corner (run R23). The routed block is therefore kept as it is, each endpoint
# under the margin is listed here and counted in reports/eco.rpt, and the sign-off's slack check
# judges the hold of the block.
source flow/scripts/hold.tcl
set eco_hold_margin_ps 5

set misses [hold_misses $eco_hold_margin_ps]
set count [expr {[llength $misses] / 2}]
foreach {pin slack} $misses {
    puts [format "eco: under %d ps of hold slack: %s at %.1f ps" $eco_hold_margin_ps [get_full_name $pin] $slack]
}
puts "eco: $count endpoints under $eco_hold_margin_ps ps of hold slack on extracted parasitics; no cell added, the routed block is kept"

# ============================================================================
# Database and report
# ============================================================================

file copy -force $build_dir/detail_route.odb $build_dir/eco.odb
file copy -force $build_dir/reports/detail_route.drc.rpt $build_dir/reports/eco.drc.rpt
stage_report eco

set drc_file [open $build_dir/reports/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set output [open $build_dir/reports/eco.rpt a]
puts $output [format "%-16s %d" drc_violations $violations]
puts $output [format "%-16s %d" hold_misses $count]
close $output
puts "eco: $violations violations left"
