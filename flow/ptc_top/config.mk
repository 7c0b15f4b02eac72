# ptc_top in OpenROAD-flow-scripts, with ptc_host as a hardened block

export PLATFORM = asap7
export DESIGN_NAME = ptc_top
export DESIGN_NICKNAME = ptc_top

# Sources
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/ptc_top_func.sdc

# Partition views, written from the partition's database by make top-abstract
export HOST_VIEWS = build/ptc_top/host

# Synthesis
# ptc_host is a black box here, and its Liberty is read from the floorplan on.
# CORNER names the library that synthesis maps to. LVT comes first, so flops
# and clock buffers match the partition's.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ptc_host
export SYNTH_SCRIPT = flow/scripts/top_synth.tcl
export SYNTH_ARGS = -noabc
export TOP_UNITS = ptc_ingress ptc_egress ptc_walk_arbiter ptc_dir_cache ptc_invalidate \
                  ptc_ahb_regs ptc_reset_sync
export TOP_CLOCK_GATE = ICGx1_ASAP7_75t_R
export TOP_CLOCK_GATE_MIN = 4
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The platform sets DONT_USE_CELLS after this file is read, hence the override.
# DFFHQx4 has no scan twin. DFFASRHQNx1 stays, for the reset synchronizer.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4*

# SRAMs and the partition views
# Synthesis reads the partition's SRAM too, since the frontend checks the
# partition's RTL even though it keeps it a black box.
export TOP_SRAMS = fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(HOST_VIEWS)/ptc_host.lef
export TOP_SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_GDS = build/ptc_host/results/asap7/ptc_host/base/6_final.gds

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(HOST_VIEWS)/ptc_host_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(HOST_VIEWS)/ptc_host_fast.lib

# Floorplan
# The outline follows from the partition's, four of them stacked with their
# channels between the west and east strips (widths in um). The partition is
# 342.738 x 54.54 um at 54% utilization (flow/ptc_host/config.mk). The west
# strip holds the west stations and the binding SRAM, the east strip the east
# stations and the directory-entry cache SRAMs: at 54 um the east strip's
# cells stood at up to 83% in places and held most of the router's violations,
# so it stays at 71.766 um. That makes the top 440.424 um wide, and at 1.5
# times as wide as tall it is 293.6 um tall, of which four partitions and
# three channels of 10.8 um take 250.56 um. The other 43.2 um go to the south
# strip (AHB-Lite, clock, reset and scan pins, and the AHB-Lite registers) and
# the north strip, as whole multiples of the 1.08 um grid step and of the
# 0.27 um row, so that both are full rows of the top's own logic. The top is
# 440.424 x 293.76 um (129,379 um2).
export TOP_CHANNEL = 10.8
export TOP_WEST_STRIP = 25.92
export TOP_EAST_STRIP = 71.766
export TOP_SOUTH_STRIP = 23.76
export TOP_NORTH_STRIP = 19.44
export TOP_CORE_MARGIN = 1.08
export TOP_STATION_BAND = 10.8
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/scripts/top_pdn.tcl

# Scan
# Flops are swapped for their scan twins on the floorplan, so that placement
# sizes the rows for them, and stitched once they are placed.
export POST_FLOORPLAN_TCL = flow/scripts/top_scan.tcl
export TOP_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt

# Placement
# The placer's congestion estimate counts the tiles over the partitions as
# overflowing (two thirds of all tiles), while a global route of such a
# placement overflows nowhere. Routability mode then only spins.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_global_place.tcl

# Clock tree
# The trunk to the partitions and the feeds of the top's register trees are
# built by script. The tool builds only the trees below the taps, and timing is
# repaired after the tree against the committed constraints, whose port
# budgets count from the built tree's mean arrival.
export PRE_CTS_TCL = flow/scripts/top_clock_trunk.tcl
export POST_CTS_TCL = flow/scripts/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = constraints/ptc_top_func.sdc
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5
# Slew is repaired to 70% of the limit, as in the partition: run 18 had 68
# pins over the limit at sign-off (up to 502 ps), on the placement buffers of
# long nets, once the final wires were extracted.
export SLEW_MARGIN = 30

# Routing
# Signals and clocks stay on M7 and below, under the M8 and M9 supply mesh.
# Global routing is given M8 without capacity, so that M7 stays open over the
# partitions, and detailed routing is held to M7.
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/scripts/top_detail_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/scripts/top_layer_rc.tcl

# Timing ECO on the routed top (ps)
# Hold read up to 37.5 ps worse at sign-off than the flow had repaired it,
# once the clock tree was routed, so the ECO repairs it on extracted wires.
export ECO_SETUP_MARGIN = 5
# Sign-off must read at least 3 ps of hold at every corner. The ECO repairs to
# 5 ps over both modes, so that the threshold-voltage swaps after it and the
# difference between its session and sign-off have 2 ps. 8 ps buffered 1,500
# endpoints, most of them SI pins that sign-off passes.
export ECO_HOLD_MARGIN = 5
export ECO_GLOBAL_ROUTE_TCL = flow/scripts/top_global_route.tcl
# New nets are timed on wire-load estimates: no cloned gates (run 23).
export ECO_SETUP_ARGS = -skip_gate_cloning

# Clock gates sized for slew, hold margin at the partitions' edges, and the
# clock branches measured on the routed wires (top_eco_clock.tcl)
export ECO_PRE_REPAIR_TCL = flow/scripts/top_eco_clock.tcl
export ECO_POST_REPAIR_TCL = flow/scripts/top_eco_post.tcl
# Balancing the branches again (1) puts delay buffers on clock nets whose
# delay the session can only estimate on wire loads, so it needs a round of
# its own with a routing and an extraction before the hold repair: two
# routings of the top, over three hours. Off in the run of record.
export ECO_CLOCK_BALANCE = 0
# Delay cells ahead of early branches: LVT, like the tree's buffers, so that
# a branch moves alike at both corners (an RVT cell gave 60 ps at SS for
# 22 ps at FF in front of a clock gate)
export ECO_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# Sign-off's 60 ps at the typical corner read 0.75 of the slow corner's slew
# on run 24 (66.9 ps against 89.0 ps on the same pin)
export ECO_CLOCK_SLEW_SLOW = 72
# Skew over both levels aimed at (limit 100)
export ECO_CLOCK_SKEW = 90
# Flat timing read hold across the partitions' edges 15.5 to 17.3 ps worse
# than the views at FF (runs 24 and 25)
export ECO_EDGE_HOLD_MARGIN = 16
# Constraints read afresh at the end of the timing and threshold-voltage ECOs
# (flow/scripts/eco_constraints.tcl)
export ECO_CONSTRAINTS = $(TOP_SDC)
export ECO_FLOW_CONSTRAINTS_TCL = flow/scripts/top_scan_en_paths.tcl
