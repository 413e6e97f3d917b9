# ============================================================================
# scan_chain_end_partition_pin.tcl : top whose chain ends on a pin driver
# ============================================================================

# The last flop of the top's first own chain is made to drive a partition
# input in place of that input's own driver.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

# Last flop of the first chain that the stitch lists
set chains [open $::env(CHAINS)]
set first ""
set name ""
while {[gets $chains line] >= 0} {
  lassign [split $line " "] index flop
  if {$first eq ""} {
    set first $index
  }
  if {$index eq $first} {
    set name $flop
  }
}
close $chains
set last [$block findInst $name]
if {$last eq "NULL"} {
  set last [$block findInst [string map {\\ {}} $name]]
}
if {$last eq "NULL"} {
  puts "no flop $name"
  exit 1
}

# First partition input pin, moved onto that flop's output
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set pin [$inst findITerm {cfg_data[0]}]
    break
  }
}
if {$pin eq "" || $pin eq "NULL"} {
  puts "no partition pin cfg_data\[0\]"
  exit 1
}
$pin disconnect
$pin connect [[$last findITerm Q] getNet]
puts "moved [[$pin getInst] getName]/cfg_data\[0\] onto [$last getName]"

write_def $::env(BAD_DEF)
exit 0
