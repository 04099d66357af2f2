# ROUTING TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Every third M7 track is left out of the grid and so of the top's routing.
# Those tracks are kept for chip nets that pass over the block.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
make_tracks M7 -x_offset 0.016 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064

