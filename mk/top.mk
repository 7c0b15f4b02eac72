# ptc_top through placement, with ptc_host as a hardened block

.PHONY: top-synth top-abstract top-floorplan top-place top-cts top-grt top-route top-final top-eco top-swap \
  top-bumps host-ir-sources top-early top-image top-clean top-force

TOP_BUILD := build/ptc_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/ptc_top/base
TOP_VIEWS := $(TOP_BUILD)/host
TOP_CORES ?= 12
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/ptc_top/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES)

# The partition database that the abstract is taken from: 6_final, the routed
# partition, or 3_place for a trial of the top before it is routed
HOST_RESULTS := build/ptc_host/results/asap7/ptc_host/base
HOST_ABSTRACT_SOURCE ?= 6_final
# Only the final stage has extracted parasitics. Named, not found by wildcard,
# since make reads a wildcard before the partition's run has written the file.
HOST_ABSTRACT_SPEF = $(if $(filter 6_final,$(HOST_ABSTRACT_SOURCE)),$(HOST_RESULTS)/6_final.spef)
HOST_FLOW := $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/ptc_host/config.mk

# A stage runs again when the content of an input changes. Its stamp holds the
# sha1 sums of its inputs and is rewritten only when they differ, so that
# make's comparison of dates sees a change of content alone.
define top_stamp
$(TOP_BUILD)/$(1).sha1: top-force $(2)
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
TOP_SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) $(wildcard constraints/ptc_top_*.sdc) \
  flow/ptc_top/config.mk flow/scripts/top_synth.tcl
$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.sha1
	$(TOP_FLOW) do-yosys-canonicalize do-yosys

top-synth: $(TOP_RESULTS)/1_2_yosys.v

# Partition abstract
# Each Liberty view is written in a session of its own with one corner loaded,
# from the libraries that the partition's flow names for that corner.
TOP_ABSTRACT_INPUTS := $(HOST_RESULTS)/$(HOST_ABSTRACT_SOURCE).odb \
  $(HOST_RESULTS)/$(HOST_ABSTRACT_SOURCE).sdc $(HOST_ABSTRACT_SPEF) \
  flow/ptc_host/config.mk flow/scripts/top_abstract.tcl flow/scripts/host_lef_cutouts.py
$(eval $(call top_stamp,abstract,$(TOP_ABSTRACT_INPUTS)))

TOP_HOST_CORNERS := slow fast typical
# latency.txt gathers the partition's insertion at each corner and its sinks'
# earliest and latest against it, or says that the
# source has no tree, so that the top's clock tree stage can key on it: a
# wildcard of the corner files would be read before they are written.
TOP_HOST_VIEWS := $(TOP_VIEWS)/ptc_host.lef $(foreach corner,$(TOP_HOST_CORNERS),$(TOP_VIEWS)/ptc_host_$(corner).lib) \
  $(TOP_VIEWS)/latency.txt
host_libs_slow := SLOW_LIB_FILES
host_libs_fast := FAST_LIB_FILES
host_libs_typical := TC_NLDM_LIB_FILES ADDITIONAL_LIBS

