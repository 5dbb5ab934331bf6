# ----------------------------------------------------------------------------
# clock_probe.tcl - one clock tree form on the stitched database, reported at SS and FF
# ----------------------------------------------------------------------------
# Not part of the make chain (make clock-probe CLOCK_FORM=...). The forms:
#   builder       the tree builder as the clock-tree stage calls it (attempt 1)
#   restructured  the builder's trees with its delay buffers removed, nested gates on taps at
#                 their parent gate and the gates' root buffers folded in (attempt 2)
#   planned       trees planned per gating domain without the builder (attempt 3)
# Each is reported as built and after the padding of early subtrees, on placement parasitics,
# with the latest sink's path stage by stage. No repair is run.

set flow_corners {ss ff}
source flow/scripts/load.tcl
source flow/scripts/report.tcl
source flow/scripts/clock.tcl
source flow/scripts/clock_plan.tcl

set form $::env(CLOCK_FORM)
if {$form ni {builder restructured planned}} { stage_error "CLOCK_FORM is '$form', not builder, restructured or planned" }

read_db $build_dir/stitch.odb
read_constraints
set_parasitics
set_thread_count $route_threads
foreach pattern $dont_use_place {
    set_dont_use [get_lib_cells $pattern]
}

size_clock_gates ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L 32
place_clock_gates
detailed_placement

# The builder's settings are those of cts.tcl.
proc build_with_builder {} {
    clock_tree_synthesis \
        -root_buf  BUFx24_ASAP7_75t_L \
        -buf_list  {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
        -sink_clustering_enable \
        -sink_clustering_size         30 \
        -sink_clustering_max_diameter 60 \
        -apply_ndr none \
        -repair_clock_nets
}

switch $form {
    builder {
        set sram_clocks [detach_macro_clocks $macro_clock_pin]
        build_with_builder
        move_root_buffers $clock_ports
        buffer_long_root_nets $clock_ports $clock_root_reach_um
        split_wide_leaves 80
        attach_macro_clocks $sram_clocks
        detailed_placement
        set ::clock_tree_built 1
        read_constraints
        estimate_parasitics -placement
        trim_delay_buffers $cts_trim_margin_ps
    }
    restructured {
        set sram_clocks [detach_macro_clocks $macro_clock_pin]
        build_with_builder
        remove_delay_buffers
        move_root_buffers $clock_ports
        split_wide_leaves 80
        attach_macro_clocks $sram_clocks
        retap_nested_gates 12 90 BUFx16f_ASAP7_75t_L
        collapse_gate_roots 4
    }
    planned {
        set plan_leaf_sinks   32
        set plan_leaf_span    50
        set plan_fanout       8
        set plan_span         100
        set plan_direct_sinks 8
        set plan_leaf_cell    BUFx16f_ASAP7_75t_L
        set plan_stage_cell   BUFx24_ASAP7_75t_L
        set plan_root_cell    BUFx24_ASAP7_75t_L
        plan_clock_trees $clock_ports
        move_root_buffers $clock_ports
    }
}
detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc probe_report {stage} {
    global build_dir clock_ports
    clock_report $stage
    set output [open $build_dir/reports/$stage.paths.rpt w]
    foreach port $clock_ports { puts $output [clock_path_report $port] }
    close $output
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(clk|delaybuf)} [$inst getName]]} { incr count }
    }
    puts "probe: $stage, $count tree cells"
}

probe_report probe_${form}_built
pad_early_chains $clock_ports 60 20 4
detailed_placement
estimate_parasitics -placement
probe_report probe_${form}_padded

file mkdir $build_dir/probe
write_db $build_dir/probe/$form.odb
