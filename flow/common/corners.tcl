# ============================================================================
# corners.tcl : slow and fast libraries for repair and reports
# ============================================================================

# Setup is repaired at the slow corner and hold at both, so every stage from
# the clock tree on loads the two corners, SRAM views included. The corners
# must exist before any library is read, so this comes ahead of setup.tcl,
# whose own library list is left empty for these stages.

set timing_corners {slow fast}
define_corners {*}$timing_corners

foreach corner $timing_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

source flow/common/setup.tcl
