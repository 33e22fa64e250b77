# ----------------------------------------------------------------------------
# damage.tcl
# Register file without operand registers for regfile_report.tcl
# ----------------------------------------------------------------------------

# The operand registers lose their names, so the report finds no read
# endpoint and must fail
set database [expr {[info exists ::env(REGFILE_ODB)] ? $::env(REGFILE_ODB) : "build/flow/results/ihp-sg13g2/rfix/base/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  if {[string match {u_regfile.read*_data*} [$inst getName]]} {
    $inst rename "damaged_operand_$renamed"
    incr renamed
  }
}
puts "renamed $renamed operand registers"

file mkdir build/own_checks/cases
write_db build/own_checks/cases/regfile_damaged.odb
