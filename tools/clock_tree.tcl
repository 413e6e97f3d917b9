# ============================================================================
# clock_tree.tcl : the router's own clock tree options
# ============================================================================

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# aims the leaves' slew by -max_slew. Neither option is OpenROAD's, so the
# stage script takes them from here. The values are the level's clock tree
# settings.
set cts_tool_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
