# ----------------------------------------------------------------------------
# settings.tcl - flow settings of rizhao_htx by stage
# ----------------------------------------------------------------------------

set design        rizhao_htx
set build_dir     build/flow
set setup_dir     build/flow/setup
set threads       12
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} { set threads $::env(FLOW_THREADS) }

# ============================================================================
# Synthesis
# ============================================================================

set synth_delay_ps      1111
set synth_driver        BUFx2_ASAP7_75t_L
set synth_load_ff       3.9
set synth_flop_flavour  LVT
set synth_logic_flavour LVT

# ============================================================================
# Constraints
# ============================================================================

set sdc_file           flow/sdc/rizhao_htx.sdc

# Inputs that the SDC bounds by set_max_delay alone, with no clock.
set async_inputs       {core_rst_n fabric_rst_n}

# ============================================================================
# Floorplan
# ============================================================================

# Core target in um. The height is rounded down to a multiple of 2.16 um (rows of 0.27 um
# that also keep the macros' M4 pins on the 0.048 um track pitch) and the width to the site.
# The core is sized from the routed block at the specification's 52% utilization (section on
# the outline at RTL freeze): 21,300 um2 of standard cells with trees and hold buffers (run
# R15), 180 um2 of taps and 5,979 um2 of SRAM over 256.5 x 205.2 um is 52.2%, and the die with
# its margins is 260.82 x 209.52 = 54,647 um2. The earlier 232.2 x 185.76 was set from the
# first synthesis (run R01) and reached 63.6% once routed (run R15).
set core_width_target  256.5
set core_height_target 205.2
if {[info exists ::env(FLOW_CORE)] && $::env(FLOW_CORE) ne ""} {
    lassign $::env(FLOW_CORE) core_width_target core_height_target
}
set core_margin        2.16
set utilization_range  {0.45 0.60}
set aspect_target      1.25
set aspect_tolerance   0.02

set macro_halo         1.0
set channel_width      12.0
set pin_band_margin    4.0
set table_offset       40.0

# Macros by instance pattern, row and slot. R0 faces the pins west, MY east, each toward its
# own lane's logic. A pattern must match exactly one macro.
set macro_plan {
    g_lane[0].u_lane.*u_byte_ram.u_macro  north west       MY
    g_lane[0].u_lane.*u_coef_ram.u_macro  north inner_west R0
    g_lane[1].u_lane.*u_coef_ram.u_macro  north inner_east MY
    g_lane[1].u_lane.*u_byte_ram.u_macro  north east       R0
    g_lane[2].u_lane.*u_byte_ram.u_macro  south west       MY
    g_lane[2].u_lane.*u_coef_ram.u_macro  south inner_west R0
    g_lane[3].u_lane.*u_coef_ram.u_macro  south inner_east MY
    g_lane[3].u_lane.*u_byte_ram.u_macro  south east       R0
    u_pass_table.u_ram.u_macro            band  table      MY
}

# Pins by edge and layer, in the order they are placed along the edge.
set pin_plan {
    west  M4 {fabric_clk s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata[*]}
    east  M4 {m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready m_axis_tdata[*]}
    south M5 {core_clk core_rst_n fabric_rst_n scan_en test_mode scan_in[*] scan_out[*]}
}
set signal_layers      {M1 M7}

# Lane regions reach at least this far into the central band, beyond their macros.
set lane_region_reach  6.0
# Each lane's region is sized for its share of the routed block's standard cell area: its
# cells at the floorplan, scaled by the routed area over the floorplan area of the whole block,
# so that its trees and hold buffers are counted in proportion. At a local density of 0.60,
# eight points above the block's 52%, the lane quadrants hold no more than the plan allows.
set routed_cell_area   21300.0
set lane_density       0.60

# Scan enable tree and SI ties, in groups of consecutive flop names.
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_group_size    24

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_pitch     5.4
set strap_m6_width     0.288
set strap_m6_pitch     5.4
set strap_m7_width     0.544
set mesh_width         1.6
set mesh_pitch         10.8
set sram_strap_offset  1.0
set tap_distance       25

# ============================================================================
# Placement
# ============================================================================

