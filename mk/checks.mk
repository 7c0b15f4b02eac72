# The project's own checks across both levels, on the whole sign-off runs, included by the root Makefile
#
#   make -j2 own-checks                      every check below, on build/signoff/ptc_host and ptc_top
#   make flat-timing clock-report area-vt ir-sum
#   make own-checks CHECK_HOST_RUN=DIR CHECK_TOP_RUN=DIR    on the runs of another --out folder
#   make checks-dev                          on the placed databases, without parasitics; ends in FAIL
#   make checks-dev CHECK_DEV_STAGE=4_cts    the same after the clock tree
#   make budget-contexts                     the partition's budgets in its four placed contexts

.PHONY: own-checks flat-timing clock-report area-vt ir-sum checks-dev checks-force budget-contexts

CHECKS_OUT ?= build/checks
CHECK_DEV ?= 0

# Sign-off runs and their files
CHECK_HOST_RUN ?= build/signoff/ptc_host
CHECK_TOP_RUN ?= build/signoff/ptc_top
CHECK_HOST_NETLIST ?= $(CHECK_HOST_RUN)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RUN)/layout/final.v
CHECK_HOST_DATABASE ?= $(CHECK_HOST_RUN)/layout/final.odb
CHECK_TOP_DATABASE ?= $(CHECK_TOP_RUN)/layout/final.odb
CHECK_HOST_PARASITICS ?= $(CHECK_HOST_RUN)/parasitics
CHECK_TOP_PARASITICS ?= $(CHECK_TOP_RUN)/parasitics
CHECK_HOST_REPORT ?= $(CHECK_HOST_RUN)/report.json
CHECK_TOP_REPORT ?= $(CHECK_TOP_RUN)/report.json
CHECK_HOST_VIEWS ?= build/ptc_top/host_final

# Libraries of a corner: both levels' flow sets, without the partition's own view
check_flow_libs = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk print-$(2)_LIB_FILES | sed 's/^[A-Z_]*: //')
check_libs = $(sort $(filter-out %/ptc_host_slow.lib %/ptc_host_fast.lib, \
  $(call check_flow_libs,ptc_host,$(1)) $(call check_flow_libs,ptc_top,$(1))))
check_libs_SS = $(call check_libs,SLOW)
check_libs_FF = $(call check_libs,FAST)

# One line per session decides: its exit status and its last line must both say PASS.
# $(1) check, $(2) sessions, $(3) folder
define check_verdict
@failed=""; \
for session in $(2); do \
  if [ "$$(cat $(3)/$$session.status 2>/dev/null)" != 0 ] \
     || [ "$$(tail -n 1 $(3)/$$session.log 2>/dev/null)" != "$(1) $$(echo $$session | tr _ ' '): PASS" ]; then \
    failed="$$failed $$session"; \
  fi; \
done; \
if [ -n "$$failed" ]; then echo "$(1): FAIL (sessions:$$failed)"; exit 1; fi; \
echo "$(1): PASS"
endef

