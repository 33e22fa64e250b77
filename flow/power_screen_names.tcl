# ----------------------------------------------------------------------------
# power_screen_names.tcl
# Plain instance and net names, physical cells
# ----------------------------------------------------------------------------

# Flattened names such as u_regfile/place15604 are escaped in Verilog, and
# the SAIF reader splits them at the slash into a hierarchy that does not
# exist, so their pins would get no activity. Verilator also leaves names
# with a leading underscore out of its trace. Both sessions of the power
# screen rename the same database here, by object id, and neither writes it
# back. Port nets keep their names.
proc plain_names {block} {
  set pattern {^[A-Za-z][A-Za-z0-9_]*$}
  set original {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $pattern $name]} {
      continue
    }
    set plain inst_[$inst getId]
    if {![$inst rename $plain]} {
      utl::error FLW 980 "instance $name can't be renamed to $plain"
    }
    dict set original $plain $name
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp $pattern $name] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set plain net_[$net getId]
    if {![$net rename $plain]} {
      utl::error FLW 981 "net $name can't be renamed to $plain"
    }
  }
  return $original
}

# Fill, tap and antenna cells carry no logic and stay out of the netlist
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
                [string match ENDCAP* [$master getType]]}]
}
