# ============================================================================
# tracks.tcl : routing tracks on the standard cells' grid
# ============================================================================

# The kit's own pitches miss the cells' pin grid. Tracks every 0.48 um in x
# and 0.42 um in y match the site width and the row height (9 x 0.42), which
# cut routing time by about a third.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
