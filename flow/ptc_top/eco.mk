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
# delay (for a partition clock pin, at the input of the repeater that drives
# its run net), so their nets are short, and the ECO's one routing takes them with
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
# sinks that keeps skew over both levels within this (config.mk: 90; run 37:
# 75). The window counts each partition's sinks from its clock pin as this
# session reads it, midway between early and late as the clock report does
# (ECO_HOST_SINKS_*, written ahead of the ECO by flow/scripts/host_sinks.tcl).
# Run 37 took the earliest early and latest late arrival of the views' .sinks
# files, 104.6 ps apart at SS against 68.5 ps midway, and so asked for 75 to
# land at 105.1 ps. 10 ps are left for the partition's first stages, which the
# session cannot see (their delay follows the slew at each copy's pin: 3.5 ps
# apart between the copies in run 36), and for the routing of the new
# buffers' nets.
export ECO_CLOCK_SKEW = 90
# The top's registers within this of the partitions' registers' mean arrival,
# so that the top's mean lands near it and the port registers stay within
# sign-off's 58.8 ps of the top's mean (flow/scripts/top_eco_clock.tcl).
# Trials on run 36's routed top, in sessions that stop after the balancing:
# none, the west port's registers 67.7 ps after the top's mean at SS; 45,
# 55.6 ps; 40, 48.8 ps, with skew over both levels 85.8 ps at SS and 90.3 ps
# at FF as the session reads it, and 61 delay buffers.
export ECO_CLOCK_PORT_SPAN = 40
export ECO_HOST_SINKS_SLOW = build/ptc_top/eco_host/ptc_host_slow.sinks
export ECO_HOST_SINKS_FAST = build/ptc_top/eco_host/ptc_host_fast.sinks

# A partition clock pin within this of the latest at both corners takes no
# delay buffer (the pins' limit is 20 ps apart)
export ECO_CLOCK_PIN_TOLERANCE = 8

# Sizes tried for the one or two delay buffers in front of the repeater that
# drives an early partition clock pin's run net (LVT, like the tree's buffers)
export ECO_CLOCK_PIN_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Cells whose nets are routed again with the ECO's from the first try: the
# router stopped on a pin of each without an access point (DRT-1231) in the
# first two tries of run 37 (u_egress/station_header[42] in run 36 as well),
# and each try costs about 20 minutes
export ECO_ROUTE_INSTS = u_egress/station_header\[42\]$$_DFFE_PP_ u_dir_cache/valid\[0\]\[108\]$$_DFFE_PP_
