# ----------------------------------------------------------------------------
# eco.tcl - slew and hold repair on the extracted routed block and the router's residue,
#           rerouting only the changed nets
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
# Delay cells in front of the hold misses
# ============================================================================

# The global-routing stage puts delay cells in front of the hold misses on its own parasitics;
# this stage takes what still misses on the extracted parasitics (flow/scripts/hold.tcl), in one
# round, since each round costs a router session. Endpoints under 2 ps are taken: the stage's
# extracted reading of run R26 (-0.8 ps on 1 endpoint) equalled sign-off's, and each endpoint
# taken costs reroute; with 8 ps, R26 took 108 endpoints and the reroute collapsed.
source flow/scripts/hold.tcl
set eco_hold_margin_ps   2
set eco_setup_reserve_ps 60
set eco_delay_cell       HB2xp67_ASAP7_75t_L

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ============================================================================
# Slew and capacitance on extracted parasitics
# ============================================================================

# The global-routing stage repairs slew on its own parasitics before its clock cut rounds, its
# hold cells and detailed routing, which all change signal nets after the repair: run R27's
# extracted block had 35 signal pins over the 0.15 ns limit at SS (worst 184.7 ps, the QN of an
# SDFHx1 flop with three loads). repair_design here reads the extracted parasitics of every net
# it doesn't change (EST-0027: nets it changes get the wire load model until they are routed and
# extracted again below), with the flow's margins. On R27's routed block it found 133 pins under
# the margin, resized 51 cells and inserted 94 buffers in 42 s.
# Run R28 did this on R27's block and routed it again in full (below): the misses moved rather than
# went (40 pins at SS, worst 265.1 ps, against R27's 35 and 184.7 ps), and setup fell from +45.1 to
# +13.9 ps. The repair is therefore off (eco_repair_slew 0) until a reroute of only the changed nets
# works on this block; the misses are counted and reported.
set eco_repair_slew 0
tee -quiet -variable slew_log { report_check_types -max_slew -max_capacitance -violators }
set slew_before [regexp -all -line {VIOLATED} $slew_log]
if {$eco_repair_slew} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr repaired
    }
}
puts "eco: $slew_before slew and capacitance misses on extracted parasitics; repair_design changed $repaired cells"

set added [insert_hold_cells $eco_hold_margin_ps $eco_setup_reserve_ps $eco_delay_cell 1 eco_hold]
foreach pattern $dont_use_place {
    set_dont_use [get_lib_cells $pattern]
}

# ============================================================================
# The router's residue
# ============================================================================

# Signal nets in the violations that detailed routing left (run R27: 6, on three nets, against
# power via stacks and at one flop pin) lose their wires and are routed again below with the
# changed nets; power nets keep theirs.
proc residue_nets {drc_report} {
    set nets [dict create]
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            # The report writes names as the database holds them, brackets escaped.
            if {$name in {VDD VSS}} continue
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} { stage_error "router report names net $name, which the block lacks" }
            dict set nets $name $net
        }
    }
    close $file
    return $nets
}
# In run R28 the full reroute ended with 6 violations again, three at the same flop pin, so the
# residue alone starts no reroute (eco_reroute_residue 0); it is listed.
set eco_reroute_residue 0
set residue [residue_nets $build_dir/reports/detail_route.drc.rpt]
puts "eco: [dict size $residue] signal nets in the router's residue: [dict keys $residue]"

# ============================================================================
# Fallback: the routed block as it is
# ============================================================================

# Keeps the routed block, with the reason written to the stage's report; sign-off then judges the
# hold misses listed above.
proc keep_routed_block {reason} {
    global build_dir
    puts "eco: routed block kept: $reason"
    file copy -force $build_dir/detail_route.odb $build_dir/eco.odb
    file copy -force $build_dir/reports/detail_route.drc.rpt $build_dir/reports/eco.drc.rpt
    # A copy keeps its source's time, older than the stage's stamp, so make would run the stage
    # again each time (run R25).
    file mtime $build_dir/eco.odb [clock seconds]
    set output [open $build_dir/reports/eco.rpt w]
    puts $output "stage            eco"
    puts $output "eco_routed       no ($reason)"
    close $output
    exit 0
}

