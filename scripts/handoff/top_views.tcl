# ============================================================================
# top_views.tcl : timing view of rap_top at one corner
# ============================================================================

# One corner per session: with several corners loaded, every view takes the
# slow corner's clock-to-output and hides hold misses in the chip.

source [file join [file dirname [info script]] design.tcl]

if {[llength $corners] != 1} {
  handoff_failed "a timing view is written one corner a session"
}
set corner $corners

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The driving cells name the slow library, whose delay would then enter
# every arc of every corner's view. The copies leave them out, so the view
# starts at the pins. The copies live only for this session.
set source_dir [file dirname $::env(HANDOFF_SOURCE_SDC)]
set copy_dir   $::env(HANDOFF_WORK)
file delete -force $copy_dir
file mkdir $copy_dir
foreach source [glob $source_dir/*.sdc] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set channel [open $copy_dir/[file tail $source] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

# The tree is built, so the port budgets count from the mean clock arrival
# at the top's registers, as in the partition's views and at sign-off.
set ::clock_tree_built 1
read_checked_sdc $copy_dir/[file tail $::env(HANDOFF_SOURCE_SDC)]
set_propagated_clock [all_clocks]
file delete -force $copy_dir

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Library named after the file
set library [file rootname [file tail $::env(HANDOFF_LIB)]]
set mean [mean_clock_arrival clk]
lassign [corner_slacks] - setup hold
checked [list write_timing_model -corner $corner -library_name $library -cell_name $level $::env(HANDOFF_LIB)]

puts [format "handoff: %s at %s from %s, mean clock arrival %.3f ns, setup slack %.3f ns, hold slack %.3f ns" \
  [file tail $::env(HANDOFF_LIB)] $corner [file tail $::env(HANDOFF_SOURCE_SDC)] $mean $setup $hold]
