# ----------------------------------------------------------------------------
# global_route.tcl - global routing with repair on its parasitics
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source flow/scripts/load.tcl
source flow/scripts/report.tcl
source flow/scripts/clock.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_thread_count $route_threads
foreach pattern $dont_use_place {
    set_dont_use [get_lib_cells $pattern]
}

# ============================================================================
# Layers
# ============================================================================

set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

# Without -allow_congestion the router stops on any overflow that it cannot resolve.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/reports/global_route.congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Repair on routed parasitics
# ============================================================================

# The resizer routes every changed net again before it reads its parasitics. Slew and setup are
# repaired here; hold repair of 1,444 endpoints had not ended its first pass after 45 minutes
# (run R12), so hold is taken by delay cells after it (below).
# FLOW_GLOBAL_ROUTE_REPAIR=0 leaves the repair out of one run, such as a routing trial: on run
# R20 its repair_design had not finished a tenth of 168,212 nets after 40 minutes.
if {[info exists ::env(FLOW_SETUP_PASSES)] && $::env(FLOW_SETUP_PASSES) ne ""} {
    set cts_setup_passes $::env(FLOW_SETUP_PASSES)
}
if {[info exists ::env(FLOW_GLOBAL_ROUTE_REPAIR)] && $::env(FLOW_GLOBAL_ROUTE_REPAIR) ne ""} {
    set global_route_repair $::env(FLOW_GLOBAL_ROUTE_REPAIR)
}
# Slew and capacitance are repaired with the flow's margins, as at the earlier stages: without
# them, run R23's extracted block had signal pins up to 0.21 ns of slew against 0.15 ns. Setup is
# repaired with a margin over the step to extracted parasitics and the delay cells below: in run
# R23 the repair ended at +1.2 ps, the stage at -74.5 ps once the delay cells were in, and the
# extracted block at -46.2 ps.
set grt_setup_margin_ps 30
# The clock nets stay out of the repairs (clock_nets_dont_touch, flow/scripts/clock.tcl).
if {$global_route_repair} {
    clock_nets_dont_touch 1
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    if {$cts_setup_passes > 0} {
        repair_timing -setup -setup_margin $grt_setup_margin_ps \
            -max_passes $cts_setup_passes -repair_tns $cts_repair_tns
    }
    clock_nets_dont_touch 0
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -verbose \
        -congestion_report_file $build_dir/reports/global_route.incremental.rpt
}

# ============================================================================
# Clock nets over the slew limit
# ============================================================================

