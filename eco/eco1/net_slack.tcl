# ----------------------------------------------------------------------------
# net_slack.tcl
# Worst setup and hold slack through listed nets
# ----------------------------------------------------------------------------

# One corner a session, since with both loaded the fast corner's clock
# latencies take slow delays up to the dividers
set database $::env(NETS_ODB)
set spef     $::env(NETS_SPEF)
set corner   $::env(NETS_CORNER)
set net_list $::env(NETS_LIST)
set output   $::env(NETS_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc fail {message} {
  puts "NET SLACK FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Corner, design and parasitics
# ----------------------------------------------------------------------------

set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
if {![dict exists $libraries $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $libraries $corner] cell_library sram_suffix
read_liberty $cell_library
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${macro}_$sram_suffix.lib
}
foreach file [list $database $spef $net_list] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_db $database

set ::clock_tree_built 1
read_sdc flow/rfix_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Slack by net
# ----------------------------------------------------------------------------

set source [open $net_list]
set names [split [string trim [read $source]] \n]
close $source

set table [open $output w]
puts $table "net\tpins\tsetup_ns\thold_ns"
set missing 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $table "$name\t0\tmissing\tmissing"
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set setup inf
  set hold inf
  foreach pin $pins {
    set pin_setup [get_property $pin slack_max]
    set pin_hold  [get_property $pin slack_min]
    if {$pin_setup ne "" && $pin_setup < $setup} {
      set setup $pin_setup
    }
    if {$pin_hold ne "" && $pin_hold < $hold} {
      set hold $pin_hold
    }
  }
  puts $table [format "%s\t%d\t%s\t%s" $name [llength $pins] $setup $hold]
}
close $table
puts "NET SLACK $corner: [llength $names] nets, $missing missing, written to $output"
