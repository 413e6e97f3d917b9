# ============================================================================
# regions.tcl : units guided into placement regions
# ============================================================================

# Cells named after a unit take that unit's region. The unnamed logic
# between registers takes the region of the nearest named cell, found by
# walking the netlist outwards. Nets wider than the limit (clock, reset,
# scan enable) are not walked, since they join everything.
proc label_by_unit {region_units {widest_net 24}} {
  set block [ord::get_db_block]
  set labels [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    dict for {region units} $region_units {
      if {$unit in $units} {
        dict set labels $inst $region
        lappend frontier $inst
        break
      }
    }
  }

  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set region [dict get $labels $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $widest_net} {
          continue
        }
        foreach neighbour_term [$net getITerms] {
          set neighbour [$neighbour_term getInst]
          if {![dict exists $labels $neighbour]} {
            dict set labels $neighbour $region
            lappend next $neighbour
          }
        }
      }
    }
    set frontier $next
  }

  # Cells that no walk reaches join the first region.
  set first [lindex [dict keys $region_units] 0]
  foreach inst [$block getInsts] {
    if {![dict exists $labels $inst] && ![[$inst getMaster] isBlock]} {
      dict set labels $inst $first
    }
  }
  return $labels
}

# Standard-cell area of each region's cells
proc region_areas {labels} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set areas [dict create]
  dict for {inst region} $labels {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $areas $region]} {
      set area [expr {$area + [dict get $areas $region]}]
    }
    dict set areas $region $area
  }
  return $areas
}

# Makes an exclusive region of boxes in microns and puts its cells in it.
proc create_region {name boxes labels} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  dict for {inst inst_region} $labels {
    if {$inst_region eq $name && ![[$inst getMaster] isBlock]} {
      $region addInst $inst
    }
  }
  return $region
}

# The regions guide global placement alone. Repair buffers join no region,
# so the regions go before repair and legalization.
proc remove_regions {} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}
