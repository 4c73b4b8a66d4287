# ----------------------------------------------------------------------
# keepout.tcl
# Closes M6 over the keep-out after the grid
# ----------------------------------------------------------------------

lassign $::env(FLOORPLAN_KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
  [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
  [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]
