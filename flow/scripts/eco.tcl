# ----------------------------------------------------------------------------
# eco.tcl - hold ECO on the routed block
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
# Delay cells in front of the endpoints that still miss hold on extracted parasitics
# (flow/scripts/hold.tcl). The global-routing stage has put them in front of the misses on its
# own parasitics, so few are expected here.
source flow/scripts/hold.tcl
set eco_hold_margin_ps   5
set eco_setup_reserve_ps 60
set eco_delay_cell       HB2xp67_ASAP7_75t_L
set eco_rounds           4

set added [insert_hold_cells $eco_hold_margin_ps $eco_setup_reserve_ps $eco_delay_cell $eco_rounds eco_hold]

# With no cell added the routed block is kept as it is. With some, the stage stops: in a new
# session the router took every net up again after the changed nets' wires were removed and
# routed by incremental global routing (run R21: 2,166,835 violations at 40% of its first pass),
# and the routing stage's own session stopped the same ECO with STA-0107 when it read the
# extracted parasitics per corner (run R23). Until an ECO that routes only the changed nets is
# shown, the misses are listed and the stage fails rather than damage the routed block.
if {$added > 0} {
    stage_error "$added delay cells are needed after routing; the ECO cannot yet route only their nets"
}
file copy -force $build_dir/reports/detail_route.drc.rpt $build_dir/reports/eco.drc.rpt
puts "eco: no endpoint under $eco_hold_margin_ps ps of hold slack on extracted parasitics; the routed block is kept"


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