set place_density       0.60
set wire_rc_clock       {-layer M5}
set place_repair_timing 0
set setup_margin_ps     0
# Slew and capacitance are repaired with margins (%) under the SDC's limits, since sign-off
# found scan-enable pins at 0.186 ns against 0.15 ns on the routed block (run R11).
set repair_slew_margin  20
set repair_cap_margin   10
# Inputs other than clocks and scan inputs get a buffer beside the pin (sign-off's port rule).
set clock_ports         {core_clk fabric_clk}
set port_buffer_cell    BUFx2_ASAP7_75t_L

# ============================================================================
# Scan chains
# ============================================================================

# Chain numbers by clock port. Each domain's flops are cut into stripes of equal count.
set scan_chains {
    core_clk   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    fabric_clk {15}
}
set scan_band_height   2.16
set scan_port_buffer   BUFx2_ASAP7_75t_L
set sync_stage_pattern {sync[^.]*\.stage1}

# ============================================================================
# Clock trees and repair
# ============================================================================

set route_threads        12
if {[info exists ::env(FLOW_ROUTE_THREADS)]} { set route_threads $::env(FLOW_ROUTE_THREADS) }
set macro_clock_pin      clk
set cts_trim_margin_ps   10
# Scan chains are ordered again once the trees are built, by clock arrival in buckets of this
# width (restitch.tcl); a flop is then clocked at most this much later than the flop before it.
set restitch_bucket_ps   5
set clock_ndr_range      {M1 M2 M3 M4 M5 M6 M7}
# The doubled rule stays off M5, which admits only rectangles: on the wide clock wires there the
# router's jogs and via landings left 108 of its 112 violations (run R20).
set clock_ndr_layers     {M6 M7}

# Setup repair stops after this many passes over this share (%) of the failing endpoints. At 0
# it is left out. With 21,000 failing endpoints (run R04) one pass over 10% of them took more
# than 10 min; since run R08 about 100 endpoints fail after the trees, so every one is repaired.
set cts_setup_passes     10
set cts_repair_tns       100

# Hold is repaired at SS and FF together (flow_corners in cts.tcl and global_route.tcl); the
# margin covers the step from estimated to extracted parasitics. With SS alone and 25 ps
# standing in for FF, 10,171 endpoints needed repair (run R10).
set hold_margin_ps       10
set hold_buffer_percent  20

# ============================================================================
# Routing
# ============================================================================

# Signals use M2 to M7 and reach M1 pins by vias. The clock range applies, in the global router,
# only to clock nets that drive no register clock pin (the trunks and the nets between tree
# buffers); leaf nets take the signal range. With M2 to M7 for both, run R25's global routes put
# the trunks mostly on M2 and M3 (46 and 36 ohm/um against 12 to 20 on M4 to M7):
# clknet_0_fabric_clk 61 um on M2 and 41 on M3, clknet_2_2_0_core_clk_regs 65 and 84 um, core_clk
# 76 um on M3, and those nets reached 120 to 226 ps of slew where the tree was built for M5 wires.
# The trunks are therefore held to M4 to M7. (Clock nets held to M4 and above with the double rule
# on every layer had made the detailed router almost twice as slow on the stub; the rule now
# doubles only the spacing on M6 and M7, and leaf nets are not held.)
set signal_route_layers M2-M7
set clock_route_layers  M4-M7
# M2 keeps 60% of its capacity from global routing and M3 45%, since 61% of the detailed router's
# violations were on M2 with 25% everywhere (run R15). On R16's trees this took 41% of the global
# demand off M2 for 1.9% more wire, without overflow (run R17).
set route_adjustments   {M2 0.6 M3 0.45 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
set global_route_repair 1
# Passes of the detailed-routing schedule. Its first six took 58,971 violations to 112 in 73
# minutes on the 52% outline (run R20); all eight are run. FLOW_ROUTE_ITERATIONS sets fewer.
# Violations left stand in the stage's report.
set route_iterations    8
if {[info exists ::env(FLOW_ROUTE_ITERATIONS)]} { set route_iterations $::env(FLOW_ROUTE_ITERATIONS) }
set antenna_rounds      3

# ============================================================================
# Fill
# ============================================================================

# Gaps are filled in the flavour of their neighbours, so both flavours are given.
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
