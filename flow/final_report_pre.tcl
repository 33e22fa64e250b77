# ----------------------------------------------------------------------------
# final_report_pre.tcl
# Final report on parasitics extracted as sign-off does
# ----------------------------------------------------------------------------

# The stock report extracts in the report's session with the platform's via
# resistance, a tenth of the technology LEF's, and reads one SPEF for both
# corners. The database is written here instead and extracted in a separate
# session, and the corner copies of that SPEF are read below.
global final_spef extract_log

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

set final_spef $::env(RESULTS_DIR)/6_final.spef
set extract_log $::env(LOG_DIR)/6_extract.log
if {[catch {exec env EXTRACT_ODB=$::env(RESULTS_DIR)/6_final.odb EXTRACT_SPEF=$final_spef \
      openroad -no_init -exit -threads 1 $::env(RFIX_FLOW_DIR)/eco_extract.tcl > $extract_log 2>@1}]} {
  utl::error FLW 942 "extraction failed, see $extract_log"
}

# The stock steps that follow are replaced: its extraction and SPEF writing
# do nothing, and its read takes the slow and fast copies
proc extract_parasitics {args} {
  utl::info FLW 943 "extraction done in a separate session, see $::extract_log"
}
proc write_spef {args} {}
rename read_spef stock_read_spef
proc read_spef {args} {
  set root [file rootname $::final_spef]
  stock_read_spef -corner slow ${root}_slow.spef
  stock_read_spef -corner fast ${root}_fast.spef
}
