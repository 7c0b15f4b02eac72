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
# The core is 5833 sites by 200 rows. At 54% of it, cells and taps may take
# 0.54 x 17009 um2 less the SRAMs' 4213 um2, which is 4972 um2. The die is one
# row larger all round, because the grid drops the vias of a rail that lies on
# the die's edge.
export HOST_WIDTH  = 314.982
export HOST_HEIGHT = 54.000
export HOST_MARGIN = 0.270
export CORE_AREA   = $(shell awk 'BEGIN { m = $(HOST_MARGIN); \
                       printf "%.3f %.3f %.3f %.3f", m, m, m + $(HOST_WIDTH), m + $(HOST_HEIGHT) }')
export DIE_AREA    = $(shell awk 'BEGIN { m = $(HOST_MARGIN); \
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
# (4 within 84 um) made that tree about 40 ps deeper.
export CTS_ARGS      = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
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
# Every output leaves through a buffer and every input meets one first
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
# Setup is repaired by sizing alone. Run 23 let the repair clone a buffer,
# whose new net it timed on estimated wires; routed, that net's wire took
# 139 ps and the path fell from -9.9 to -107 ps.
export ECO_SETUP_ARGS = -skip_buffering -skip_gate_cloning -skip_buffer_removal
# Cells whose pins had no access point in run 23's detailed routing: their
# nets are routed again from the start
export ECO_ROUTE_INSTS = u_park_buffer/slot_header\[975\]$$_DFFE_PP_ u_park_buffer/slot_header\[1262\]$$_DFFE_PP_
# The clock net under run 21's one DRC marker (V1.S.2 at 70.85, 39.32). Its
# via onto an ICGx6p67DC's clock pin stands 18 nm from a V1 inside that cell,
# corner to corner; the keep-out covers the cell's V1 and 10 nm around it.
export ECO_REROUTE_NETS = clknet_delay_166418
export ECO_CUT_KEEPOUTS = V1 70.816 39.284 70.854 39.322
