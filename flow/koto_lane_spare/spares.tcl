# ============================================================
# spares.tcl
# Lane spare clusters, keep-outs and reach
# ============================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $units}}] \
  core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------
# The launch column, and beside it a band as wide as the tx_clk tree,
# whose buffers stand within 1.1 um west of the column from the tx_clk
# port up to the clock mux (lane-final-7). The band is twice that, for
# the legalizer's spread, and runs from the core's foot to the column's
# top. The port strips hold each port's buffer at its pin.
set column [[$block findRegion launch_column] getBoundaries]
set column_box [lindex $column 0]
set column_x0 [expr {double([$column_box xMin]) / $units}]
set column_y1 [expr {double([$column_box yMax]) / $units}]
set tree_band 2.2
set port_strip 3.0

set spare_keepouts [list \
  "launch column and tx_clk band" [list [expr {$column_x0 - $tree_band}] $core_y0 $core_x1 $column_y1] \
  "west port strip" [list $core_x0 $core_y0 [expr {$core_x0 + $port_strip}] $core_y1] \
  "east port strip" [list [expr {$core_x1 - $port_strip}] $core_y0 $core_x1 $core_y1]]

# ------------------------------------------------------------
# Grid
# ------------------------------------------------------------
# One area, the whole core, at a 15 um pitch: six columns and six rows
set spare_areas [list core [list $core_x0 $core_y0 $core_x1 $core_y1] 15.0]
set spare_reach 20.0

source $::env(KOTO_ROOT)/flow/common/spare_cells.tcl
