# Whole sign-off and hand-off views

.PHONY: signoff handoff handoff-views handoff-pins

# Every level from its sources to GDS, the signoff command at both levels and
# the project's own checks. It takes hours, so it stays out of CI.
signoff:
	bash tools/signoff_all.sh

# Views for chip integration
#
#   make -j3 handoff HANDOFF_RUN="runs 32 and 33"
#
# The views are taken from the layouts as signed off, and nothing is built
# here, so a missing input stops the hand-off with the list of what is
# missing. build/handoff is written only once every view is in place. The
# constraints are also read afresh on each level, mode and corner, 12 OpenROAD
# sessions that -j runs side by side.
#
# Seen to fail before any layout of the rebuild existed, with
#   handoff: missing build/signoff/ptc_host/report.json
#   ...
#   handoff: missing build/ptc_top/host/ptc_host_fast.lib
#   handoff: 20 inputs missing. The layouts, their views and their sign-off runs come from make signoff.
#   handoff: missing doc/ptc_host_pin_order.txt, a committed pin order
#   handoff: missing doc/ptc_top_pin_order.txt, a committed pin order
#   handoff: make handoff-pins HANDOFF_RUN="..." writes both from the signed-off layouts, to be committed
# and exit status 2.
HANDOFF := build/handoff
HANDOFF_RUN ?=
export HANDOFF_RUN
HANDOFF_HOST_RUN ?= $(CHECK_HOST_RUN)
HANDOFF_TOP_RUN ?= $(CHECK_TOP_RUN)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
handoff_role_SS := slow
handoff_role_TT := typical
handoff_role_FF := fast

# Inputs
# The GDS files are the ones that signoff/ptc_host.toml and ptc_top.toml name.
# The partition's views are the ones that the top was signed off with, and
# their key in build/ptc_top must name the partition's final database.
HANDOFF_HOST_GDS = $(HOST_RESULTS)/6_final.gds
HANDOFF_TOP_GDS = $(TOP_RESULTS)/6_final.gds
HANDOFF_HOST_PIN_ORDER := doc/ptc_host_pin_order.txt
HANDOFF_TOP_PIN_ORDER := doc/ptc_top_pin_order.txt
handoff_run_inputs = $(1)/report.json $(1)/layout/final.odb $(1)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(corner).spef)
handoff_inputs = $(call handoff_run_inputs,$(HANDOFF_HOST_RUN)) $(call handoff_run_inputs,$(HANDOFF_TOP_RUN)) \
  $(HANDOFF_HOST_GDS) $(HANDOFF_TOP_GDS) $(HOST_RESULTS)/6_final.odb $(TOP_BUILD)/final_views.sha1 \
  $(TOP_FINAL_VIEWS)/ptc_host.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL_VIEWS)/ptc_host_$(handoff_role_$(corner)).lib) \
  constraints/ptc_host.sdc $(foreach mode,$(HANDOFF_MODES),constraints/ptc_host_$(mode).sdc) \
  constraints/ptc_top_common.sdc $(foreach mode,$(HANDOFF_MODES),constraints/ptc_top_$(mode).sdc)

# Sign-off verdict of a run folder, which must be of the level named
handoff_verdict = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  sys.exit("handoff: %s is a run of %s, not %s" % (sys.argv[1], report["top"], sys.argv[2])) \
  if report["top"] != sys.argv[2] else print(report["verdict"])' $(1)/report.json $(2)

# The views are gathered here and moved to build/handoff when complete
handoff_stage := $(HANDOFF).partial
HANDOFF_LOGS := build/handoff_logs

# $(call handoff_copy,SOURCE,TARGET,WRITTEN_BY,RUN): a view and its manifest line
handoff_copy = cp $(1) $(handoff_stage)/$(2) && \
  printf '%s\t%s\t%s\t%s\n' "$(2)" "$(3)" "$(1)" "$(4)" >> $(handoff_stage)/sources.tsv

# The commit, marked -dirty when a tracked file differs from it or an untracked one is there;
# runs/signoff.csv is left out, since make signoff's own sign-off runs (--record) rewrite it
handoff_commit = commit=$$(git rev-parse --short HEAD) || exit 1; \
  git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' && [ -z "$$(git ls-files --others --exclude-standard)" ] || commit=$$commit-dirty

