# Final timing of the routed top, with the extracted parasitics read for each corner
#
# The stock final report (6_finish.rpt) reads the SPEF once, with no corner,
# so its fast corner is timed with other wire delays than the slow one and
# than sign-off's. On run 38 it read hold -0.20 ps at FF on
# u_egress/queue[8][83] (SI), where sign-off read +3.2 ps on that path and
# +3.0 ps as its worst; this session, on the same database, read +3.16 ps on
# that path and +3.04 ps as the worst. It changes nothing in the database and
# writes 6_top_timing.rpt beside the flow's reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

sta::redirect_file_begin $::env(REPORTS_DIR)/6_top_timing.rpt
puts "final timing of the top, extracted parasitics read for each corner (flow/scripts/top_final_timing.tcl)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
sta::redirect_file_end
