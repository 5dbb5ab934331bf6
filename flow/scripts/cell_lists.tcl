#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# cell_lists.tcl - RVT and LVT cell lists from the installed kit
# ----------------------------------------------------------------------------

set kit_dir   [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir   [file join $kit_dir lib NLDM]
set setup_dir [lindex $argv 0]
if {$setup_dir eq ""} { set setup_dir build/flow/setup }
file mkdir [file join $setup_dir lib]

set flavours  {R L}
set vt_names  {R RVT L LVT}
set corners   {SS TT FF}
set groups    {AO INVBUF OA SEQ SIMPLE}
set macros    {fakeram_256x64 fakeram7_128x64}

# ============================================================================
# Flavour guard
# ============================================================================

# The SLVT and SRAM flavours share every cell name with RVT and LVT, so a single stray file
# silently changes the mapped netlist. Every path written below passes through this test.
proc refuse_foreign_flavour {path} {
    set name [file tail $path]
    if {[regexp {SLVT|SRAM|_SL_|_SL\.} $name]} {
        error "refusing to list $name: only RVT and LVT files may be read"
    }
    if {![file readable $path]} { error "missing kit file $path" }
    return $path
}

proc pick_one {pattern} {
    set found [lsort [glob -nocomplain $pattern]]
    if {[llength $found] != 1} { error "expected one file for $pattern, found [llength $found]: $found" }
    return [refuse_foreign_flavour [lindex $found 0]]
}

# ============================================================================
# Liberty by corner
# ============================================================================

# SIMPLE at FF ships two dates. The 211120 release is the one read at every other corner and by
# the sign-off timer, so it is named here.
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

array set liberty {}
foreach corner $corners {
    set liberty($corner) {}
    foreach flavour $flavours {
        foreach group $groups {
            set vt [dict get $vt_names $flavour]
            set source [pick_one [file join $lib_dir "asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib*"]]
            set target [file join $setup_dir lib [file rootname [file tail $source]]]
            if {[file extension $source] ne ".gz"} { set target [file join $setup_dir lib [file tail $source]] }
            if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
                if {[file extension $source] eq ".gz"} {
                    exec gzip -dc $source > $target
                } else {
                    file copy -force $source $target
                }
            }
            lappend liberty($corner) [refuse_foreign_flavour $target]
        }
    }
}

# ============================================================================
# Cell names from Liberty
# ============================================================================

proc liberty_cells {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}

set all_cells {}
foreach path $liberty(SS) {
    foreach {match name} [liberty_cells $path] { lappend all_cells $name }
}
set all_cells [lsort -unique $all_cells]

proc cells_matching {pattern} {
    return [lsearch -all -inline -regexp $::all_cells $pattern]
}

set clock_gates  [cells_matching {^ICGx[0-9p]+(DC)?_ASAP7_75t_[RL]$}]
set scan_flops   [cells_matching {^SDFHx[0-9]_ASAP7_75t_[RL]$}]
set plain_flops  [cells_matching {^DFFHQNx[0-9]_ASAP7_75t_[RL]$}]
set tree_buffers [cells_matching {^BUFx([4-9]|1[0-9]|24)f?_ASAP7_75t_L$}]
set hold_cells   [cells_matching {^(HB[1-4]xp67|BUFx2)_ASAP7_75t_[RL]$}]

# Each plain flop maps onto the scan flop of the same drive and flavour.
set scan_map {}
foreach flop $plain_flops {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $flop -> drive flavour
    set twin "SDFHx${drive}_ASAP7_75t_$flavour"
    if {$twin ni $scan_flops} { error "$flop has no scan twin" }
    dict set scan_map $flop $twin
}

# ============================================================================
# Cells kept out of mapping and repair
# ============================================================================

# DFFHQx4 is what Yosys picks for every flop, and it has no scan twin. The weakest gates
# (xp33, xp25, xp2) are too slow at SS to be worth their area.
set dont_use_common {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFLQNx*_ASAP7_75t_*
    SDFLx*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    *xp33_ASAP7_75t_*
    *xp25_ASAP7_75t_*
    *xp2_ASAP7_75t_*
}

# Synthesis also leaves out the scan flops (swapped in later) and the clock gates (instantiated
# in the RTL). The delay cells are kept for hold repair alone, since repair_design would
# otherwise use them as slow repeaters.
set dont_use_place [concat $dont_use_common {
    HB*xp67_ASAP7_75t_*
}]
set dont_use_synth [concat $dont_use_place {
    SDFHx*_ASAP7_75t_*
    ICGx*_ASAP7_75t_*
}]

foreach pattern [concat $dont_use_synth] {
    set regex "^[string map {* .*} $pattern]$"
    if {![llength [cells_matching $regex]]} { error "don't-use pattern $pattern matches no cell" }
}

# ============================================================================
# LEF and GDS
# ============================================================================

set tech_lef  [pick_one [file join $kit_dir lef asap7_tech_1x_201209.lef]]
set cell_lefs {}
set cell_gds  {}
foreach flavour $flavours {
    lappend cell_lefs [pick_one [file join $kit_dir lef "asap7sc7p5t_28_${flavour}_1x_220121a.lef"]]
    lappend cell_gds  [pick_one [file join $kit_dir gds "asap7sc7p5t_28_${flavour}_220121a.gds"]]
}

set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs [pick_one [file join $kit_dir lef $macro.lef]]
    lappend macro_libs [pick_one [file join $lib_dir $macro.lib]]
}

# ============================================================================
# Output
# ============================================================================

set output [open [file join $setup_dir cells.tcl] w]
puts $output "# generated by flow/scripts/cell_lists.tcl from $kit_dir"
foreach {name value} [list \
        kit_dir        $kit_dir \
        lib_ss         $liberty(SS) \
        lib_tt         $liberty(TT) \
        lib_ff         $liberty(FF) \
        macro_libs     $macro_libs \
        tech_lef       $tech_lef \
        cell_lefs      $cell_lefs \
        macro_lefs     $macro_lefs \
        cell_gds       $cell_gds \
        clock_gates    $clock_gates \
        scan_flops     $scan_flops \
        scan_map       $scan_map \
        tree_buffers   $tree_buffers \
        hold_cells     $hold_cells \
        dont_use_synth [concat {*}$dont_use_synth] \
        dont_use_place [concat {*}$dont_use_place] \
        tap_cell       TAPCELL_ASAP7_75t_R \
        tie_high       {TIEHIx1_ASAP7_75t_R H} \
        tie_low        {TIELOx1_ASAP7_75t_R L} \
        site           asap7sc7p5t] {
    puts $output [format "set %-15s %s" $name [list $value]]
}
close $output

# Re-read what was written, in case a list was assembled from another source.
set channel [open [file join $setup_dir cells.tcl] r]
set written [read $channel]
close $channel
foreach path [regexp -all -inline {[^\s\{\}]+\.(?:lib|lef|gds)} $written] { refuse_foreign_flavour $path }

puts "cell lists: [llength $all_cells] cells in RVT and LVT, [llength $clock_gates] clock gates,\
      [llength $scan_flops] scan flops, [llength $tree_buffers] tree buffers"