handoff:
	@status=0; missing=0; \
	if [ -z "$$HANDOFF_RUN" ]; then \
	  echo "handoff: name the run of the layouts, as in make handoff HANDOFF_RUN=\"runs 32 and 33\""; \
	  status=1; \
	fi; \
	for file in $(handoff_inputs); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=$$((missing + 1)); fi; \
	done; \
	for run in $(HANDOFF_HOST_RUN) $(HANDOFF_TOP_RUN); do \
	  for spef in $$run/parasitics/*.spef; do \
	    corner=$$(basename $$spef .spef); \
	    if [ -e "$$spef" ] && ! [[ " $(HANDOFF_CORNERS) " == *" $$corner "* ]]; then \
	      echo "handoff: $$spef is of a corner that HANDOFF_CORNERS ($(HANDOFF_CORNERS)) leaves out"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$missing -gt 0 ]; then \
	  echo "handoff: $$missing inputs missing. The layouts, their views and their sign-off runs come from make signoff."; \
	  status=1; \
	elif ! grep -qxF "$$(sha1sum $(HOST_RESULTS)/6_final.odb)" $(TOP_BUILD)/final_views.sha1; then \
	  echo "handoff: the partition views in $(TOP_FINAL_VIEWS) were not written from $(HOST_RESULTS)/6_final.odb"; \
	  echo "handoff: the top and its sign-off must be built on the partition as it is (make signoff)"; \
	  status=1; \
	fi; \
	for order in $(HANDOFF_HOST_PIN_ORDER) $(HANDOFF_TOP_PIN_ORDER); do \
	  if [ ! -s $$order ]; then echo "handoff: missing $$order, a committed pin order"; status=2; fi; \
	done; \
	if [ $$status = 2 ]; then \
	  echo "handoff: make handoff-pins HANDOFF_RUN=\"...\" writes both from the signed-off layouts, to be committed"; \
	fi; \
	exit $$status
	@$(call handoff_verdict,$(HANDOFF_HOST_RUN),ptc_host) > /dev/null
	@$(call handoff_verdict,$(HANDOFF_TOP_RUN),ptc_top) > /dev/null

	rm -rf $(HANDOFF) $(handoff_stage) $(HANDOFF_LOGS)
	mkdir -p $(handoff_stage)/ptc_host/constraints $(handoff_stage)/ptc_top/constraints $(HANDOFF_LOGS)
	@touch $(handoff_stage)/sources.tsv

# Layouts, netlists and parasitics as signed off
	@$(call handoff_copy,$(HANDOFF_HOST_GDS),ptc_host/ptc_host.gds,OpenROAD flow final stage (mk/host.mk),$$HANDOFF_RUN)
	@$(call handoff_copy,$(HANDOFF_TOP_GDS),ptc_top/ptc_top.gds,OpenROAD flow final stage with the partitions merged (mk/top.mk),$$HANDOFF_RUN)
	@$(call handoff_copy,$(HANDOFF_HOST_RUN)/layout/final.v,ptc_host/ptc_host.v,signoff run signoff/ptc_host.toml,$$HANDOFF_RUN)
	@$(call handoff_copy,$(HANDOFF_TOP_RUN)/layout/final.v,ptc_top/ptc_top.v,signoff run signoff/ptc_top.toml,$$HANDOFF_RUN)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,$(HANDOFF_HOST_RUN)/parasitics/$$corner.spef,ptc_host/ptc_host_$$corner.spef,signoff run signoff/ptc_host.toml,$$HANDOFF_RUN) && \
	  $(call handoff_copy,$(HANDOFF_TOP_RUN)/parasitics/$$corner.spef,ptc_top/ptc_top_$$corner.spef,signoff run signoff/ptc_top.toml,$$HANDOFF_RUN) || exit 1; \
	done

# Partition abstract
	@$(call handoff_copy,$(TOP_FINAL_VIEWS)/ptc_host.lef,ptc_host/ptc_host.lef,flow/scripts/top_abstract.tcl and host_lef_cutouts.py (make top-final-views),$$HANDOFF_RUN)
	@for role in $(foreach corner,$(HANDOFF_CORNERS),$(handoff_role_$(corner))); do \
	  $(call handoff_copy,$(TOP_FINAL_VIEWS)/ptc_host_$$role.lib,ptc_host/ptc_host_$$role.lib,flow/scripts/top_abstract.tcl (make top-final-views),$$HANDOFF_RUN) || exit 1; \
	done

# Committed constraints and pin orders
	@$(handoff_commit); \
	for file in constraints/ptc_host.sdc $(foreach mode,$(HANDOFF_MODES),constraints/ptc_host_$(mode).sdc); do \
	  $(call handoff_copy,$$file,ptc_host/$$file,committed,commit $$commit) || exit 1; \
	done && \
	for file in constraints/ptc_top_common.sdc $(foreach mode,$(HANDOFF_MODES),constraints/ptc_top_$(mode).sdc); do \
	  $(call handoff_copy,$$file,ptc_top/$$file,committed,commit $$commit) || exit 1; \
	done && \
	$(call handoff_copy,$(HANDOFF_HOST_PIN_ORDER),ptc_host/ptc_host_pin_order.txt,tools/write_pins.tcl (make handoff-pins) and committed,commit $$commit) && \
	$(call handoff_copy,$(HANDOFF_TOP_PIN_ORDER),ptc_top/ptc_top_pin_order.txt,tools/write_pins.tcl (make handoff-pins) and committed,commit $$commit)

# Constraints as read on the layouts, and the pins as placed
	$(MAKE) --no-print-directory handoff-views

# Manifest
	@set -euo pipefail; \
	$(handoff_commit); \
	listed=$$(cut -f 1 $(handoff_stage)/sources.tsv | sort); \
	present=$$(cd $(handoff_stage) && find . -type f ! -name sources.tsv | sed 's|^\./||' | sort); \
	if [ "$$listed" != "$$present" ]; then \
	  echo "handoff: the files and the manifest's list differ:"; \
	  diff <(echo "$$listed") <(echo "$$present") || true; \
	  exit 1; \
	fi; \
	{ \
	  echo "# ptc_top hand-off views"; \
	  echo "# run: $$HANDOFF_RUN"; \
	  echo "# commit: $$commit"; \
	  echo "# sign-off: ptc_host $$($(call handoff_verdict,$(HANDOFF_HOST_RUN),ptc_host)) ($(HANDOFF_HOST_RUN)/report.json)"; \
	  echo "# sign-off: ptc_top $$($(call handoff_verdict,$(HANDOFF_TOP_RUN),ptc_top)) ($(HANDOFF_TOP_RUN)/report.json)"; \
	  printf '# file\tsha1\twritten by\tfrom\trun\n'; \
	  sort $(handoff_stage)/sources.tsv | while IFS=$$'\t' read -r file writer source run; do \
	    sha1=$$(sha1sum < $(handoff_stage)/$$file | cut -d ' ' -f 1); \
	    printf '%s\t%s\t%s\t%s\t%s\n' "$$file" "$$sha1" "$$writer" "$$source" "$$run"; \
	  done; \
	} > $(handoff_stage)/MANIFEST; \
	rm $(handoff_stage)/sources.tsv; \
	mv $(handoff_stage) $(HANDOFF); \
	echo "handoff: $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# Constraints of each level, mode and corner as sign-off reads them, and the
# pins as placed, checked against the committed pin order
handoff_sdc_files = $(foreach level,host top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(handoff_stage)/ptc_$(level)/sdc/ptc_$(level)_$(mode)_$(corner).sdc)))
handoff-views: $(handoff_sdc_files) $(handoff_stage)/ptc_host/ptc_host_pins.txt $(handoff_stage)/ptc_top/ptc_top_pins.txt

# Libraries of a corner, as the flow of each level names them, with the
# partition by the views handed off
handoff_flow_libs = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk $(addprefix print-,$(2)) | sed 's/^[A-Z_]*: //')
handoff_lists_SS := SLOW_LIB_FILES
handoff_lists_TT := TC_NLDM_LIB_FILES ADDITIONAL_LIBS
handoff_lists_FF := FAST_LIB_FILES
handoff_libs_host = $(call handoff_flow_libs,ptc_host,$(handoff_lists_$(1)))
handoff_libs_top = $(filter-out %/ptc_host_slow.lib %/ptc_host_fast.lib %/ptc_host_typical.lib, \
  $(call handoff_flow_libs,ptc_top,$(handoff_lists_$(1)))) $(TOP_FINAL_VIEWS)/ptc_host_$(handoff_role_$(1)).lib

# $(call handoff_sdc,LEVEL,RUN) for a target named LEVEL_MODE_CORNER.sdc
handoff_log = $(HANDOFF_LOGS)/$(notdir $(basename $@)).log
handoff_sdc = mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
  echo "handoff: constraints of ptc_$(1) in $$mode at $$corner"; \
  SDC_DATABASE=$(2)/layout/final.odb SDC_LIBS="$(call handoff_libs_$(1),$(word 2,$(subst _, ,$*)))" \
  SDC_SPEF=$(2)/parasitics/$$corner.spef SDC_FILE=constraints/ptc_$(1)_$$mode.sdc \
  SDC_MODE=$$mode SDC_CORNER=$$corner SDC_ROLE=$(handoff_role_$(word 2,$(subst _, ,$*))) \
  SDC_RUN="$$HANDOFF_RUN" SDC_OUT=$@ \
  openroad -no_init -no_splash -threads 1 -exit tools/handoff_sdc.tcl > $(handoff_log) 2>&1 \
  || { grep -v STA-1212 $(handoff_log) | tail -n 20; exit 1; }; \
  printf '%s\t%s\t%s\t%s\n' $(patsubst $(handoff_stage)/%,%,$@) 'tools/handoff_sdc.tcl (make handoff)' \
    "constraints/ptc_$(1)_$$mode.sdc on $(2)" "$$HANDOFF_RUN" >> $(handoff_stage)/sources.tsv

$(handoff_stage)/ptc_host/sdc/ptc_host_%.sdc:
	@mkdir -p $(@D)
	@$(call handoff_sdc,host,$(HANDOFF_HOST_RUN))

$(handoff_stage)/ptc_top/sdc/ptc_top_%.sdc:
	@mkdir -p $(@D)
	@$(call handoff_sdc,top,$(HANDOFF_TOP_RUN))

# $(call handoff_pins,RUN,PIN_ORDER)
handoff_pins = PINS_ODB=$(1)/layout/final.odb PINS_RUN="$$HANDOFF_RUN" PINS_LIST=$@ PINS_EXPECT=$(2) \
  openroad -no_init -no_splash -threads 1 -exit tools/write_pins.tcl > $(handoff_log) 2>&1 \
  || { tail -n 20 $(handoff_log); exit 1; }; \
  tail -n 1 $(handoff_log); \
  printf '%s\t%s\t%s\t%s\n' $(patsubst $(handoff_stage)/%,%,$@) 'tools/write_pins.tcl (make handoff)' \
    "$(1)/layout/final.odb" "$$HANDOFF_RUN" >> $(handoff_stage)/sources.tsv

$(handoff_stage)/ptc_host/ptc_host_pins.txt:
	@$(call handoff_pins,$(HANDOFF_HOST_RUN),$(HANDOFF_HOST_PIN_ORDER))

$(handoff_stage)/ptc_top/ptc_top_pins.txt:
	@$(call handoff_pins,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_PIN_ORDER))

# Committed pin orders of both levels, written from the signed-off layouts
handoff-pins:
	@test -n "$$HANDOFF_RUN" || { echo "handoff-pins: name the run, as in HANDOFF_RUN=\"runs 32 and 33\""; exit 1; }
	PINS_ODB=$(HANDOFF_HOST_RUN)/layout/final.odb PINS_RUN="$$HANDOFF_RUN" PINS_ORDER=$(HANDOFF_HOST_PIN_ORDER) \
	  openroad -no_init -no_splash -threads 1 -exit tools/write_pins.tcl
	PINS_ODB=$(HANDOFF_TOP_RUN)/layout/final.odb PINS_RUN="$$HANDOFF_RUN" PINS_ORDER=$(HANDOFF_TOP_PIN_ORDER) \
	  openroad -no_init -no_splash -threads 1 -exit tools/write_pins.tcl
