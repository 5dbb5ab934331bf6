# ----------------------------------------------------------------------------
# check_floorplan.tcl - placed database against the floorplan plan
# ----------------------------------------------------------------------------

source flow/settings.tcl

set database $build_dir/place.odb
if {[info exists ::env(FLOW_CHECK_DB)]} { set database $::env(FLOW_CHECK_DB) }
read_db $database

set block    [ord::get_db_block]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { return 1 }
    }
    return 0
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_target) > $aspect_tolerance} {
    fail [format "core ratio %.4f, planned %.2f +- %.2f" $ratio $aspect_target $aspect_tolerance]
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# ============================================================================
# Macros
# ============================================================================

set halo [ord::microns_to_dbu $macro_halo]
set boxes {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] $inst }
}
foreach {pattern row slot orientation} $macro_plan {
    set found [dict filter $macros script {name inst} {matches $name [list $pattern]}]
    if {[dict size $found] != 1} { fail "[dict size $found] macros match $pattern"; continue }
    lassign $found name inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], planned $orientation" }
    if {![$inst isFixed]} { fail "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {$row eq "north" && [$box yMax] != [$core yMax]} { fail "$name is not flush with the north edge" }
    if {$row eq "south" && [$box yMin] != [$core yMin]} { fail "$name is not flush with the south edge" }
    set keepout [$inst getHalo]
    if {$keepout eq "NULL" || [$keepout xMin] < $halo || [$keepout yMin] < $halo || [$keepout xMax] < $halo || [$keepout yMax] < $halo} {
        fail "$name has no keep-out of $macro_halo um"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { fail "$name overlaps $other" }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] / 5 != [llength $macro_plan] / 4} { fail "[llength $boxes] of [expr {[llength $macro_plan] / 4}] macros found" }

# Standard cells stay out of every macro's keep-out.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {name x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 + $halo && $x0 - $halo < [$box xMax] && [$box yMin] < $y1 + $halo && $y0 - $halo < [$box yMax]} {
            fail "[$inst getName] lies in the keep-out of $name"
        }
    }
}

set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 2} { fail "$soft soft blockages in the centre channels, planned 2" }

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
set placed 0
foreach {edge layer patterns} $pin_plan {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![matches $name $patterns]} continue
        incr placed
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set on [dict create west [expr {[$shape xMin] == [$die xMin]}] east [expr {[$shape xMax] == [$die xMax]}] \
                                    south [expr {[$shape yMin] == [$die yMin]}]]
                if {![dict get $on $edge]} { fail "$name is not on the $edge edge" }
                if {[[$shape getTechLayer] getName] ne $layer} { fail "$name is on [[$shape getTechLayer] getName], planned $layer" }
                # A macro stands in front of a pin when it lies along the pin's edge and its span
                # (with the keep-out) covers the pin.
                foreach {macro x0 y0 x1 y1} $boxes {
                    set facing [dict create south [expr {$y0 < [$core yMin] + $halo}] \
                                            west  [expr {$x0 < [$core xMin] + $halo}] \
                                            east  [expr {$x1 > [$core xMax] - $halo}]]
                    if {![dict get $facing $edge]} continue
                    if {$edge eq "south" && [$shape xMax] > $x0 - $halo && [$shape xMin] < $x1 + $halo} { fail "$name is in front of $macro" }
                    if {$edge ne "south" && [$shape yMax] > $y0 - $halo && [$shape yMin] < $y1 + $halo} { fail "$name is in front of $macro" }
                }
            }
        }
    }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
if {$placed != $signal_ports} { fail "$signal_ports signal ports, of which $placed are in the pin plan" }

# ============================================================================
# Routing layers
# ============================================================================

lassign $signal_layers bottom top
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
if {$top ne "M7"} { fail "signal layers end at $top, planned M7" }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { fail "net [$net getName] uses $layer" }
    }
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "check_floorplan: %s, ratio %.4f, utilization %.3f, %d macros, %d pins" \
          $database $ratio $utilization [expr {[llength $boxes] / 5}] $placed]
if {[llength $failures]} {
    foreach message [lrange $failures 0 19] { puts "FAIL $message" }
    puts "check_floorplan: FAILED, [llength $failures] findings"
    exit 1
}
puts "check_floorplan: PASSED"
