# ----------------------------------------------------------------------------
# place_global.tcl - quick global placement and legalization for CI
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/report.tcl

read_db $build_dir/floorplan.odb
read_constraints
set_parasitics
check_constraints

# The grid is judged on the legal floorplan rows, since unlegalized cells sit off their rails.
check_supplies

# ============================================================================
# Global placement
# ============================================================================

# Wirelength-driven only: CI judges constraints, macros, supplies and the floorplan here, not
# timing, and the timing-driven placement of the place stage takes four times as long.
global_placement -density $place_density
release_lane_regions

# ============================================================================
# Legalization
# ============================================================================

# The floorplan check judges keep-outs on legal rows, so the cells are legalized without repair.
detailed_placement
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

estimate_parasitics -placement
check_macros
check_constraints

write_db $build_dir/place_global.odb
stage_report place_global
