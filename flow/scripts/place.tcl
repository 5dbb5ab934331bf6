# ----------------------------------------------------------------------------
# place.tcl - timing-driven placement, repair and legalisation
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/report.tcl

read_db $build_dir/floorplan.odb
read_constraints
set_parasitics
foreach pattern $dont_use_place {
    set_dont_use [get_lib_cells $pattern]
}
check_constraints

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density
release_lane_regions

# ============================================================================
# Electrical and timing repair
# ============================================================================

estimate_parasitics -placement
repair_design

# Setup repair is left to the next stage by default, since it takes hours while the netlist
# misses the period by more than a few hundred ps.
if {$place_repair_timing} {
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
}

# ============================================================================
# Legalisation
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_supplies
check_macros
check_constraints

# ============================================================================
# Database and report
# ============================================================================

write_db $build_dir/place.odb
stage_report place
layout_image place