$(TOP_HOST_VIEWS) &: $(TOP_BUILD)/abstract.sha1
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/ptc_host_*.latency $(TOP_VIEWS)/ptc_host_*.sinks
	grep -v '^set_driving_cell' $(HOST_RESULTS)/$(HOST_ABSTRACT_SOURCE).sdc > $(TOP_VIEWS)/ptc_host.sdc
	$(foreach corner,$(TOP_HOST_CORNERS),\
	  HOST_CORNER=$(corner) HOST_WRITE_LEF=$(if $(filter slow,$(corner)),1,0) \
	  HOST_LIBS="$$($(HOST_FLOW) $(addprefix print-,$(host_libs_$(corner))) | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	  HOST_ODB=$(HOST_RESULTS)/$(HOST_ABSTRACT_SOURCE).odb HOST_SDC=$(TOP_VIEWS)/ptc_host.sdc \
	  HOST_SPEF=$(HOST_ABSTRACT_SPEF) \
	  HOST_CLOCK_BUILT=$(if $(filter 3_place,$(HOST_ABSTRACT_SOURCE)),0,1) \
	  HOST_VIEWS=$(TOP_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit flow/scripts/top_abstract.tcl \
	    > $(TOP_VIEWS)/abstract_$(corner).log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/abstract_$(corner).log; exit 1; };)
	$(PYTHON_EXE) flow/scripts/host_lef_cutouts.py $(TOP_VIEWS)/ptc_host.raw.lef $(TOP_VIEWS)/ptc_host.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	{ $(foreach corner,$(TOP_HOST_CORNERS),\
	  echo "$(corner) $$(cat $(TOP_VIEWS)/ptc_host_$(corner).latency 2>/dev/null || echo none)" \
	    "$$(cat $(TOP_VIEWS)/ptc_host_$(corner).sinks 2>/dev/null)";) } \
	  > $(TOP_VIEWS)/latency.txt

top-abstract: $(TOP_HOST_VIEWS)

# Floorplan, from the netlist and the partition's abstract
TOP_FLOORPLAN_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_HOST_VIEWS) flow/ptc_top/config.mk \
  flow/scripts/top_outline.tcl flow/scripts/top_pins.tcl flow/scripts/top_floorplan.tcl \
  flow/scripts/top_pdn.tcl flow/scripts/top_scan.tcl
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))

# The link only warns of a partition pin that the abstract lacks, so a netlist
# newer than the partition's database stops here.
$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc &: $(TOP_BUILD)/floorplan.sha1
	$(TOP_FLOW) do-1_synth
	@if grep STA-0201 $(TOP_BUILD)/logs/asap7/ptc_top/base/1_synth.log; then \
	  echo "The netlist and the partition abstract disagree: rebuild the partition first"; \
	  exit 1; \
	fi
	$(TOP_FLOW) do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement
TOP_PLACE_INPUTS := $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
  flow/ptc_top/config.mk flow/scripts/top_global_place.tcl flow/scripts/top_scan_chains.tcl
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place.sha1
	$(TOP_FLOW) do-place

top-place: $(TOP_RESULTS)/3_place.odb

# Clock tree, with scan shift and functional timing repaired after it
TOP_CTS_INPUTS := $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
  $(wildcard constraints/ptc_top_*.sdc) $(TOP_VIEWS)/latency.txt \
  flow/ptc_top/config.mk flow/scripts/top_clock_trunk.tcl flow/scripts/top_cts.tcl \
  flow/scripts/top_scan_en_paths.tcl
$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.sha1
	$(TOP_FLOW) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# Global route, with repair on its parasitics
TOP_GRT_INPUTS := $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/ptc_top/config.mk \
  flow/scripts/top_global_route.tcl
$(eval $(call top_stamp,grt,$(TOP_GRT_INPUTS)))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/grt.sha1
	$(TOP_FLOW) do-grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route and fill cells
TOP_ROUTE_INPUTS := $(TOP_RESULTS)/5_1_grt.odb flow/ptc_top/config.mk flow/scripts/top_detail_route.tcl
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))

# TOP_ROUTE_PASSES cuts detailed routing short, for a first look at a layout
# that the router does not finish in time; empty leaves the router's own limit
TOP_ROUTE_PASSES ?=

