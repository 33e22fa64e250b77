# ----------------------------------------------------------------------------
# damage.tcl
# Damaged register files for regfile_report.tcl
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(REGFILE_ODB)] ? $::env(REGFILE_ODB) : "build/flow/results/ihp-sg13g2/rfix/base/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set cases [expr {[info exists ::env(REGFILE_CASES)] ? $::env(REGFILE_CASES) : "build/own_checks/cases"}]
file mkdir $cases

# A latch joins the register file, so the master check must fail
set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlhq_1] u_regfile.damaged_latch]
puts "added [$latch getName]"
write_db $cases/regfile_latch.odb
odb::dbInst_destroy $latch

# The operand registers lose their names, so the report finds no read
# endpoint and must fail
set renamed 0
foreach inst [$block getInsts] {
  if {[string match {u_regfile.read*_data*} [$inst getName]]} {
    $inst rename "damaged_operand_$renamed"
    incr renamed
  }
}
puts "renamed $renamed operand registers"
write_db $cases/regfile_damaged.odb
