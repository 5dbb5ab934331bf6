# ----------------------------------------------------------------------------
# load.tcl - libraries, parasitics, constraints and stage checks
# ----------------------------------------------------------------------------

source flow/settings.tcl
source $setup_dir/cells.tcl
set_thread_count $threads
suppress_message STA 1212

# The SLVT and SRAM flavours carry the same cell names as RVT and LVT, so a stray file would
# change the netlist without a warning.
proc kit_file {path} {
    if {[regexp {SLVT|SRAM|_SL_} [file tail $path]]} {
        error "refusing to read [file tail $path]: only RVT and LVT files may be read"
    }
    return $path
}

proc stage_error {message} {
    puts "FLOW ERROR: $message"
    error $message
}

# ============================================================================
# Liberty
# ============================================================================

# Every stage times at SS. A stage that repairs hold sets flow_corners to {ss ff} before it
# sources this file, so that hold is repaired at the fast corner and setup kept at the slow one.
# The SRAM models have one view, which is read at both corners.
if {![info exists ::flow_corners]} { set ::flow_corners {ss} }
if {[llength $::flow_corners] > 1} {
    define_corners {*}$::flow_corners
    foreach corner $::flow_corners {
        foreach lib [concat [set lib_$corner] $macro_libs] {
            read_liberty -corner $corner [kit_file $lib]
        }
    }
} else {
    foreach lib [concat [set lib_$::flow_corners] $macro_libs] {
        read_liberty [kit_file $lib]
    }
}

proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef [kit_file $tech_lef]
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef [kit_file $lef] }
}

# ============================================================================
# Parasitics
# ============================================================================

proc set_parasitics {} {
    global kit_dir wire_rc_clock
    source $kit_dir/setRC.tcl
    set_wire_rc -clock {*}$wire_rc_clock

    # M8 and M9 carry only the power mesh and have no resistance in the kit's LEF, which stops
    # the grid analysis. The values are the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ============================================================================
# Constraints
# ============================================================================

# Any warning while the SDC is read means that a name matched nothing or a command was refused.
proc read_constraints {} {
    global sdc_file
    set ::sdc_mode implement
    tee -quiet -variable sdc_log [list read_sdc $sdc_file]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log]
    if {[llength $warnings]} {
        puts [join $warnings \n]
        stage_error "the SDC read with [llength $warnings] warnings"
    }
}

# Inputs without an input delay are allowed only where the SDC bounds them by set_max_delay
# as asynchronous (async_inputs in the settings).
proc check_constraints {} {
    global async_inputs
    tee -quiet -variable setup_log {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    tee -quiet -variable input_log { check_setup -verbose -no_input_delay }
    tee -quiet -variable unconstrained_log { report_checks -unconstrained -format end -group_path_count 20 }
    if {[string trim $setup_log] ne ""} {
        puts $setup_log
        stage_error "check_setup found unconstrained or unclocked points"
    }
    set missing [regexp -all -inline -line {^  \S+$} $input_log]
    set missing [lmap port $missing {string trim $port}]
    set unexpected [lmap port $missing {expr {$port in $async_inputs ? [continue] : $port}}]
    if {[llength $unexpected]} {
        stage_error "inputs without an input delay: $unexpected"
    }
    if {[regexp -nocase {unconstrained} $unconstrained_log]} {
        puts $unconstrained_log
        stage_error "report_checks lists unconstrained paths"
    }
}

# ============================================================================
# Supplies and macros
# ============================================================================

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        stage_error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        tee -quiet -variable grid_log [list check_power_grid -net $net]
        if {[regexp {WARNING|ERROR} $grid_log]} {
            puts $grid_log
            stage_error "check_power_grid failed on $net"
        }
    }
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# A macro of the plan is named by a pattern on its unescaped instance name (* for any part),
# and must match exactly one macro.
proc find_macro {pattern} {
    set found {}
    foreach inst [macro_insts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { stage_error "[llength $found] macros match $pattern" }
    return [lindex $found 0]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [macro_insts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { stage_error "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_error "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { stage_error "$name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                stage_error "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ============================================================================
# Lane regions
# ============================================================================

# The lane regions steer global placement only. The legaliser fails on them (DPL-0017) once
# repair has added cells, so they are removed after global placement and the cells stay
# where the placer put them.
proc release_lane_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
