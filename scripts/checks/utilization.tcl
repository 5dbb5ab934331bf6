# ----------------------------------------------------------------------------
# utilization.tcl - final utilization, outline and placed cell count
# ----------------------------------------------------------------------------

set utilization_target 0.52
set utilization_margin 0.02
# The requirements ask for about 50,000 standard cells as placed.
set cell_target        50000
set cell_margin        0.10
set macro_count        9

source flow/settings.tcl
set database $::env(CHECK_DB)

proc verdict {status figures} {
    puts "CHECK utilization $status $figures"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![file exists $database]} { verdict FAIL "could not run: missing $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { verdict FAIL "could not run: $database holds no block" }

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc box_area {box} { return [expr {[um [$box dx]] * [um [$box dy]]}] }

# ============================================================================
# Areas by kind
# ============================================================================

# Decap cells fill gaps after placement, so they count with fill.
set counts [dict create cells 0 taps 0 fill 0 macros 0]
set areas  [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^TAPCELL} $name]} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } else {
        set kind cells
    }
    if {![$inst isPlaced]} { verdict FAIL "could not run: [$inst getName] is not placed" }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [box_area $core]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {$used / $core_area}]
set outline_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set placed [dict get $counts cells]

# ============================================================================
# Report
# ============================================================================

puts "utilization of $database"
puts [format "%-22s %12s %12s" figure value target]
puts [format "%-22s %12.1f" core_area_um2 $core_area]
puts [format "%-22s %12.1f" cell_area_um2 [dict get $areas cells]]
puts [format "%-22s %12.1f" tap_area_um2 [dict get $areas taps]]
puts [format "%-22s %12.1f" macro_area_um2 [dict get $areas macros]]
puts [format "%-22s %12.1f" fill_area_um2 [dict get $areas fill]]
puts [format "%-22s %12.2f %12s" utilization_pct [expr {100.0 * $utilization}] \
          [format "%.0f +- %.0f" [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]]
puts [format "%-22s %12s %12s" outline_um [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]] ""]
puts [format "%-22s %12.4f %12s" outline_ratio $outline_ratio [format "%.2f +- %.2f" $aspect_target $aspect_tolerance]]
puts [format "%-22s %12.4f" core_ratio $core_ratio]
puts [format "%-22s %12d %12s" placed_cells $placed [format "%d +- %.0f%%" $cell_target [expr {100 * $cell_margin}]]]
puts [format "%-22s %12d" taps [dict get $counts taps]]
puts [format "%-22s %12d" fill_and_decap [dict get $counts fill]]
puts [format "%-22s %12d %12d" macros [dict get $counts macros] $macro_count]

set failures {}
if {abs($utilization - $utilization_target) > $utilization_margin} {
    lappend failures [format "utilization %.1f%% off the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
}
if {abs($outline_ratio - $aspect_target) > $aspect_tolerance} {
    lappend failures [format "outline ratio %.3f off %.2f" $outline_ratio $aspect_target]
}
if {abs($placed - $cell_target) > $cell_margin * $cell_target} {
    lappend failures "$placed placed cells against $cell_target"
}
if {[dict get $counts macros] != $macro_count} {
    lappend failures "[dict get $counts macros] macros, planned $macro_count"
}
foreach failure $failures { puts "utilization: $failure" }
verdict [expr {[llength $failures] ? "FAIL" : "PASS"}] \
    [format "utilization %.1f%%, outline %.3f to 1, %d placed cells, %d macros" \
         [expr {100 * $utilization}] $outline_ratio $placed [dict get $counts macros]]
