# Whole sign-off and hand-off views

.PHONY: signoff handoff

# Every level from its sources to GDS, the signoff command at both levels and
# the project's own checks. It takes hours, so it stays out of CI.
signoff:
	bash tools/signoff_all.sh

# Views for chip integration, copied from the routed levels
HANDOFF := build/handoff
HANDOFF_HOST := build/ptc_host/results/asap7/ptc_host/base
HANDOFF_TOP := build/ptc_top/results/asap7/ptc_top/base
HANDOFF_VIEWS := build/ptc_top/host

handoff: host-final top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ptc_host $(HANDOFF)/ptc_top
	cp $(HANDOFF_HOST)/6_final.gds $(HANDOFF)/ptc_host/ptc_host.gds
	cp $(HANDOFF_HOST)/6_final.v $(HANDOFF)/ptc_host/ptc_host.v
	cp $(HANDOFF_HOST)/6_final.spef $(HANDOFF)/ptc_host/ptc_host.spef
	cp $(HANDOFF_VIEWS)/ptc_host.lef $(HANDOFF)/ptc_host/ptc_host.lef
	cp $(HANDOFF_VIEWS)/ptc_host_slow.lib $(HANDOFF_VIEWS)/ptc_host_fast.lib \
	  $(HANDOFF_VIEWS)/ptc_host_typical.lib $(HANDOFF)/ptc_host/
	cp constraints/ptc_host.sdc constraints/ptc_host_func.sdc constraints/ptc_host_shift.sdc \
	  $(HANDOFF)/ptc_host/
	cp flow/ptc_host/pin_order.txt $(HANDOFF)/ptc_host/pin_order.txt
	PINS_ODB=$(HANDOFF_HOST)/6_final.odb PINS_OUT=$(HANDOFF)/ptc_host/pins.txt \
	  openroad -no_init -no_splash -exit tools/write_pins.tcl
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/ptc_top/ptc_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/ptc_top/ptc_top.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/ptc_top/ptc_top.spef
	cp constraints/ptc_top_common.sdc constraints/ptc_top_func.sdc constraints/ptc_top_shift.sdc \
	  $(HANDOFF)/ptc_top/
	PINS_ODB=$(HANDOFF_TOP)/6_final.odb PINS_OUT=$(HANDOFF)/ptc_top/pins.txt \
	  openroad -no_init -no_splash -exit tools/write_pins.tcl
	cd $(HANDOFF) && find . -type f | sort | xargs sha1sum > SHA1SUMS
