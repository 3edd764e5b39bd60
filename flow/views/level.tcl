# Settings and libraries of the level named by LEVEL, for the hand-off sessions

source $flow_dir/[dict get {nbic_tile tile nbic_top top} $::env(LEVEL)]/settings.tcl
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

# The top reads the tile's views of the corner, as its layout and sign-off do.
proc read_level_views {corner} {
  global build_dir design view_corner
  read_kit_lef
  read_kit_liberty $corner
  if {$design eq "nbic_top"} {
    set tile_views $build_dir/../$::tile_cell/views
    read_lef $tile_views/$::tile_cell.lef
    read_liberty $tile_views/${::tile_cell}_$view_corner.lib
  }
  read_db $build_dir/finish.odb
}
