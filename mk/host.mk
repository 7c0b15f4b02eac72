# ptc_host through the flow, included by the root Makefile
#
# Each stage runs again when the content of its inputs changes, or when its result
# is missing. Floorplanning takes the netlist as an input, so an edit that leaves
# the netlist as it was stops after synthesis. The flow's own rules go by timestamps,
# which a fresh checkout resets, so only its unconditional do- steps are called.

# Pinned, so that runs compare
NUM_CORES := 12

# Paths are relative to the project's root, so that keys survive a move
host_config  := flow/ptc_host/config.mk
host_work    := build/ptc_host
host_results := $(host_work)/results/asap7/ptc_host/base
host_stamps  := $(host_work)/stamps
host_orfs     = $(if $(FLOW_HOME),,$(error FLOW_HOME is not set)) \
                env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/$(host_config) WORK_HOME=$(CURDIR)/$(host_work) \
                NUM_CORES=$(NUM_CORES)

# Settings by stage
# The configuration is cut at its headings for the clock tree, global route,
# detailed route, final and ECO stages, and each stage's key takes its own part, so
# that a setting of a late stage leaves the earlier ones standing.
host_parts := early cts grt route final eco
host_part   = $(host_stamps)/config.$(1).mk

$(foreach part,$(host_parts),$(call host_part,$(part))): $(host_stamps)/config.%.mk: $(host_config) host-force
	@mkdir -p $(@D)
	@awk -v want=$* '/^# Clock tree$$/ { part = "cts" } /^# Global route$$/ { part = "grt" } \
	  /^# Detailed route$$/ { part = "route" } /^# Final$$/ { part = "final" } /^# Timing ECO$$/ { part = "eco" } \
	  (part == "" ? "early" : part) == want' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs of each stage
