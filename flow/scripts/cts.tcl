# ----------------------------------------------------------------------------
# cts.tcl - clock trees, SRAM clock pins and timing repair
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source flow/scripts/load.tcl
source flow/scripts/report.tcl
source flow/scripts/clock.tcl
source flow/scripts/restitch.tcl

read_db $build_dir/stitch.odb
read_constraints
set_parasitics
set_thread_count $route_threads
foreach pattern $dont_use_place {
    set_dont_use [get_lib_cells $pattern]
}
check_constraints

# ============================================================================
# Clock gates
# ============================================================================

size_clock_gates ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L 32
place_clock_gates
detailed_placement

# ============================================================================
# Trees
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the clock before the tree is built and hung on the
# register tree afterwards.
set sram_clocks [detach_macro_clocks $macro_clock_pin]

# Large LVT buffers and leaves of up to 30 sinks within 60 um took the latest core sink from
# 594 to 542 ps, against BUFx12 roots and 20 sinks within 40 um (probes on run R19's placement).
set tree_root_buffer   BUFx24_ASAP7_75t_L
set tree_stage_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_size          30
set leaf_diameter      60

# The trees are built without non-default rules, since repair_timing stops on them (ODB-0445).
# The clock nets get their rule after repair.
clock_tree_synthesis \
    -root_buf  $tree_root_buffer \
    -buf_list  $tree_stage_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $leaf_size \
    -sink_clustering_max_diameter $leaf_diameter \
    -apply_ndr none \
    -repair_clock_nets
move_root_buffers $clock_ports
buffer_long_root_nets $clock_ports $clock_root_reach_um

# Wide leaves
set cts_leaf_span_um 80
split_wide_leaves $cts_leaf_span_um

attach_macro_clocks $sram_clocks
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Delay buffers trimmed, early branches raised
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report cts_built

trim_delay_buffers $cts_trim_margin_ps
estimate_parasitics -placement

# Early branches are raised to within cts_balance_target_ps of each clock's latest sink, on
# placement parasitics, measured as the mean of the late arrival at SS and the early arrival at FF
# (flow/scripts/clock.tcl), below the 80 ps of skew that the specification allows, since the
# routed wires move the arrivals again.
set cts_balance_target_ps 60
set cts_balance_buffer    BUFx4_ASAP7_75t_L
foreach port $clock_ports {
    raise_early_branches $port $cts_balance_target_ps $cts_balance_buffer 6
}
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets from the mean arrival at the registers, read once the arrivals are final.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
clock_report cts_tree
set output [open $build_dir/reports/cts_tree.paths.rpt w]
foreach port $clock_ports { puts $output [clock_path_report $port] }
close $output

# ============================================================================
# Scan chains in order of clock arrival
# ============================================================================

file mkdir $build_dir/cts
restitch_chains $restitch_bucket_ps $build_dir/cts/chains.txt
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# The clock nets stay out of every repair here (clock_nets_dont_touch, flow/scripts/clock.tcl).
clock_nets_dont_touch 1
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Hold first, at both corners: setup repair ahead of it found no miss in run R10, and the misses
# then came from the hold buffers. The HB delay cells are kept out of every other step and freed
# for hold repair alone.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations \
    -max_buffer_percent $hold_buffer_percent
foreach pattern $dont_use_place {
    set_dont_use [get_lib_cells $pattern]
}

# Setup repair is bounded in passes, or left out with cts_setup_passes at 0, since on a netlist
# that misses the period by hundreds of ps it runs for hours. FLOW_SETUP_PASSES sets the count
# for one run, such as a routing trial (run R20 stopped a repair of 1,820 endpoints at -429 ps
# after 40 minutes without one finished pass).
if {[info exists ::env(FLOW_SETUP_PASSES)] && $::env(FLOW_SETUP_PASSES) ne ""} {
    set cts_setup_passes $::env(FLOW_SETUP_PASSES)
}
if {$cts_setup_passes > 0} {
    repair_timing -setup -setup_margin $setup_margin_ps \
        -max_passes $cts_setup_passes -repair_tns $cts_repair_tns
}

clock_nets_dont_touch 0

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Non-default rule on clock nets
# ============================================================================

# Twice the spacing on the upper layers, the kit's values below them. The width stays the kit's
# on every layer: the rule deck forbids an M6 or M7 wire whose width is an even multiple of the
# minimum (M6.W.3 and M7.W.3), and the doubled width of the clock wires gave run R23's two M6.W.3
# markers. The rule on every layer made the detailed router almost twice as slow on the stub
# design.
set ndr_width   {}
set ndr_spacing {}
foreach name $clock_ndr_range {
    set layer  [[ord::get_db_tech] findLayer $name]
    set factor [expr {$name in $clock_ndr_layers ? 2 : 1}]
    lappend ndr_width   $name [ord::dbu_to_microns [$layer getWidth]]
    lappend ndr_spacing $name [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_double -width $ndr_width -spacing $ndr_spacing
assign_ndr -ndr clock_double -all_clocks

# ============================================================================
# Database and report
# ============================================================================

estimate_parasitics -placement
check_constraints

write_db $build_dir/cts.odb
stage_report cts
clock_report cts
