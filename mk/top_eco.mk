# Timing ECO of ptc_top, after its final stage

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
  mk/eco.mk mk/top_eco.mk
$(eval $(call top_stamp,eco,$(TOP_ECO_INPUTS)))
# The ECO's own settings (flow/ptc_top/eco.mk, which reads config.mk first)
TOP_ECO_FLOW = $(TOP_FLOW) DESIGN_CONFIG=flow/ptc_top/eco.mk ECO_HALO=$(TOP_ECO_HALO)

# One round, as run 27 was made (runs/19_top_eco.rst). The partition's sinks
# against its insertion, read midway between early and late for each corner
# in a session of its own (flow/scripts/host_sinks.tcl), set the window that
# the clock balancing keeps the top's registers in (ECO_HOST_SINKS_* in
# flow/ptc_top/eco.mk).
TOP_ECO_HOST := $(TOP_BUILD)/eco_host
# The final stage's GDS is order-only, since the threshold-voltage ECO writes
# it again, and its key (final.sha1) is among this stage's inputs.
$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.sha1 | $(TOP_RESULTS)/6_final.gds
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
