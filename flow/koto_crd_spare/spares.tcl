# ============================================================
# spares.tcl
# Top spare clusters, keep-outs and reach
# ============================================================

source $::env(KOTO_FLOORPLAN_TCL)

# ------------------------------------------------------------
# Areas
# ------------------------------------------------------------
# The top's logic stands in the west strip, the two pin channels and the
# crossbar column, each a column of clusters at about 40 um. The crossbar
# column takes 40.4 um, so that one column of clusters spans its 40.3 um.
# The east strip holds only the lanes' port buffers, in a column 2 um
# inside the die edge, over 100 um from the crossbar column, so its own
# column of clusters stands west of the buffers at 60 um.
set spare_areas [list \
  west_strip      $::floorplan(west_strip)      40.0 \
  pin_channel_0   $::floorplan(pin_channel,0)   40.0 \
  pin_channel_1   $::floorplan(pin_channel,1)   40.0 \
  crossbar        $::floorplan(crossbar)        40.4 \
  east_strip      $::floorplan(east_strip)      60.0]
set spare_reach 45.0

# ------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------
# The port strips, where each port's buffer stands at its pin: the east
# buffers set the stream's launch window at the top's pins.
lassign $::floorplan(west_strip) west_x0 west_y0 west_x1 west_y1
lassign $::floorplan(east_strip) east_x0 east_y0 east_x1 east_y1
set port_strip 4.0
set east_buffers 7.0
set spare_keepouts [list \
  "west port strip" [list $west_x0 $west_y0 [expr {$west_x0 + $port_strip}] $west_y1] \
  "east port buffers" [list [expr {$east_x1 - $east_buffers}] $east_y0 $east_x1 $east_y1]]

source $::env(KOTO_ROOT)/flow/common/spare_cells.tcl
