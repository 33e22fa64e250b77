# ----------------------------------------------------------------------------
# regfile_place.tcl
# Register file registers placed as an entry-by-bit array
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each bit takes one row of entry flops and three rows for its data muxes,
# read gates and read trees
set rows_per_bit 4

# ----------------------------------------------------------------------------
# Registers by role
# ----------------------------------------------------------------------------

# Entry flops keep their bit index. Where an entry is split into groups
# (g_group[j].value[k]), bit = j * group size + k.
set entry_flops {}
set operands    {}
set controls    {}
set group_size  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_regfile.* $name] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set clean [string map {\\ {}} $name]
  if {[regexp {^u_regfile\.g_entry\[(\d+)\]\.(?:g_group\[(\d+)\]\.)?value\[(\d+)\]} $clean -> entry group bit]} {
    lappend entry_flops [list $inst $entry $group $bit]
    if {$group ne ""} {
      set group_size [expr {max($group_size, $bit + 1)}]
    }
  } elseif {[regexp {^u_regfile\.read(\d+)_data\[(\d+)\]} $clean -> port bit]} {
    lappend operands [list $inst $port $bit]
  } else {
    lappend controls $inst
  }
}
if {[llength $entry_flops] == 0 || [llength $operands] == 0} {
  utl::error FLW 950 "Register file plan: no entry flops or operand registers found"
}

set flop_of {}
set entries 0
set bits    0
foreach item $entry_flops {
  lassign $item inst entry group bit
  if {$group ne ""} {
    set bit [expr {$group * $group_size + $bit}]
  }
  dict set flop_of $inst [list $entry $bit]
  set entries [expr {max($entries, $entry + 1)}]
  set bits    [expr {max($bits, $bit + 1)}]
}
set half [expr {($bits + 1) / 2}]

# ----------------------------------------------------------------------------
# Entry and bits of each control register
# ----------------------------------------------------------------------------

# A clock gate reaches its entry's flops at once and a write select through
# the data mux. A read select meets them at the read gates that it drives.
proc entry_flops_near {inst flop_of fanout_limit} {
  set found {}
  set frontier [list $inst]
  for {set depth 1} {$depth <= 3} {incr depth} {
    set following {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {$depth > 1 && [llength [$net getITerms]] > $fanout_limit} {
          continue
        }
        foreach load [$net getITerms] {
          set next [$load getInst]
          if {![$load isInputSignal] || $next eq $cell || [[$load getMTerm] getName] in {SCD SCE}} {
            continue
          }
          if {[dict exists $flop_of $next]} {
            lappend found [dict get $flop_of $next]
            continue
          }
          lappend following $next
          if {$depth > 1} {
            continue
          }
          foreach side [$next getITerms] {
            if {![$side isInputSignal] || [$side getNet] eq "NULL"} {
              continue
            }
            foreach driver [[$side getNet] getITerms] {
              if {[$driver isOutputSignal] && [dict exists $flop_of [$driver getInst]]} {
                lappend found [dict get $flop_of [$driver getInst]]
              }
            }
          }
        }
      }
    }
    set frontier [lsort -unique $following]
  }
  return [lsort -unique $found]
}

