# ptc_host on ASAP7, run from the project's root by mk/host.mk

export DESIGN_NAME = ptc_host
export PLATFORM    = asap7

HOST_DIR  := $(abspath $(dir $(DESIGN_CONFIG)))
HOST_ROOT := $(abspath $(HOST_DIR)/../..)

# Design
HOST_RTL = ptc_pkg.sv ptc_sram_256x32.sv ptc_sram_256x64.sv ptc_lookup.sv ptc_miss_file.sv \
           ptc_park_buffer.sv ptc_walker.sv ptc_remap.sv ptc_host.sv
export VERILOG_FILES = $(addprefix $(HOST_ROOT)/rtl/,$(HOST_RTL))
export SDC_FILE      = $(HOST_ROOT)/constraints/ptc_host.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. RVT and SLVT are there for
# the mapper and the resizer; the SLVT share is counted after placement (limit 32%).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so ours needs override.
# DFFHQx4 has no scan twin, and flops with asynchronous set or reset have none either.
# SDFH stays usable so that repair can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
# Arrays are registers here, not memories: as memories, the loop writes of the
# valid bits became thousands of write ports and stalled synthesis.
export SYNTH_SLANG_ARGS        = --no-implicit-memories
export SYNTH_SCRIPT            = $(HOST_ROOT)/flow/scripts/host_synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export HOST_CLOCK_GATE           = ICGx1_ASAP7_75t_R
export HOST_CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The outline is sized for 54% utilization of the core by the measured area of
# cells and taps, with the clock tree and hold buffers counted (runs 26 and 30:
# 5,722 um2 of cells and 43 um2 of taps), and the SRAMs' area, read from their
# LEFs. The core is 200 rows (54.0 um) tall, so its width is that area over
# 0.54 x 54.0 um, rounded up to whole sites: 6,337 sites (342.198 um). The die
# is one row larger all round, because the grid drops the vias of a rail that
# lies on the die's edge, so it is 342.738 x 54.54 um (18,693 um2).
export HOST_HEIGHT = 54.000
export HOST_CELL_AREA   = 5765
export HOST_UTILIZATION = 0.54
export HOST_SITE_WIDTH  = 0.054
HOST_SRAM_AREA := $(shell awk '/^MACRO fakeram/ { macro = 1 } macro && $$1 == "SIZE" { total += 4 * $$2 * $$4; macro = 0 } \
                    END { printf "%.3f", total }' $(addprefix $(FLOW_HOME)/platforms/$(PLATFORM)/lef/,fakeram7_256x32.lef fakeram_256x64.lef))
export HOST_SRAM_AREA
$(if $(filter-out 0.000,$(HOST_SRAM_AREA)),,$(error ptc_host: no SRAM area read from the LEFs under FLOW_HOME))
export HOST_WIDTH  := $(shell awk 'BEGIN { w = ($(HOST_CELL_AREA) + $(HOST_SRAM_AREA)) / $(HOST_UTILIZATION) / $(HOST_HEIGHT); \
                       s = $(HOST_SITE_WIDTH); n = int(w / s); if (n * s < w - 1e-9) n++; printf "%.3f", n * s }')
export HOST_MARGIN = 0.270
export CORE_AREA   := $(shell awk 'BEGIN { m = $(HOST_MARGIN); \
                       printf "%.3f %.3f %.3f %.3f", m, m, m + $(HOST_WIDTH), m + $(HOST_HEIGHT) }')
export DIE_AREA    := $(shell awk 'BEGIN { m = $(HOST_MARGIN); \
                       printf "0 0 %.3f %.3f", 2 * m + $(HOST_WIDTH), 2 * m + $(HOST_HEIGHT) }')

# SRAM row: width of the channel between the pin edges of one way's tag and data,
# and the keep-out between an SRAM and the rows
export HOST_SRAM_CHANNEL = 12.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

# Our script places every SRAM. The macro placer then only checks that each fits
# the core with its halo, which the default halo of 10 um fails for 42 um SRAMs
# in a 54 um core.
export MACRO_PLACE_HALO  = 1 1

