# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set clk_chains 7
set band       [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Net reached from a net through buffers, as buffer_ports leaves it
proc past_buffers {net} {
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        set next [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

# A synchronizer's first stage (its Q net is named meta) is stitched just
# ahead of its second stage, so it feeds that flop alone and never ends a chain
set units {}
set second_stages {}
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $q eq "NULL"} {
    continue
  }
  if {[regexp {(^|[./])meta$} [[$q getNet] getName]]} {
    foreach load [[$q getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict set second_stages [[$load getInst] getName] [list $inst [$load getInst]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])meta$} [[[$inst findITerm Q] getNet] getName]]} {
    continue
  }
  if {[dict exists $second_stages $name]} {
    set members [dict get $second_stages $name]
  } else {
    set members [list $inst]
  }
  set domain [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend units $domain [list $row $along $members]
}

if {[lsort [dict keys $units]] ne {clk ring_clk}} {
  utl::error FLW 910 "Scan flops in unexpected clock domains: [dict keys $units]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Serpentine bands from south to north, cut into balanced chains
proc ordered_flops {units} {
  set flops {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set core_flops [ordered_flops [dict get $units clk]]
set chains {}
set count [llength $core_flops]
set first 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  # Keep a synchronizer pair within one chain
  while {$last + 1 < $count && [regexp {(^|[./])meta$} [[[[lindex $core_flops $last] findITerm Q] getNet] getName]]} {
    incr last
  }
  lappend chains [lrange $core_flops $first $last]
  set first [expr {$last + 1}]
}
lappend chains [ordered_flops [dict get $units ring_clk]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set scan_enable [past_buffers [[$block findBTerm scan_en] getNet]]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [past_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]

  # The placeholder that passes scan_in to scan_out takes the chain's tail
  set placeholders {}
  foreach iterm [$scan_in getITerms] {
    if {[$iterm isInputSignal]} {
      lappend placeholders $iterm
    }
  }
  if {![llength $placeholders]} {
    utl::error FLW 911 "scan_in\[$chain\] reaches no placeholder for the chain's tail"
  }

  set previous $scan_in
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$q getNet]
  }

  foreach iterm $placeholders {
    $iterm disconnect
    $iterm connect $previous
  }
  utl::info FLW 912 "Scan chain $chain: [llength $flops] flops"
}