# Controls whose flops lie on both sides of the middle go to the control band
# between the halves, the others to the bit row nearest their flops
set wide  {}
set local {}
set loose 0
foreach inst $controls {
  set reached [entry_flops_near $inst $flop_of [expr {2 * $bits + 8}]]
  if {[llength $reached] == 0} {
    incr loose
    continue
  }
  set votes {}
  foreach pair $reached {
    dict incr votes [lindex $pair 0]
  }
  set entry [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set low  $bits
  set high -1
  set sum  0
  set count 0
  foreach pair $reached {
    lassign $pair reached_entry bit
    if {$reached_entry == $entry} {
      set low  [expr {min($low, $bit)}]
      set high [expr {max($high, $bit)}]
      incr sum $bit
      incr count
    }
  }
  if {$low < $half && $high >= $half} {
    dict lappend wide $entry $inst
  } else {
    dict lappend local $entry [list $inst [expr {round(double($sum) / $count)}]]
  }
}

set band_slots 0
dict for {entry cells} $wide {
  set band_slots [expr {max($band_slots, [llength $cells])}]
}
set band_rows [expr {max(0, 2 * $band_slots - 1)}]

# ----------------------------------------------------------------------------
# Array outline
# ----------------------------------------------------------------------------

# Entries are columns and bits are rows, so the read trees and write buses of
# a bit run along its rows to the operand registers at the two ends. The
# array fills the east end of the fft region, which leaves the west part to
# the butterfly and the window and puts the drain port against the power
# stage.

set region [$block findRegion fft]
if {$region eq "NULL"} {
  utl::error FLW 951 "Register file plan: no fft region"
}
set boxes [$region getBoundaries]
set east_box [lindex $boxes 0]
foreach box $boxes {
  if {[$box xMax] > [$east_box xMax]} {
    set east_box $box
  }
}

set row       [lindex [$block getRows] 0]
set site      [[$row getSite] getWidth]
set row_pitch [[$row getSite] getHeight]
set origin_x  [lindex [$row getOrigin] 0]
set origin_y  [lindex [$row getOrigin] 1]
set pitch 0
foreach item $entry_flops {
  set pitch [expr {max($pitch, [[[lindex $item 0] getMaster] getWidth])}]
}
set pitch [expr {(($pitch + $site - 1) / $site) * $site}]

# One column of operand registers at each end
set columns     [expr {$entries + 2}]
set array_rows  [expr {$bits * $rows_per_bit + $band_rows}]
set width       [expr {$columns * $pitch}]
set height      [expr {$array_rows * $row_pitch}]
set array_x0    [expr {$origin_x + (([$east_box xMax] - $width - $origin_x) / $site) * $site}]
set spare       [expr {([$east_box yMax] - [$east_box yMin] - $height) / 2}]
set array_y0    [expr {$origin_y + (([$east_box yMin] + $spare - $origin_y + $row_pitch - 1) / $row_pitch) * $row_pitch}]
set array_x1    [expr {$array_x0 + $width}]
set array_y1    [expr {$array_y0 + $height}]
if {$spare < 0} {
  utl::error FLW 952 "Register file plan: array of $array_rows rows is taller than the region"
}
foreach {x y} [list $array_x0 $array_y0 $array_x1 $array_y0 $array_x0 $array_y1 $array_x1 $array_y1] {
  set inside 0
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    utl::error FLW 953 "Register file plan: array corner ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is outside the region"
  }
}

set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set layout [dict create x0 $array_x0 y0 $array_y0 pitch $pitch row_pitch $row_pitch orients $orients]

# Bits 0 to half-1 below the control band, the rest above it
set flop_row {}
for {set bit 0} {$bit < $bits} {incr bit} {
  dict set flop_row $bit [expr {$bit * $rows_per_bit + ($bit >= $half ? $band_rows : 0)}]
}

