# ----------------------------------------------------------------------------
# group_buffer_place.tcl
# Repair buffers moved back beside their group
# ----------------------------------------------------------------------------

# Timing-driven global placement keeps the buffers that its repair inserts,
# but they join no group, so the placer pushes them out of the region that
# holds their driver and loads. A buffer or inverter whose pins all meet
# cells of one group is moved to the median of those pins. Chains of such
# buffers are resolved over a few passes.

if {![info exists ::env(RFIX_GROUP_BUFFERS)] || !$::env(RFIX_GROUP_BUFFERS)} {
  return
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Buffers of one group
# ----------------------------------------------------------------------------

proc single_stage {inst} {
  set inputs  0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set candidates {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED" && [single_stage $inst]} {
    dict set candidates $inst 1
  }
}

# A candidate belongs to a group when every other cell on its nets is in
# that group or is a candidate that belongs to it
set owner {}
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  dict for {inst unused} $candidates {
    if {[dict exists $owner $inst]} {
      continue
    }
    set group ""
    set valid 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set valid 0
        break
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[$cell getGroup] ne "NULL"} {
          set name [[$cell getGroup] getName]
        } elseif {[dict exists $owner $cell]} {
          set name [dict get $owner $cell]
        } elseif {[dict exists $candidates $cell]} {
          set name "?"
        } else {
          set valid 0
          break
        }
        if {$group eq "" || $group eq "?"} {
          set group $name
        } elseif {$name ne "?" && $name ne $group} {
          set valid 0
        }
      }
      if {!$valid} {
        break
      }
    }
    if {$valid && $group ne "" && $group ne "?"} {
      dict set owner $inst $group
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# ----------------------------------------------------------------------------
# Median placement
# ----------------------------------------------------------------------------

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set moved    0
set distance 0.0
set dbu      [$block getDbUnitsPerMicron]
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {inst group} $owner {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {[median $xs] - $width / 2}]
    set y [expr {[median $ys] - $height / 2}]
    lassign [$inst getLocation] old_x old_y
    if {$pass == 0} {
      set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
      incr moved
    }
    $inst setLocation $x $y
  }
}

utl::info FLW 957 [format "Group buffers moved to their pins: %d of %d ungrouped buffers, mean move %.1f um" \
  $moved [dict size $candidates] [expr {$moved ? $distance / $moved / $dbu : 0.0}]]
