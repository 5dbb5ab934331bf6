# ----------------------------------------------------------------------------
# report.tcl - stage summary of timing, area and cell counts
# ----------------------------------------------------------------------------

proc slack_by_group {side} {
    set endpoints [sta::endpoints]
    set rows {}
    foreach group [sta::path_group_names] {
        set worst 1e30
        set total 0.0
        set failing 0
        foreach pin $endpoints {
            set slack [sta::endpoint_slack $pin $group $side]
            if {$slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst < 1e29} { lappend rows $group $worst $total $failing }
    }
    return $rows
}

proc area_summary {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 buffers 0 rvt 0 lvt 0 other_vt 0]
    set areas  [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set kind taps
        } else {
            set kind cells
            if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
            if {[regexp {^SDF} $name]} { dict incr counts scan_flops }
            if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
            switch -regexp -- $name {
                {_R$}   { dict incr counts rvt }
                {_L$}   { dict incr counts lvt }
                default { dict incr counts other_vt }
            }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    return [dict create core_area $core_area utilization [expr {$used / $core_area}] counts $counts areas $areas]
}

proc stage_report {stage} {
    global build_dir
    file mkdir $build_dir/reports
    set summary [area_summary]
    set counts [dict get $summary counts]
    set areas  [dict get $summary areas]
    set lines {}

    lappend lines "stage            $stage"
    lappend lines [format "core_area_um2    %.1f" [dict get $summary core_area]]
    lappend lines [format "utilization_pct  %.2f" [expr {100.0 * [dict get $summary utilization]}]]
    lappend lines [format "cell_area_um2    %.1f" [dict get $areas cells]]
    lappend lines [format "tap_area_um2     %.1f" [dict get $areas taps]]
    lappend lines [format "macro_area_um2   %.1f" [dict get $areas macros]]
    foreach key {cells taps macros flops scan_flops buffers rvt lvt other_vt} {
        lappend lines [format "%-16s %d" $key [dict get $counts $key]]
    }

    if {[llength [all_clocks]]} {
        foreach side {max min} {
            foreach {group worst total failing} [slack_by_group $side] {
                lappend lines [format "%-5s %-24s wns %9.1f ps  tns %11.1f ps  failing %d" \
                                   [expr {$side eq "max" ? "setup" : "hold"}] $group $worst $total $failing]
            }
        }
    }
    set output [open $build_dir/reports/$stage.rpt w]
    puts $output [join $lines \n]
    close $output
    puts [join $lines \n]

    if {[llength [all_clocks]]} {
        set paths $build_dir/reports/$stage.paths.rpt
        report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $paths
        report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
    }
}

proc layout_image {stage} {
    global build_dir tech_lef cell_lefs macro_lefs
    write_def $build_dir/$stage.def
    set lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,]
    exec klayout -zz -r flow/scripts/layout_image.py \
        -rd def_file=$build_dir/$stage.def -rd lefs=$lefs -rd png=$build_dir/reports/$stage.png \
        >& $build_dir/logs/$stage.image.log
    puts "image: $build_dir/reports/$stage.png"
}