# FIRM holds a cell through global placement and marks it for release after
proc hold_at {inst column row layout} {
  set y [expr {[dict get $layout y0] + $row * [dict get $layout row_pitch]}]
  $inst setOrient [dict get $layout orients $y]
  $inst setLocation [expr {[dict get $layout x0] + $column * [dict get $layout pitch]}] $y
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Entry flops
# ----------------------------------------------------------------------------

dict for {inst position} $flop_of {
  lassign $position entry bit
  hold_at $inst [expr {$entry + 1}] [dict get $flop_row $bit] $layout
}

# ----------------------------------------------------------------------------
# Operand registers
# ----------------------------------------------------------------------------

# Ports that feed the butterfly take the west end, the others the east end
set sides {}
foreach item $operands {
  lassign $item inst port bit
  set side east
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    foreach load [[$q getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "SCD" && [string match u_butterfly* [[$load getInst] getName]]} {
        set side west
      }
    }
  }
  if {$side eq "west" || ![dict exists $sides $port]} {
    dict set sides $port $side
  }
}
set west_ports [lsort -integer [dict keys [dict filter $sides value west]]]
set east_ports [lsort -integer [dict keys [dict filter $sides value east]]]
foreach item $operands {
  lassign $item inst port bit
  if {[dict get $sides $port] eq "west"} {
    set column 0
    set rank  [lsearch $west_ports $port]
    set count [llength $west_ports]
  } else {
    set column [expr {$columns - 1}]
    set rank  [lsearch $east_ports $port]
    set count [llength $east_ports]
  }
  if {$count > $rows_per_bit} {
    utl::error FLW 954 "Register file plan: $count operand ports on one side"
  }
  hold_at $inst $column [expr {[dict get $flop_row $bit] + $rank * $rows_per_bit / $count}] $layout
}

# ----------------------------------------------------------------------------
# Control registers and clock gates
# ----------------------------------------------------------------------------

# Band cells take every other row, to leave room for the decode logic
dict for {entry cells} $wide {
  set slot 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    hold_at $inst [expr {$entry + 1}] [expr {$half * $rows_per_bit + 2 * $slot}] $layout
    incr slot
  }
}

# Local cells take the middle logic row of the nearest free bit
set logic_row [expr {$rows_per_bit / 2}]
set used {}
dict for {entry cells} $local {
  set taken {}
  foreach item [lsort -index 1 -integer $cells] {
    lassign $item inst bit
    for {set step 0} {$step < 2 * $bits} {incr step} {
      set candidate [expr {$bit + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
      if {$candidate >= 0 && $candidate < $bits && $candidate ni $taken} {
        break
      }
    }
    lappend taken $candidate
    set row [expr {[dict get $flop_row $candidate] + $logic_row}]
    hold_at $inst [expr {$entry + 1}] $row $layout
    dict set used [expr {$entry + 1}],$row 1
  }
}

# ----------------------------------------------------------------------------
# Read gates
# ----------------------------------------------------------------------------

# Left to the placer, the gates that AND an entry flop with a read select
# gather at the select or at the operand register, up to 735 um from the
# flop. Each gate goes in a free row above its flop instead, ordered by the
# select register that it shares, so every read tree starts at the flops.
set read_gates 0
dict for {inst position} $flop_of {
  lassign $position entry bit
  set q_net [[$inst findITerm Q] getNet]
  set gates {}
  foreach load [$q_net getITerms] {
    set gate [$load getInst]
    if {![$load isInputSignal] || [[$gate getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    set partner ""
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $q_net} {
        foreach driver [[$pin getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set partner [[$driver getInst] getName]
          }
        }
      }
    }
    lappend gates [list $gate $partner]
  }
  set column [expr {$entry + 1}]
  set row    [dict get $flop_row $bit]
  foreach item [lsort -index 1 $gates] {
    incr row
    while {[dict exists $used $column,$row]} {
      incr row
    }
    if {$row >= [dict get $flop_row $bit] + $rows_per_bit} {
      break
    }
    hold_at [lindex $item 0] $column $row $layout
    incr read_gates
  }
}

set band_count  [llength [concat {*}[dict values $wide]]]
set local_count [llength [concat {*}[dict values $local]]]
utl::info FLW 955 [format "Register file plan: %d x %d array at (%.2f, %.2f) to (%.2f, %.2f) um, %d entry flops, %d operand registers, %d band and %d local controls, %d read gates, %d controls left to the placer" \
  $entries $bits [expr {$array_x0 / double($dbu)}] [expr {$array_y0 / double($dbu)}] \
  [expr {$array_x1 / double($dbu)}] [expr {$array_y1 / double($dbu)}] \
  [llength $entry_flops] [llength $operands] $band_count $local_count $read_gates $loose]