# Session environment: $(1) mode, $(2) corner
check_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) CHECKS_OUT=$(CHECKS_OUT) CHECK_DEV=$(CHECK_DEV) \
  FLAT_LIBS="$(check_libs_$(2))" FLAT_SDC=constraints/ptc_top_$(1).sdc \
  FLAT_HOST_NETLIST=$(CHECK_HOST_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_HOST_SPEF=$(CHECK_HOST_PARASITICS)/$(2).spef FLAT_TOP_SPEF=$(CHECK_TOP_PARASITICS)/$(2).spef

# Flat timing, each mode at both corners
flat_sessions := func_SS func_FF shift_SS shift_FF

$(CHECKS_OUT)/flat_timing/%.log: checks-force
	@mkdir -p $(@D)
	@rm -f $@ $(@:.log=.status)
	@echo "flat timing $*"
	@$(call check_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  sta -no_splash -exit tools/flat_timing.tcl > $@ 2>&1; echo $$? > $(@:.log=.status)
	@grep -E '^(FAIL|flat_timing)' $@ || true

flat-timing: $(foreach session,$(flat_sessions),$(CHECKS_OUT)/flat_timing/$(session).log)
	$(call check_verdict,flat_timing,$(flat_sessions),$(CHECKS_OUT)/flat_timing)

# Clock arrival, in func at both corners
clock_sessions := func_SS func_FF

$(CHECKS_OUT)/clock_report/%.log: checks-force
	@mkdir -p $(@D)
	@rm -f $@ $(@:.log=.status)
	@echo "clock report $*"
	@$(call check_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  sta -no_splash -exit tools/clock_report.tcl > $@ 2>&1; echo $$? > $(@:.log=.status)
	@grep -E '^(FAIL|clock_report)' $@ || true

clock-report: $(foreach session,$(clock_sessions),$(CHECKS_OUT)/clock_report/$(session).log)
	$(call check_verdict,clock_report,$(clock_sessions),$(CHECKS_OUT)/clock_report)

# Partition budgets in the four placed contexts: setup at SS and hold at FF in
# each mode, against the partition's own sign-off run and its Liberty views
budget_sessions := func_SS func_FF shift_SS shift_FF

$(CHECKS_OUT)/budget_contexts/%.log: checks-force
	@mkdir -p $(@D)
	@rm -f $@ $(@:.log=.status)
	@echo "budget contexts $*"
	@$(call check_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  BUDGET_HOST_RUN=$(CHECK_HOST_RUN) BUDGET_HOST_VIEWS=$(CHECK_HOST_VIEWS) \
	  sta -no_splash -exit tools/budget_contexts.tcl > $@ 2>&1; echo $$? > $(@:.log=.status)
	@grep -E '^(FAIL|budget_contexts)' $@ || true

budget-contexts: $(foreach session,$(budget_sessions),$(CHECKS_OUT)/budget_contexts/$(session).log)
	$(call check_verdict,budget_contexts,$(budget_sessions),$(CHECKS_OUT)/budget_contexts)

# Hold buffers, threshold flavours and floorplan, on the final databases
area-vt:
	@mkdir -p $(CHECKS_OUT)
	CHECKS_OUT=$(CHECKS_OUT) CHECK_DEV=$(CHECK_DEV) \
	  HOST_DATABASE=$(CHECK_HOST_DATABASE) TOP_DATABASE=$(CHECK_TOP_DATABASE) \
	  openroad -no_splash -no_init -threads 1 -exit tools/area_vt.tcl

# IR drop of both levels, added per rail
ir-sum:
	@mkdir -p $(CHECKS_OUT)
	python3 tools/ir_sum.py $(CHECK_HOST_REPORT) $(CHECK_TOP_REPORT) $(CHECKS_OUT)/ir_sum.txt \
	  $(if $(filter 1,$(CHECK_DEV)),--development)

# IR drop of the top, with each partition's load spread over its own straps.
# A run that stops without a verdict gets a FAIL line of its own.
.PHONY: top-ir-spread
ir_spread_out = $(CHECKS_OUT)/ir_spread
ir_spread_log = $(ir_spread_out)/top_ir_spread.log

top-ir-spread:
	@mkdir -p $(ir_spread_out)
	@echo "top ir spread, log in $(ir_spread_log)"
	@IR_SPREAD_OUT=$(ir_spread_out) TMPDIR=/tmp \
	  TOP_DATABASE=$(CHECK_TOP_DATABASE) HOST_DATABASE=$(CHECK_HOST_DATABASE) \
	  TOP_POWER=$(CHECK_TOP_RUN)/power/instances.tsv HOST_POWER=$(CHECK_HOST_RUN)/power/instances.tsv \
	  openroad -no_init -no_splash -threads 3 -exit tools/top_ir_spread.tcl > $(ir_spread_log) 2>&1; \
	status=$$?; \
	case "$$(tail -n 1 $(ir_spread_log)),$$status" in \
	  "top_ir_spread: PASS,0") ;; \
	  "top_ir_spread: FAIL"*) status=1 ;; \
	  *) echo "top_ir_spread: FAIL openroad ended with status $$status" >> $(ir_spread_log); status=1 ;; \
	esac; \
	sed -n '/^rail /,/^supply /p' $(ir_spread_log); \
	tail -n 1 $(ir_spread_log); \
	exit $$status

# Every check runs, and the target fails at the end if any failed
own-checks:
	@status=0; \
	for check in flat-timing clock-report area-vt ir-sum; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; \
	exit $$status

# Development inputs: netlists written from the databases of a flow stage, without
# the cells that have no signal pins, as sign-off writes its final.v
CHECK_DEV_STAGE ?= 3_place
check_dev := $(CHECKS_OUT)/dev
check_dev_database = build/ptc_$(1)/results/asap7/ptc_$(1)/base/$(CHECK_DEV_STAGE).odb
check_dev_netlist = echo 'read_db $(call check_dev_database,$(1)); set physical {}; \
  foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { \
    if {[$$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$$master getName] } } }; \
  write_verilog -remove_cells $$physical $(check_dev)/ptc_$(1).v' | openroad -no_splash -no_init -threads 1 -exit

checks-dev:
	mkdir -p $(check_dev)
	$(call check_dev_netlist,host)
	$(call check_dev_netlist,top)
	-$(MAKE) --no-print-directory own-checks CHECK_DEV=1 \
	  CHECK_HOST_NETLIST=$(check_dev)/ptc_host.v CHECK_TOP_NETLIST=$(check_dev)/ptc_top.v \
	  CHECK_HOST_PARASITICS=$(check_dev)/host_parasitics CHECK_TOP_PARASITICS=$(check_dev)/top_parasitics \
	  CHECK_HOST_DATABASE=$(call check_dev_database,host) CHECK_TOP_DATABASE=$(call check_dev_database,top)
	@echo "checks-dev: FAIL (development inputs of $(CHECK_DEV_STAGE))"
	@exit 1