host_synth_inputs := $(call host_part,early) flow/scripts/host_synth.tcl constraints/ptc_host.sdc \
                     $(sort $(wildcard rtl/*.sv))
host_floorplan_inputs := $(host_stamps)/netlist.sha1 $(call host_part,early) flow/ptc_host/pin_order.txt \
                         flow/scripts/host_floorplan.tcl flow/scripts/host_tapcell.tcl \
                         flow/scripts/host_pdn.tcl flow/scripts/host_pins.tcl \
                         flow/scripts/host_scan.tcl
host_gp_inputs    := $(host_stamps)/floorplan.key flow/scripts/host_gp_checks.tcl \
                     flow/scripts/host_scan_chains.tcl
host_place_inputs := $(host_stamps)/gp.key
host_cts_inputs   := $(host_stamps)/place.key $(call host_part,cts) constraints/ptc_host.sdc \
                     flow/scripts/host_cts.tcl flow/scripts/host_cts_repair.tcl \
                     flow/scripts/host_clock_balance.tcl
host_grt_inputs   := $(host_stamps)/cts.key $(call host_part,grt) flow/scripts/host_grt_layers.tcl \
                     flow/scripts/host_grt.tcl
host_route_inputs := $(host_stamps)/grt.key $(call host_part,route)
host_final_inputs := $(host_stamps)/route.key $(call host_part,final) flow/scripts/host_final.tcl
host_eco_inputs   := $(host_stamps)/final.key $(call host_part,eco) flow/scripts/eco_timing.tcl \
                     flow/scripts/eco_route.tcl flow/scripts/eco_constraints.tcl mk/eco.mk \
                     flow/scripts/host_sram_edge_vias.tcl
host_clock_inputs := $(host_stamps)/eco.key flow/scripts/host_clock_trim.tcl flow/scripts/top_swap_fit.tcl \
                     flow/scripts/eco_constraints.tcl

# A key holds the hashes of a stage's inputs and is rewritten only when they change
define host_key
$(host_stamps)/$(1).key: $$(host_$(1)_inputs) host-force
	@mkdir -p $$(@D)
	@sha1sum $$(filter-out host-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth floorplan gp place cts grt route final eco clock,$(eval $(call host_key,$(stage))))

host_missing = $(if $(wildcard $(host_results)/$(1)),,host-force)

$(host_results)/1_2_yosys.v: $(host_stamps)/synth.done ;

# The netlist is keyed without its source-line attributes, so that an edit
# that only moves lines of RTL stops after synthesis too
$(host_stamps)/netlist.sha1: $(host_results)/1_2_yosys.v
	@sed -E 's/\(\* src = "[^"]*" \*\)//' $< | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The committed SDC is read first when the netlist is loaded, so a constraint
# that matches nothing shows there.
$(host_stamps)/synth.done: $(host_stamps)/synth.key $(call host_missing,1_synth.odb)
	$(host_orfs) do-yosys-canonicalize do-yosys do-1_synth
	! grep -E 'STA-03[0-9]+\] .* not found\.|no valid objects' \
	  $(host_work)/logs/asap7/ptc_host/base/1_synth.log
	touch $@

$(host_stamps)/floorplan.done: $(host_stamps)/floorplan.key $(call host_missing,2_floorplan.odb) \
                               | $(host_stamps)/synth.done
	$(host_orfs) do-floorplan
	touch $@

$(host_stamps)/gp.done: $(host_stamps)/gp.key $(call host_missing,3_3_place_gp.odb) \
                        | $(host_stamps)/floorplan.done
	$(host_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(host_stamps)/place.done: $(host_stamps)/place.key $(call host_missing,3_place.odb) \
                           | $(host_stamps)/gp.done
	$(host_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(host_stamps)/cts.done: $(host_stamps)/cts.key $(call host_missing,4_cts.odb) | $(host_stamps)/place.done
	$(host_orfs) do-cts
	touch $@

$(host_stamps)/grt.done: $(host_stamps)/grt.key $(call host_missing,5_1_grt.odb) | $(host_stamps)/cts.done
	$(host_orfs) do-5_1_grt
	touch $@

$(host_stamps)/route.done: $(host_stamps)/route.key $(call host_missing,5_route.odb) \
                           | $(host_stamps)/grt.done
	$(host_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The final stage writes the database, netlist, SPEF and SDC, then the GDS
$(host_stamps)/final.done: $(host_stamps)/final.key $(call host_missing,6_final.gds) \
                           | $(host_stamps)/route.done
	$(host_orfs) do-finish do-gds
	cp $(host_results)/6_final.spef $(host_results)/5_route.spef
	touch $@

# Timing ECO on the routed database: the final stage's fill step is replaced by
# repair on the final SPEF, the supply vias at the SRAMs' pin edges are removed
# (host_sram_edge_vias.tcl), and the final views are written again
$(host_stamps)/eco.done: $(host_stamps)/eco.key | $(host_stamps)/final.done
	$(call eco_run,$(host_results),$(host_orfs))
	$(host_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/host_sram_edge_vias.tcl RUN_LOG_NAME_STEM=6_edge_vias
	$(host_orfs) do-6_report do-gds
	for kind in odb sdc spef v gds; do cp $(host_results)/6_final.$$kind $(host_results)/6_eco_final.$$kind; done
	touch $@

# Clock trim on the ECO's database: the cells that clock only late groups take
# a faster flavour in place (flow/scripts/host_clock_trim.tcl), and the final
# views are written again. It starts from the ECO's results, kept as
# 6_eco_final.*, since it writes 6_final.* itself. A round that costs hold
# below this margin (ps), or below the ECO's own result, is taken back.
HOST_CLOCK_TRIM_HOLD_MARGIN := 8
$(host_stamps)/clock.done: $(host_stamps)/clock.key | $(host_stamps)/eco.done
	HOST_CLOCK_TRIM_HOLD_MARGIN=$(HOST_CLOCK_TRIM_HOLD_MARGIN) \
	  $(host_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/host_clock_trim.tcl RUN_LOG_NAME_STEM=6_clock_trim
	$(call eco_constraints,$(host_results),$(host_orfs))
	$(host_orfs) do-6_report do-gds
	touch $@

.PHONY: host-synth host-floorplan host-gp host-place host-cts host-grt host-route host-final host-eco host-clock
.PHONY: host-check host-force
host-synth: $(host_stamps)/synth.done
host-floorplan: $(host_stamps)/floorplan.done
host-gp: $(host_stamps)/gp.done
host-place: $(host_stamps)/place.done
host-cts: $(host_stamps)/cts.done
host-grt: $(host_stamps)/grt.done
host-route: $(host_stamps)/route.done
host-final: $(host_stamps)/final.done
host-eco: $(host_stamps)/eco.done
host-clock: $(host_stamps)/clock.done

# Floorplan and scan targets, on the globally placed partition
host-check: host-gp
	HOST_ODB=$(host_results)/3_3_place_gp.odb openroad -no_splash -exit tools/check_floorplan.tcl

# Picture of the placed partition for the documents
.PHONY: host-image
host-image: host-place
	HOST_ODB=$(host_results)/3_place.odb HOST_IMAGE=$(host_work)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/host_image.tcl
	klayout -zz -rd source=$(host_work)/placed.png -rd target=doc/images/ptc_host_placed.png \
	  -rd width=1000 -r flow/scripts/host_image_scale.py

# Picture of the routed partition
.PHONY: host-image-routed
host-image-routed: host-final
	HOST_ODB=$(host_results)/6_final.odb HOST_IMAGE=$(host_work)/routed.png HOST_IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/host_image.tcl
	klayout -zz -rd source=$(host_work)/routed.png -rd target=doc/images/ptc_host_routed.png \
	  -rd width=1000 -r flow/scripts/host_image_scale.py
