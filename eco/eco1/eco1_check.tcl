# ----------------------------------------------------------------------------
# eco1_check.tcl
# Antennas and placement of the spliced database
# ----------------------------------------------------------------------------

read_db $::env(ECO1_ODB)

# Antennas may only be fixed by the changed nets' layers, never by a diode,
# so a violation stops the ECO here
set antenna_nets [check_antennas -verbose]
if {$antenna_nets > 0} {
  puts "ECO1 FAIL: $antenna_nets nets break the antenna rule"
  exit 1
}
check_placement -verbose
puts "ECO1 CHECK PASS: no antenna violation, placement legal"