# The trees are built on estimated clock wires; on the global routes some of their nets exceed the
# 150 ps limit (flow/scripts/clock.tcl). Those over 120 ps are cut in two and the block is routed
# again, before the hold cells go in, since a cut speeds the clock to half of the net's loads: after the
# delay cells it undid the hold repair (run R25: -34.0 ps on 739 core endpoints). Parasitics are
# estimated from placement once before the global-routing ones, or the resizer stops on EST-0104
# (inconsistent parasitics state), as it did with the global-routing estimate alone.
# The cut rounds come after the repair of slew and setup: in run R26, with the rounds first,
# repair_design took about 80 of the stage's 107 minutes, single-threaded in the global router's
# incremental update; in run R25 the same repair directly after the first route left the whole
# stage at 37 minutes. The cut changes clock nets only; the hold cells and the last setup pass
# below are read after it.
# A copy of the driving buffer hangs on the driver's input net at the centre of its own loads, so
# that net grows: in run R25 (one round) the input of clkbuf_1_0_0_fabric_clk_slew saw 175 ps at
# TT. The nets are therefore read again after each route, for up to three rounds; the stage's
# clock report lists what is left.
# A cut moves a buffer and its copy to the centres of their halves, so a root net can grow again
# past the clock-tree stage's reach; its far loads then get a repeater in the same round
# (buffer_long_root_nets, flow/scripts/clock.tcl), before the block is routed again.
set slew_rounds 0
while {$slew_rounds < 3} {
    if {[split_slow_clock_nets 120] == 0} break
    buffer_long_root_nets $clock_ports $clock_root_reach_um
    incr slew_rounds
    detailed_placement
    global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $build_dir/reports/global_route.congestion.rpt
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
puts "clock: slow clock nets cut in $slew_rounds rounds"

# ============================================================================
# Early branches raised on the global routes
# ============================================================================

# The cuts speed up the branches behind them, and the global routes move the arrivals from the
# clock-tree stage's estimate: in run R33 every fabric_clk sink was clocked within 43 ps of the
# latest at SS on placement parasitics, and once routed (after cuts on the entry gates' net and at
# the port) the input FIFO entries' mean arrival was 74.5 ps before that of the other fabric_clk
# registers at SS. Early branches are therefore raised again here, on the global-routing
# parasitics (flow/scripts/clock.tcl), before the hold cells are read, with the new nets routed
# incrementally.
set grt_balance_target_ps 80
set grt_balance_buffer    BUFx4_ASAP7_75t_L
foreach port $clock_ports {
    raise_early_branches $port $grt_balance_target_ps $grt_balance_buffer 3 \
        {estimate_parasitics -placement; estimate_parasitics -global_routing} \
        {global_route -start_incremental} \
        {detailed_placement; global_route -end_incremental -verbose \
             -congestion_report_file $build_dir/reports/global_route.balance.rpt}
}
clock_report global_route_balanced

# ============================================================================
# Hold on the global-routing parasitics
# ============================================================================

# The clock-tree stage repairs hold on placement parasitics; on global-routing parasitics run R21
# then missed hold at FF by up to 70.2 ps on 1,731 core endpoints (51.1 ps on 1,557 once routed
# and extracted). Delay cells go in front of the failing endpoints here, before detailed
# routing, so that the router places and routes them with every other net (flow/scripts/hold.tcl).
source flow/scripts/hold.tcl
# 15 ps over the global-routing parasitics: with 5 ps, run R23's extracted block missed hold at FF
# by up to 15.1 ps on 47 endpoints, and with 10 ps run R26's by 0.8 ps on 1, which left the
# ECO stage to reroute the routed block. The 5 ps beyond R26's miss also keep hold inside the
# block when the chip reads it in flat timing, which read 4 to 6 ps worse on other ASAP7 blocks.
set grt_hold_margin_ps     15
# Paths from input ports take 20 ps more (hold.tcl): their reference register is picked again
# on the extracted block, and in run R33 the stream inputs read 49 ps worse at sign-off than here.
# They have hundreds of ps of setup slack, so the larger margin costs no setup.
set ::hold_port_margin_ps  35
set grt_setup_reserve_ps   60
set grt_hold_cell          HB2xp67_ASAP7_75t_L
set grt_hold_rounds        4

global_route -start_incremental
insert_hold_cells $grt_hold_margin_ps $grt_setup_reserve_ps $grt_hold_cell $grt_hold_rounds grt_hold \
    {estimate_parasitics -global_routing} {estimate_parasitics -placement}
foreach pattern $dont_use_place {
    set_dont_use [get_lib_cells $pattern]
}
detailed_placement
global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/global_route.hold.rpt

# Setup once more on the global-routing parasitics with the delay cells in, without removing
# buffers, so that the delay cells stay.
if {$global_route_repair && $cts_setup_passes > 0} {
    estimate_parasitics -global_routing
    clock_nets_dont_touch 1
    repair_timing -setup -setup_margin $grt_setup_margin_ps -skip_buffer_removal \
        -max_passes $cts_setup_passes -repair_tns $cts_repair_tns
    clock_nets_dont_touch 0
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -verbose \
        -congestion_report_file $build_dir/reports/global_route.setup.rpt
}

check_placement -verbose
global_connect
assign_ndr -ndr clock_double -all_clocks

# ============================================================================
# Database and report
# ============================================================================

estimate_parasitics -global_routing
write_db $build_dir/global_route.odb
write_guides $build_dir/global_route.guide
stage_report global_route
clock_report global_route