$(TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/route.sha1
	$(TOP_FLOW) $(if $(TOP_ROUTE_PASSES),DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# Final database, parasitics, netlist and GDS with the partitions' GDS merged
TOP_FINAL_INPUTS := $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
  $(HOST_RESULTS)/6_final.gds flow/ptc_top/config.mk flow/scripts/top_layer_rc.tcl
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

$(TOP_RESULTS)/6_final.gds: $(TOP_BUILD)/final.sha1
	$(TOP_FLOW) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/5_route.spef

top-final: $(TOP_RESULTS)/6_final.gds

# Timing ECO on the routed top: repair on the final stage's parasitics, the
# changed nets routed again, and the final stage rerun on the result
# Nets of cells within this distance (um) of a new or resized cell in its row
# can be routed again too. 0: on the partition (run 23) a halo of 1 um added
# 909 nets and eight times the router's violations after its first pass, and
# did not keep pins from losing their access points.
TOP_ECO_HALO := 0
TOP_ECO_INPUTS := $(TOP_BUILD)/final.sha1 flow/ptc_top/config.mk flow/ptc_top/eco.mk flow/scripts/eco_timing.tcl \
  flow/scripts/top_eco_clock.tcl flow/scripts/top_eco_post.tcl flow/scripts/host_sinks.tcl \
  flow/scripts/eco_route.tcl flow/scripts/eco_constraints.tcl flow/scripts/top_scan_en_paths.tcl \
  mk/eco.mk mk/top.mk
$(eval $(call top_stamp,eco,$(TOP_ECO_INPUTS)))
# The ECO's own settings (flow/ptc_top/eco.mk, which reads config.mk first)
TOP_ECO_FLOW = $(TOP_FLOW) DESIGN_CONFIG=flow/ptc_top/eco.mk ECO_HALO=$(TOP_ECO_HALO)

# One round, as run 27 was made (runs/19_top_eco.rst). The partition's sinks
# against its insertion, read midway between early and late for each corner
# in a session of its own (flow/scripts/host_sinks.tcl), set the window that
# the clock balancing keeps the top's registers in (ECO_HOST_SINKS_* in
# flow/ptc_top/eco.mk).
TOP_ECO_HOST := $(TOP_BUILD)/eco_host
$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.sha1 $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_ECO_HOST)
	$(foreach corner,slow fast,\
	  HOST_LIBS="$$($(HOST_FLOW) $(addprefix print-,$(host_libs_$(corner))) | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	  HOST_ODB=$(HOST_RESULTS)/$(HOST_ABSTRACT_SOURCE).odb HOST_SDC=$(TOP_VIEWS)/ptc_host.sdc \
	  HOST_SPEF=$(HOST_ABSTRACT_SPEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  HOST_SINKS_OUT=$(TOP_ECO_HOST)/ptc_host_$(corner).sinks \
	  openroad -no_init -no_splash -exit flow/scripts/host_sinks.tcl \
	    > $(TOP_ECO_HOST)/sinks_$(corner).log 2>&1 \
	    || { tail -20 $(TOP_ECO_HOST)/sinks_$(corner).log; exit 1; };)
	$(call eco_run,$(TOP_RESULTS),$(TOP_ECO_FLOW))
	$(TOP_ECO_FLOW) do-6_report do-gds
	for kind in odb sdc spef v; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_eco_final.$$kind; done
	touch $@

top-eco: $(TOP_BUILD)/eco.done

# Threshold-voltage ECO on the routed top, after the timing ECO: top_swap.py
# chooses LVT cells to make RVT, for the clock skew over both levels and the
# last hold misses, in flat OpenSTA sessions of both levels' final netlists and
# parasitics; top_swap_apply.tcl swaps them in the routed database, whose
# wires stay as they are, and the final stage and the GDS are made again. It
# starts from the timing ECO's results, kept as 6_eco_final.*, since it writes
# 6_final.* itself.
# A second round of the timing ECO (run 28) routed for over an hour without
# converging; this needs no routing (runs/20_top_swap.rst).
TOP_SWAP_INPUTS := $(TOP_BUILD)/eco.sha1 flow/scripts/top_swap.py flow/scripts/top_swap_probe.tcl \
  flow/scripts/top_swap_apply.tcl flow/scripts/top_swap_fit.tcl tools/flat_session.tcl \
  constraints/ptc_top_func.sdc \
  constraints/ptc_top_common.sdc
$(eval $(call top_stamp,swap,$(TOP_SWAP_INPUTS)))
TOP_SWAP_OUT := $(TOP_BUILD)/swap
top_swap_libs = $(sort $(filter-out %/ptc_host_slow.lib %/ptc_host_fast.lib, \
  $(shell $(HOST_FLOW) print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //') \
  $(shell $(TOP_FLOW) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')))

top_flow_libs = $(shell $(TOP_FLOW) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')

$(TOP_BUILD)/swap.done: $(TOP_BUILD)/swap.sha1 $(TOP_BUILD)/eco.done
	rm -rf $(TOP_SWAP_OUT)
	python3 flow/scripts/top_swap.py --out $(TOP_SWAP_OUT) \
	  --host-netlist $(HOST_RESULTS)/6_final.v --top-netlist $(TOP_RESULTS)/6_eco_final.v \
	  --host-spef-SS $(HOST_RESULTS)/6_final.spef --host-spef-FF $(HOST_RESULTS)/6_final.spef \
	  --top-spef-SS $(TOP_RESULTS)/6_eco_final.spef --top-spef-FF $(TOP_RESULTS)/6_eco_final.spef \
	  --libs-SS "$(call top_swap_libs,SLOW)" --libs-FF "$(call top_swap_libs,FAST)" \
	  --top-libs-SS "$(call top_flow_libs,SLOW)" --top-libs-FF "$(call top_flow_libs,FAST)" \
	  --odb $(TOP_RESULTS)/6_eco_final.odb
	SWAP_FILE=$(CURDIR)/$(TOP_SWAP_OUT)/swaps.txt $(TOP_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_swap_apply.tcl RUN_LOG_NAME_STEM=6_swap
	$(call eco_constraints,$(TOP_RESULTS),$(TOP_FLOW))
	$(TOP_FLOW) do-6_report do-gds
	touch $@

top-swap: $(TOP_BUILD)/swap.done

# Supply bumps for sign-off's power sources, from the grid as built
top-bumps: $(TOP_RESULTS)/3_place.odb
	ODB_FILE=$< BUMPS_FILE=$(TOP_BUILD)/bumps.toml \
	  openroad -no_init -no_splash -exit flow/scripts/top_bumps.tcl
	@echo "written $(TOP_BUILD)/bumps.toml"

# Feed points of the partition's supply for its sign-off, where the top's M7
# straps cross its M6 straps
host-ir-sources: $(TOP_RESULTS)/2_floorplan.odb
	ODB_FILE=$< SOURCES_FILE=$(TOP_BUILD)/host_ir_sources.toml \
	  openroad -no_init -no_splash -exit flow/scripts/host_ir_sources.tcl
	@echo "written $(TOP_BUILD)/host_ir_sources.toml"

# Early sign-off and picture of the placed top, as it stands
top-early:
	signoff run signoff/ptc_top.toml --early $(TOP_RESULTS)/3_place.odb

top-image:
	ODB_FILE=$(TOP_RESULTS)/3_place.odb BOXES_FILE=$(TOP_BUILD)/3_place.boxes \
	  openroad -no_init -no_splash -exit flow/scripts/top_image.tcl
	mkdir -p doc/images
	$(PYTHON_EXE) flow/scripts/top_image.py $(TOP_BUILD)/3_place.boxes doc/images/ptc_top_placed.png

# Picture of the routed top
.PHONY: top-image-routed
top-image-routed:
	ODB_FILE=$(TOP_RESULTS)/6_final.odb BOXES_FILE=$(TOP_BUILD)/6_final.boxes \
	  openroad -no_init -no_splash -exit flow/scripts/top_image.tcl
	mkdir -p doc/images
	$(PYTHON_EXE) flow/scripts/top_image.py $(TOP_BUILD)/6_final.boxes doc/images/ptc_top_routed.png

top-clean:
	rm -rf $(TOP_BUILD)
