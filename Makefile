# Greenshank-PTC build and check targets
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: help ci bench early check model signoff clean

help:
	@echo "make ci        checks run on every landing (bench, flow through global placement, early sign-off)"
	@echo "make bench     signoff design and bench checks at both levels"
	@echo "make model     Murphi models of the protocol (outside CI)"
	@echo "make host-place / top-place   flow through placement"
	@echo "make signoff   every level to GDS and the whole sign-off (outside CI)"
	@echo "make four-state   no control output unknown after reset (in CI)"
	@echo "make scan-sim     shift through every chain of the final netlists"
	@echo "make own-checks   flat timing, clock report, area, Vt, floorplan and IR sum"
	@echo "make handoff      GDS, LEF, Liberty, netlists, SPEF, SDC and pin lists"

include $(sort $(wildcard mk/*.mk))

ci:
	bash tools/ci_checks.sh

bench:
	signoff run signoff/ptc_host.toml --only lock,design,bench --out build/signoff/ptc_host.bench
	signoff run signoff/ptc_top.toml --only lock,design,bench --out build/signoff/ptc_top.bench

model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*
