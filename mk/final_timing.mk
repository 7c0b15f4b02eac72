# The top's final timing with the extracted parasitics read for each corner,
# which the stock final report does not do (flow/scripts/top_final_timing.tcl).
# It reads the final database as it is, builds nothing and changes nothing,
# with the flow of the threshold-voltage ECO, whose libraries hold SLVT and
# the partition's final views.
#
#   make top-final-timing
#
# Seen to fail with no database: make top-final-timing TOP_RESULTS=/nonexistent
# stopped with "top-final-timing: no final database in /nonexistent".

.PHONY: top-final-timing
top-final-timing:
	@test -s $(TOP_RESULTS)/6_final.odb -a -s $(TOP_RESULTS)/6_final.spef \
	  || { echo "top-final-timing: no final database in $(TOP_RESULTS) (make signoff)"; exit 1; }
	$(TOP_FINAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_final_timing.tcl RUN_LOG_NAME_STEM=6_top_timing
	@grep -E '^worst slack|^tns' $(subst /results/,/reports/,$(TOP_RESULTS))/6_top_timing.rpt
