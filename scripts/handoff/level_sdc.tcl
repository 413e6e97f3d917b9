# ============================================================================
# level_sdc.tcl : a mode's constraints written out resolved
# ============================================================================

source [file join [file dirname [info script]] design.tcl]

set source_sdc $::env(HANDOFF_SOURCE_SDC)
set out_sdc    $::env(HANDOFF_SDC)

# The constraints take the port budgets from the mean clock arrival once the
# tree is built, as at sign-off. With every corner loaded, the reference
# register is the one nearest the mean at all of them.
set ::clock_tree_built 1
read_checked_sdc $source_sdc
set_propagated_clock [all_clocks]

checked [list write_sdc -no_timestamp -digits 6 $out_sdc]

# The writer names the library of each driving cell, which is the first
# corner's. Without the name each corner's session takes its own library's
# cell, as the source constraints do.
set channel [open $out_sdc]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell .*?)-library \S+ } $text {\1} text]
set channel [open $out_sdc w]
puts $channel "# $level, resolved from $source_sdc, which gives the reason for each exception"
puts -nonewline $channel $text
close $channel

# Slacks of the source constraints, which the written file must give again
set channel [open $::env(HANDOFF_FIGURES) w]
foreach {corner setup hold} [corner_slacks] {
  puts $channel [format "%s %.6f %.6f" $corner $setup $hold]
}
close $channel

puts "handoff: $out_sdc from $source_sdc, $count driving cells without a library"
