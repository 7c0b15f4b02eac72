# ptc_top through placement, with ptc_host as a hardened block

.PHONY: top-synth top-abstract top-final-views top-floorplan top-place top-cts top-grt top-route top-final top-eco top-swap \
  top-bumps host-ir-sources top-early top-image top-clean top-force

TOP_BUILD := build/ptc_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/ptc_top/base
TOP_VIEWS := $(TOP_BUILD)/host
TOP_CORES ?= 12
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/ptc_top/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES)

# The partition database that the top's layout is built on: 6_eco_final, the
# routed partition after its timing ECO, or 3_place for a trial of the top
# before the partition is routed. The partition's clock trim comes after it
# and moves only sinks inside the partition, so the top's layout stands, and
# its threshold-voltage ECO, sign-off and hand-off read the views of the
# final database (TOP_FINAL_VIEWS).
HOST_RESULTS := build/ptc_host/results/asap7/ptc_host/base
HOST_ABSTRACT_SOURCE ?= 6_eco_final
# Only the routed stages have extracted parasitics. Named, not found by
# wildcard, since make reads a wildcard before the partition's run has written
# the file.
HOST_ABSTRACT_SPEF = $(if $(filter 6_%,$(HOST_ABSTRACT_SOURCE)),$(HOST_RESULTS)/$(HOST_ABSTRACT_SOURCE).spef)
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

# $(call host_views,SOURCE,SPEF,FOLDER)
define host_views
	mkdir -p $(3)
	rm -f $(3)/ptc_host_*.latency $(3)/ptc_host_*.sinks
	grep -v '^set_driving_cell' $(HOST_RESULTS)/$(1).sdc > $(3)/ptc_host.sdc
	$(foreach corner,$(TOP_HOST_CORNERS),\
	  HOST_CORNER=$(corner) HOST_WRITE_LEF=$(if $(filter slow,$(corner)),1,0) \
	  HOST_LIBS="$$($(HOST_FLOW) $(addprefix print-,$(host_libs_$(corner))) | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	  HOST_ODB=$(HOST_RESULTS)/$(1).odb HOST_SDC=$(3)/ptc_host.sdc \
	  HOST_SPEF=$(2) \
	  HOST_CLOCK_BUILT=$(if $(filter 3_place,$(1)),0,1) \
	  HOST_VIEWS=$(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit flow/scripts/top_abstract.tcl \
	    > $(3)/abstract_$(corner).log 2>&1 \
	    || { tail -20 $(3)/abstract_$(corner).log; exit 1; };)
	$(PYTHON_EXE) flow/scripts/host_lef_cutouts.py $(3)/ptc_host.raw.lef $(3)/ptc_host.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	{ $(foreach corner,$(TOP_HOST_CORNERS),\
	  echo "$(corner) $$(cat $(3)/ptc_host_$(corner).latency 2>/dev/null || echo none)" \
	    "$$(cat $(3)/ptc_host_$(corner).sinks 2>/dev/null)";) } \
	  > $(3)/latency.txt
endef

$(TOP_HOST_VIEWS) &: $(TOP_BUILD)/abstract.sha1
	$(call host_views,$(HOST_ABSTRACT_SOURCE),$(HOST_ABSTRACT_SPEF),$(TOP_VIEWS))

top-abstract: $(TOP_HOST_VIEWS)

# Views of the partition's final database, after its clock trim, for the
# top's threshold-voltage ECO, its sign-off and the hand-off
TOP_FINAL_VIEWS := $(TOP_BUILD)/host_final
TOP_FINAL_VIEWS_INPUTS := $(HOST_RESULTS)/6_final.odb $(HOST_RESULTS)/6_final.sdc $(HOST_RESULTS)/6_final.spef \
  flow/ptc_host/config.mk flow/scripts/top_abstract.tcl flow/scripts/host_lef_cutouts.py
$(eval $(call top_stamp,final_views,$(TOP_FINAL_VIEWS_INPUTS)))
TOP_HOST_FINAL_VIEWS := $(TOP_FINAL_VIEWS)/ptc_host.lef \
  $(foreach corner,$(TOP_HOST_CORNERS),$(TOP_FINAL_VIEWS)/ptc_host_$(corner).lib) $(TOP_FINAL_VIEWS)/latency.txt

$(TOP_HOST_FINAL_VIEWS) &: $(TOP_BUILD)/final_views.sha1
	$(call host_views,6_final,$(HOST_RESULTS)/6_final.spef,$(TOP_FINAL_VIEWS))

top-final-views: $(TOP_HOST_FINAL_VIEWS)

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
# The partition's GDS is merged here as the top's layout was built on it. The
# threshold-voltage ECO merges the final one again, and keys on it.
TOP_FINAL_INPUTS := $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
  $(HOST_RESULTS)/6_eco_final.gds flow/ptc_top/config.mk flow/scripts/top_layer_rc.tcl
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

$(TOP_RESULTS)/6_final.gds: $(TOP_BUILD)/final.sha1
	$(TOP_FLOW) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/5_route.spef

top-final: $(TOP_RESULTS)/6_final.gds

# The timing ECO on the routed top is in mk/top_eco.mk, which is its key, so
# that an edit here leaves it standing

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
  constraints/ptc_top_common.sdc \
  $(HOST_RESULTS)/6_final.v $(HOST_RESULTS)/6_final.spef $(HOST_RESULTS)/6_final.gds $(TOP_HOST_FINAL_VIEWS)
$(eval $(call top_stamp,swap,$(TOP_SWAP_INPUTS)))
TOP_SWAP_OUT := $(TOP_BUILD)/swap
top_swap_libs = $(sort $(filter-out %/ptc_host_slow.lib %/ptc_host_fast.lib, \
  $(shell $(HOST_FLOW) print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //') \
  $(shell $(TOP_FLOW) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')))

# The top's flow with the partition's final views in place of those that its
# layout was built on, and with SLVT, which setup swaps may take
TOP_FINAL_FLOW = $(TOP_FLOW) HOST_VIEWS=$(TOP_FINAL_VIEWS) ASAP7_USE_VT="LVT RVT SLVT"

top_flow_libs = $(shell $(TOP_FINAL_FLOW) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')

$(TOP_BUILD)/swap.done: $(TOP_BUILD)/swap.sha1 $(TOP_BUILD)/eco.done
	rm -rf $(TOP_SWAP_OUT)
	python3 flow/scripts/top_swap.py --out $(TOP_SWAP_OUT) \
	  --host-netlist $(HOST_RESULTS)/6_final.v --top-netlist $(TOP_RESULTS)/6_eco_final.v \
	  --host-spef-SS $(HOST_RESULTS)/6_final.spef --host-spef-FF $(HOST_RESULTS)/6_final.spef \
	  --top-spef-SS $(TOP_RESULTS)/6_eco_final.spef --top-spef-FF $(TOP_RESULTS)/6_eco_final.spef \
	  --libs-SS "$(call top_swap_libs,SLOW)" --libs-FF "$(call top_swap_libs,FAST)" \
	  --top-libs-SS "$(call top_flow_libs,SLOW)" --top-libs-FF "$(call top_flow_libs,FAST)" \
	  --odb $(TOP_RESULTS)/6_eco_final.odb
	SWAP_FILE=$(CURDIR)/$(TOP_SWAP_OUT)/swaps.txt $(TOP_FINAL_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_swap_apply.tcl RUN_LOG_NAME_STEM=6_swap
	$(call eco_constraints,$(TOP_RESULTS),$(TOP_FINAL_FLOW))
	$(TOP_FINAL_FLOW) do-6_report do-gds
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