export MACRO_PLACEMENT_TCL = $(HOST_ROOT)/flow/scripts/host_floorplan.tcl
export TAPCELL_TCL         = $(HOST_ROOT)/flow/scripts/host_tapcell.tcl
export PDN_TCL             = $(HOST_ROOT)/flow/scripts/host_pdn.tcl
export POST_PDN_TCL        = $(HOST_ROOT)/flow/scripts/host_pins.tcl
export HOST_PIN_ORDER      = $(HOST_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL  = $(HOST_ROOT)/flow/scripts/host_scan.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL  = $(HOST_ROOT)/flow/scripts/host_gp_checks.tcl
export POST_GLOBAL_PLACE_TCL = $(HOST_ROOT)/flow/scripts/host_scan_chains.tcl
# Density follows the cells' share of the free rows, with some room to spread.
export PLACE_DENSITY_LB_ADDON = 0.15

# Routing
export MAX_ROUTING_LAYER = M6

# Repair
# Hold inside a block reads a few ps worse in flat timing than alone, so repair
# leaves 10 ps.
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Timing repair runs in our POST_CTS_TCL, after the SDC is read again with the
# tree built, so that port delays count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST  = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The clock gates stand in for leaf buffers, so clk is the only net that gets a
# tree. The gates are the builder's macro sinks, and its stock clusters for them
# (4 within 84 um) made that tree about 40 ps deeper. The builder buffers long
# branches itself every 50 um: on the 342.7 um outline repair_clock_nets
# repeated a 100 um branch after balancing, and its five leaves came 60 ps late
# (run 32).
export CTS_ARGS      = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                       -distance_between_buffers 50 \
                       -clk_nets clk -macro_clustering_size 10 -macro_clustering_max_diameter 40
export PRE_CTS_TCL   = $(HOST_ROOT)/flow/scripts/host_cts.tcl
export POST_CTS_TCL  = $(HOST_ROOT)/flow/scripts/host_cts_repair.tcl
export HOST_CONSTRAINTS = $(HOST_ROOT)/constraints/ptc_host.sdc
# Leaves are padded up to the arrival that 97% of the sinks reach, and a
# group within 12 ps of it is left alone.
export HOST_CLOCK_BALANCE_TCL     = $(HOST_ROOT)/flow/scripts/host_clock_balance.tcl
export HOST_CLOCK_TARGET_QUANTILE = 0.97
export HOST_CLOCK_WINDOW          = 24

# Repair margins from the tree on
# They replace the placement's figures here, so that the earlier stages keep
# their keys. Setup read 57 ps worse on extracted parasitics than at global
# route. Hold repair at 18 ps ran out of buffers (RSZ-0060) on the scan paths,
# so it leaves 12 ps. Slew is repaired to 70% of the limit, because the final
# wires and later clones loaded some nets by a further 40%.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 12
export SLEW_MARGIN        = 30

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(HOST_ROOT)/flow/scripts/host_grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOST_ROOT)/flow/scripts/host_grt.tcl

# Detailed route

# Final
export POST_FINAL_REPORT_TCL = $(HOST_ROOT)/flow/scripts/host_final.tcl
# Timing ECO
# Repair on the routed partition's extracted wires (ps). Flat timing read
# hold inside a partition 4 to 6 ps worse than the partition alone.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 8
# The constraints read afresh on the extracted wires before repair
# (flow/scripts/eco_timing.tcl). Run 35's ECO counted input budgets from
# 5_route.sdc's reference register, 8.5 ps after the mean at FF, and its
# sign-off read hold +1.5 ps against this 8 ps margin.
export ECO_FRESH_CONSTRAINTS = 1
# Every output leaves through a buffer and every input meets one first
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
# Setup is repaired by sizing alone. Run 23 let the repair clone a buffer,
# whose new net it timed on estimated wires; routed, that net's wire took
# 139 ps and the path fell from -9.9 to -107 ps.
export ECO_SETUP_ARGS = -skip_buffering -skip_gate_cloning -skip_buffer_removal
# ECO_ROUTE_INSTS, ECO_REROUTE_NETS and ECO_CUT_KEEPOUTS named cells, a net and
# a via keep-out of the 315.5 um outline's layout (runs 21 and 23); they are
# left unset on the present outline until its own routing names any.
# Constraints read afresh at the end of the ECO (flow/scripts/eco_constraints.tcl)
export ECO_CONSTRAINTS = $(HOST_CONSTRAINTS)
