# Configuration of the top's timing ECO (make top-eco): the flow's own
# configuration, then the ECO's settings that differ from it. They stand in a
# file of their own, which only the ECO stage reads and keys on, so that a
# change to them runs the ECO again and leaves the layout before it as built.
include flow/ptc_top/config.mk

# The branches balanced again on the routed wires, ahead of hold repair, and
# the four partition clock pins balanced to the latest of them first
# (flow/scripts/top_eco_clock.tcl). config.mk holds ECO_CLOCK_BALANCE at 0
# from run 27, when a delay buffer's new nets were thought to need a routing
# and an extraction of their own. The buffers stand right at the pin they
# delay, so their nets are short, and the ECO's one routing takes them with
# the hold buffers. Run 36, without them: the routed pins 33.2 ps apart at SS,
# the top's east and middle branches 35 to 45 ps before their target, port
# registers 71.3 ps from the mean (limit 58.8) and skew over both levels
# 119.5 ps (limit 100).
export ECO_CLOCK_BALANCE = 1
export ECO_CLOCK_PIN_BALANCE = 1

# Vias kept out of the partitions but for a strip along their edges, in the
# ECO's routing session (flow/scripts/eco_route.tcl): run 36's four M6 shorts
# were pads of V6 vias 0.29 to 0.39 um inside u_host0's east edge. The
# abstract's windows reach 0.32 um in from the edge, and a V6 pad 0.027 um
# past its via.
export ECO_BLOCK_CUT_MASTER = ptc_host
export ECO_BLOCK_CUT_LAYERS = V4 V5 V6
export ECO_BLOCK_CUT_EDGE = 0.29

# The top's registers are padded into a window against the partitions'
# sinks that keeps skew over both levels within this (config.mk: 90). The
# fewest buffers bring a branch just inside the window, so with 90 the
# branches would gather at its early end while the west port's registers
# stay at its late end, about 75 ps apart at SS, against port registers
# within 58.8 ps of the top's mean.
export ECO_CLOCK_SKEW = 75

# Sizes tried for the delay buffer in front of an early partition clock pin
# (LVT, like the tree's buffers)
export ECO_CLOCK_PIN_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
