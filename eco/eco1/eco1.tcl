# ----------------------------------------------------------------------------
# eco1.tcl
# Metal-only ECO 1: excise bit resets to zero
# ----------------------------------------------------------------------------

set start_odb  $::env(ECO1_START)
set eco_dir    $::env(ECO1_RESULTS)
set report_dir $::env(ECO1_REPORTS)
set flow_dir   $::env(RFIX_FLOW_DIR)

file mkdir $eco_dir $report_dir
read_db $start_odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "ECO1 FAIL: $message"
  exit 1
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell pin"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names in the database escape brackets, which the queries below leave out
proc plain {name} {
  return [string map [list "\\" ""] $name]
}

proc describe {iterm} {
  set inst [$iterm getInst]
  return "[pin_name $iterm] ([master_of $inst])"
}

# ----------------------------------------------------------------------------
# Register as built
# ----------------------------------------------------------------------------

# The register resets to 1 in the released RTL. The kit's reset flop clears
# to 0, so synthesis stores the inverted bit, inverts it again for the
# detector and loads the inverted shadow bit through an OR-AND-invert gate.
set registers {}
foreach inst [$block getInsts] {
  if {[string first {u_config_ring.pending[12]} [plain [$inst getName]]] == 0} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  fail "[llength $registers] instances match u_config_ring.pending\[12\]"
}
set register [lindex $registers 0]
if {![string match sg13g2_sdfrbpq_* [master_of $register]]} {
  fail "[$register getName] is a [master_of $register], not a scan flop that resets to 0"
}

set stored_net [pin_net $register Q]
set data_net   [pin_net $register D]
set reset_net  [pin_net $register RESET_B]

set load_gate [driver_of $data_net]
set load_inst [$load_gate getInst]
if {![string match sg13g2_o21ai_* [master_of $load_inst]] || [[$load_gate getMTerm] getName] ne "Y"} {
  fail "D of [$register getName] is driven by [describe $load_gate], not an o21ai output"
}
set hold_net  [pin_net $load_inst B1]
set hold_gate [driver_of $hold_net]
set hold_inst [$hold_gate getInst]
if {![string match sg13g2_nand2_* [master_of $hold_inst]]} {
  fail "B1 of [$load_inst getName] is driven by [describe $hold_gate], not a nand2"
}

# The NAND takes the stored bit and the hold select, which the OR-AND-invert
# gate shares, so D = select ? Q : !shadow
set select_net [pin_net $load_inst A2]
set shadow_net [pin_net $load_inst A1]
if {[pin_net $hold_inst B] ne $stored_net || [pin_net $hold_inst A] ne $select_net} {
  fail "[$hold_inst getName] does not take Q of [$register getName] and the select of [$load_inst getName]"
}

# The inverter on Q drives the detector's excise input
set output_inverter ""
set chain_pins {}
foreach iterm [loads_of $stored_net] {
  set inst [$iterm getInst]
  if {$inst eq $hold_inst} {
    continue
  }
  if {[string match sg13g2_inv_* [master_of $inst]]} {
    if {$output_inverter ne ""} {
      fail "Q of [$register getName] drives two inverters"
    }
    set output_inverter $inst
  } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend chain_pins $iterm
  } else {
    fail "Q of [$register getName] has an unexpected load [describe $iterm]"
  }
}
if {$output_inverter eq ""} {
  fail "Q of [$register getName] drives no inverter"
}
set excise_net [pin_net $output_inverter Y]
set excise_loads [loads_of $excise_net]

# The shadow bit reaches A1 directly or through repair buffers
set shadow_source [driver_of $shadow_net]
set shadow_from [pin_name $shadow_source]
while {[string match sg13g2_buf_* [master_of [$shadow_source getInst]]]} {
  set shadow_source [driver_of [pin_net [$shadow_source getInst] A]]
  append shadow_from " <- [pin_name $shadow_source]"
}
if {[string first {u_config_ring.shadow[12]} [plain [[$shadow_source getInst] getName]]] != 0} {
  fail "A1 of [$load_inst getName] comes from [pin_name $shadow_source], not shadow\[12\]"
}

set built [open $report_dir/eco1_register.txt w]
puts $built "register     [$register getName] ([master_of $register]), reset [$reset_net getName]"
puts $built "stored bit   [$stored_net getName] = not pending\[12\] (Q, no Q_N)"
puts $built "data gate    [describe $load_gate]: D = A2 ? Q : !A1"
puts $built "hold gate    [describe $hold_gate] on Q and the select [$select_net getName]"
puts $built "shadow bit   [$shadow_net getName] from $shadow_from"
puts $built "output       [describe [pin $output_inverter Y]] on [$excise_net getName]"
foreach iterm $excise_loads {
  puts $built "excise load  [describe $iterm]"
}
foreach iterm $chain_pins {
  puts $built "scan load    [describe $iterm]"
}
close $built

# A query run stops here, on a database before layout
if {[info exists ::env(ECO1_QUERY_ONLY)]} {
  puts "ECO1 QUERIES PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

# The flop then stores pending[12] itself, so its reset gives excise 0. The
# free inverter turns round the shadow bit for A1, which gives
# D = select ? Q : shadow, and Q drives the detector directly. The NAND and
# the scan chain keep their pins, and a chain now shifts the true bit.
set shadow_inverted_name {u_config_ring.shadow_inverted\[12\]}
if {[$block findNet $shadow_inverted_name] ne "NULL"} {
  fail "net $shadow_inverted_name exists already"
}
set shadow_inverted_net [odb::dbNet_create $block $shadow_inverted_name]

set changes [open $report_dir/eco1_changes.txt w]
proc move {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts $::changes [format "%-48s %-36s -> %s" [describe $iterm] [$old getName] [$net getName]]
}

foreach iterm $excise_loads {
  move $iterm $stored_net
}
move [pin $output_inverter A] $shadow_net
move [pin $output_inverter Y] $shadow_inverted_net
move [pin $load_inst A1] $shadow_inverted_net

if {[llength [$excise_net getITerms]] != 0 || [llength [$excise_net getBTerms]] != 0} {
  fail "net [$excise_net getName] still has pins"
}
set excise_name [$excise_net getName]
odb::dbNet_destroy $excise_net
puts $changes "net $excise_name removed, since it has no pins left"
close $changes

# Every input of every cell stays driven
foreach net [list $stored_net $shadow_net $shadow_inverted_net] {
  driver_of $net
}

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------

# The changed nets lose their wiring here and are routed in a scratch
# database in which every other net is held as fixed special wiring
set changed_nets [list $stored_net $shadow_net $shadow_inverted_net]
set listing [open $report_dir/eco1_nets.txt w]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $listing [$net getName]
}
close $listing

write_db $eco_dir/eco1_patched.odb
write_def $eco_dir/eco1_patched.def
puts "ECO1 PATCHED: [llength $changed_nets] nets to route again"
