# ============================================================================
# feedthroughs.tcl : repeater drive between scan ports and partitions
# ============================================================================

# The partitions' scan pins are wired straight to the top's scan ports, up to
# 2.6 mm away. The top's repair times such a path through the partition's
# view, with the partition's own slack behind the pin, so it can leave
# sg13g2_buf_1 repeaters with 1 ns slews there, and the top's side of the
# scan budget (5.3 ns from the mean arrival) goes over. Every repeater of
# feedthrough_weak on these paths is swapped to feedthrough_repeater. Hold
# buffers keep their cells, since their delay is wanted.

# Buffers from an input port's net to a partition pin, or from a partition
# pin to an output port's net
proc feedthrough_path {net direction} {
  set buffers {}
  set reached 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set following {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "in" && [$iterm isInputSignal]} {
          if {[[$inst getMaster] isBlock]} {
            set reached 1
          } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend following [[$inst findITerm X] getNet]
          }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
          if {[[$inst getMaster] isBlock]} {
            set reached 1
          } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend following [[$inst findITerm A] getNet]
          }
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $following NULL]
  }
  return [expr {$reached ? $buffers : {}}]
}

proc upsize_feedthroughs {stage} {
  set block  [ord::get_db_block]
  set strong [[ord::get_db] findMaster $::feedthrough_repeater]
  set swapped 0
  set paths 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    regsub {\[[0-9]+\]$} $name {} bus
    if {![dict exists $::feedthrough_ports $bus]} {
      continue
    }
    set direction [dict get $::feedthrough_ports $bus]
    set buffers [feedthrough_path $net $direction]
    if {[llength $buffers] > 0} {
      incr paths
    }
    foreach inst $buffers {
      if {[[$inst getMaster] getName] in $::feedthrough_weak && ![string match hold* [$inst getName]]} {
        $inst swapMaster $strong
        incr swapped
      }
    }
  }
  puts "feedthroughs: $stage, $paths paths to partition pins, $swapped repeaters swapped to $::feedthrough_repeater"
}