# The make rule runs this stage under a time limit (FLOW_ECO_TIMEOUT, flow/scripts/eco_run.sh)
# and keeps the routed block the same way when the limit is reached: run R26's reroute of 108
# cells had reached 30% of its first pass with 919,752 violations after 31 minutes.
# Run R24 (774 delay cells on run R23's routed block) took the router's first pass from no
# violation at 20% to 941,408 at 30%, and its second pass stopped on DRT-0255, while 280 cells on
# the same block ended the first pass with 624 violations. Above eco_max_cells the cells are not
# routed, and a routing that fails or ends with more than eco_max_violations keeps the routed
# block as well.
set eco_max_cells      400
set eco_max_violations 50
if {!$eco_reroute_residue} { set residue [dict create] }
if {$added + $repaired == 0 && [dict size $residue] == 0} {
    keep_routed_block "no endpoint under $eco_hold_margin_ps ps; $slew_before slew and capacitance misses and the router's residue left as they are (repair and residue reroute off)"
}
if {$added + $repaired > $eco_max_cells} {
    keep_routed_block "$added delay cells and $repaired repaired cells, more than $eco_max_cells"
}

# ============================================================================
# Legalisation and routing of the changed nets
# ============================================================================

# Every cell that was there before with its master unchanged is locked, so that only the new and
# the resized cells move (with resized cells locked too, the first try on run R27's block ended in
# 23 overlaps, DPL-0033).
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net with a new or moved pin are removed; incremental global routing gives
# those nets new guides and keeps every other net's (run R24: 542 nets rerouted, the guides of the
# 162,997 others unchanged).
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
set changed_nets [dict merge $changed_nets $residue]
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added delay cells, $repaired repaired cells, $moved cells that were there before changed, [dict size $changed_nets] nets routed again"
global_route -end_incremental -verbose
global_connect

# ============================================================================
# Detailed route
# ============================================================================

# Every signal and clock wire is removed after the changed nets have their guides, and the block
# is routed again from the guides with the detailed-routing stage's schedule. A router session on
# the routed block's wires collapsed each time cells had changed: mode 1 (every net of a worker
# ripped up) in runs R24 and R26 reached about 920,000 violations in the first batch of workers,
# and the incremental mode 3 reached 2,195,473 there with R27's 145 repaired cells (the same mode
# with no cell changed, 4 nets' wires removed, had 5). From guides alone the first batch of the
# detailed-routing stage reads about 12,000 (R27), as here. The schedule is that of
# flow/scripts/detail_route.tcl, whose closing passes run twice: on R27 each took seconds and
# removed violations (13 to 12, 7 and 6).
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
}
puts "eco: wires of $cleared nets removed; routing again from the guides"
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
set eco_route_schedule {
    {7  0 3   8   0   8 0.95 1 1}
    {5 -5 3   8   8   8 0.95 0 1}
    {5 -2 4   8   8   8 0.95 0 1}
    {5 -3 6   8   8  16 0.95 0 0}
    {7 -4 8  64  64  64 0.95 2 0}
    {7 -5 8  32  64  32 0.95 0 0}
    {9 -6 8 256 256 256 0.99 2 0}
    {5 -2 8  32  32  32 0.95 0 0}
    {7 -3 16  512  512 1024 0.99 2 0}
    {5 -2 16   64   64  256 0.95 0 0}
    {9 -5 16 1024 1024 2048 0.99 2 0}
    {7 -3 16  512  512 1024 0.99 2 0}
    {5 -2 16   64   64  256 0.95 0 0}
    {9 -5 16 1024 1024 2048 0.99 2 0}
}
set failed [catch {
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt -verbose 1 -single_step_dr \
        -droute_end_iter [expr {[llength $eco_route_schedule] - 1}]
    foreach step $eco_route_schedule {
        drt::step_dr {*}$step
    }
    drt::step_end
} message]
if {$failed} { keep_routed_block "the router stopped: $message" }
if {![design_is_routed]} { keep_routed_block "nets are left unrouted" }
set drc_file [open $build_dir/reports/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
if {$violations > $eco_max_violations} { keep_routed_block "$violations router violations, more than $eco_max_violations" }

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

set left [expr {[llength [hold_misses 0]] / 2}]
set output [open $build_dir/reports/eco.rpt a]
puts $output [format "%-16s %d" drc_violations $violations]
puts $output [format "%-16s %d" slew_misses_in $slew_before]
puts $output [format "%-16s %d" repaired_cells $repaired]
puts $output [format "%-16s %d" residue_nets [dict size $residue]]
puts $output [format "%-16s %d" hold_cells $added]
puts $output [format "%-16s %d" hold_misses $left]
close $output
puts "eco: $violations violations left, $left endpoints miss hold on extracted parasitics"
