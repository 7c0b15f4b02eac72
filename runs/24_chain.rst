The top's timing ECO balancing the clock (runs 35 and 37)
=========================================================

Run 37 is the top of the third chain on the frozen outlines, built by
``make signoff`` from the files of commit 8267c29 on 12 threads. Only the
top's timing ECO had new inputs, so the chain ran the top again from its
timing ECO on (the final stage too, since the partition's GDS differs by its
date), on the views of run 35's partition database, which the chain's ECO
stage rebuilt bit for bit (``6_final.odb`` has the same sha1). The partition's
sign-off was run again beside it, with run 35's verdict. Both sign-off runs
and the own checks read these databases.

What changed since run 36
-------------------------

All in the top's timing ECO, whose settings now stand in
``flow/ptc_top/eco.mk`` (it reads ``config.mk`` and sets what differs), so
that a change to them runs only the ECO again:

- The four partition clock pins are balanced to the latest of them
  (``ECO_CLOCK_PIN_BALANCE``). Each early pin takes one delay buffer right in
  front of it, of the size (``ECO_CLOCK_PIN_CELLS``, LVT ``BUFx2`` to
  ``BUFx12f``) that brings it nearest the latest pin at both corners, or none.
  The pins' spread is the run nets' wires (22 to 42 ps at both corners once
  routed), while a buffer gives about twice as much at SS as at FF, so one
  size cannot match both corners; the size is chosen on the worse of the two.
- The branches are balanced again on the routed wires ahead of hold repair
  (``ECO_CLOCK_BALANCE = 1``; ``config.mk`` had kept it at 0 since run 27),
  so that the ECO's one routing takes the delay buffers with the hold
  buffers.
- The wire from a net's driver to a new delay buffer keeps the delays that
  the routed pin had, at each corner (``sta::set_arc_delay`` on that wire arc).
  The session times routed wires from their extraction, in which the new
  buffer's input is no node, so that wire had timed as none: the first try of
  this chain read a buffer in front of ``u_host3/clk`` as -1.0 ps at FF, and
  the hold repair would have read every padded unit that much early.
- One calibrating buffer, in front of the unit furthest before its window,
  gives the step before any count; each unit then takes the count nearest its
  windows at both corners. The first try had given every early unit one
  buffer before any count, which took the west strip's gates, early only at
  FF, 35 ps past their window at SS.
- A tap is read over all the branches below it. ``eco_units`` had read each
  tap by its last branch alone (a ``dict get`` on a list with one set of keys
  for each branch), so ``clk_tap_west_0_gates`` read 480.5 to 481.2 ps at SS
  while the clock gate ``u_ingress/_7016_`` below it stood at 520.0 ps. The
  tap level had never run in a run of record.
- The top's registers are padded into a window for 75 ps of skew over both
  levels against the partitions' sinks (``ECO_CLOCK_SKEW``, 90 before), since
  the fewest buffers bring a branch just inside the window's early end while
  the west port's registers stay at its late end.
- Vias V4 to V6 are kept out of each partition's outline but for a 0.29 um
  strip along its edges in the ECO's routing session
  (``ECO_BLOCK_CUT_LAYERS``). Run 36's four M6 shorts were the pads of V6 vias
  0.29 to 0.39 um inside ``u_host0``'s east edge, beside the windows that the
  abstract opens around its pins.

The balancing was tried on run 36's routed top, in sessions that stop after
it, before the chain: pins within 15.1 ps at SS and 9.1 ps at FF (from 33.1
and 30.5 ps), the top's registers from 494.9 to 539.7 ps at SS around a mean
of 512.4 ps (routed: 405.2 to 521.0 around 433.7) and from 309.6 to 347.8 ps
at FF, with 119 delay buffers.

Partition, run 35 again
-----------------------

The chain's ECO stage ran again, since ``eco_route.tcl`` had changed, and
wrote the same ``6_final.odb`` (same sha1; the SPEF and GDS differ only by
their dates). Its sign-off (``-j 3 --record``, beside the top) gave SIGNOFF
PASS with 28 checks passed, setup +7.368 ps and hold +1.514 ps, as before
(runs/excerpts/ptc_host_run35_signoff.txt stands).

Top, run 37
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Up to the final stage
     -
     -
     - as run 36 (same inputs)
   * - Timing ECO, clock
     -
     -
     - pins: ``u_host0`` with ``BUFx10``, ``u_host1`` with ``BUFx2``, the
       others none, read in the session at 266.3, 270.1, 261.9, 255.0 ps at
       SS (from 239.5, 228.8, 261.9, 255.2); 68 delay buffers at 16 taps, 51
       in front of 36 clock gates; the session's top registers 494.9 to
       539.7 ps at SS around 512.4 ps
   * - Timing ECO, repair
     - +34.4
     - +5.0 (its session, with its margins)
     - 1,288 hold buffers (1,183 endpoints; run 36: 157); 1,482 cells new or
       resized, 2,874 nets routed again
   * - ECO routing
     -
     -
     - try 1 stopped on a pin without access point
       (``u_egress/station_header[42]``, as in run 36), try 2 on another
       (``u_dir_cache/valid[0][108]``), try 3 ended with 0 violations; the
       V4 to V6 keep-outs inside the partitions held
   * - Threshold-voltage ECO
     -
     -
     - goals not met; its flat probe read hold -24.45 ps at FF before any
       swap and no round better, so round 0 was applied (0 swaps)
   * - Sign-off
     - +37.3 (flow's report)
     - -4.7 (FF)
     - SIGNOFF FAIL: slack (hold at FF), clocks (slew at TT), and the two
       pending rows that nothing fails under any more; IR open

From the views to the end of the threshold-voltage ECO the top took 72
minutes (timing ECO session 2, routing 12, 20 and 21 over three tries, final
report and GDS 4, threshold-voltage ECO 8, constraints and final report 5).
Its sign-off took 25 minutes, the own checks 11.

Sign-off read (runs/excerpts/ptc_top_run37_signoff.txt)::

    fail hold/func/FF: -0.004685 ns (at least 0), u_dir_cache/read_addr[15][8]$_DFFE_PP_/QN to u_dir_cache/read_addr[6][8]$_DFFE_PP_/SI; 10 of 17122 endpoints miss, by 0.01965 ns in all
    fail hold/shift/FF: the same
    fail slew/func/TT: 68.383 ps (at most 60), u_dir_cache/read_addr[6][36]$_DFFE_PP_/CLK; 8 of 7810 pins over
    fail slew/shift/TT: the same
    fail pending/port_skew/func/SS/clk: nothing fails under the pending row ptc_top:clocks:port_skew/func/SS/clk: remove the row
    fail pending/rules/Short/M6: nothing fails under the pending row ptc_top:routing:rules/Short/M6: remove the row
    fail drop/VSS: 3.3684 % (at most 2), 23.6 mV at u_host3 (197.289, 48.891)
    fail drop/VDD: 4.7964 % (at most 2), 33.6 mV at u_host1 (197.289, 179.835)

What the balancing fixed: the port registers now lie within 58.8 ps of the
top's mean clock arrival at every corner (run 36: 71.3 ps at SS), and the
routing has no short (run 36: four at ``u_host0``'s east edge); drc, lvs,
setup (+37.3 ps in the flow's report) and levels pass. The two pending rows
for them are removed.

What it broke:

- Hold at FF on 10 scan-in endpoints inside ``u_dir_cache``, worst -4.7 ps.
  The capture flop ``read_addr[6][8]`` hangs 15.1 ps of wire after its clock
  gate ``u_dir_cache/_10228__copy24`` (an ``ICGx5``, sized up from ``ICGx4``
  by this ECO's slew step), with 55.7 ps of slew at its clock pin at FF.
  The ECO's session had read these paths above its 5 ps margin; the cause of
  the 10 ps between the two was not traced.
- Clock slew at TT on 8 register clock pins of ``u_dir_cache``, worst 68.4
  ps against 60, behind clock gates that the slew step had taken to its
  largest size. The delay buffers now in front of those gates drive their
  clock inputs with an ``LVT BUFx2``; whether that slows the gates' outputs
  was not measured.

Own checks on runs 35 and 37
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Runs 35 and 37
     - Runs 35 and 36
   * - Flat setup, SS, inside partitions / between levels / inside the top
     - 0 or better
     - +6.8 / +333.0 / +31.6 ps
     - +6.8 / +315.1 / +24.1 ps
   * - Flat hold, FF, inside partitions / between levels / inside the top
     - 0 or better
     - +4.5 / -24.4 / -4.7 ps (192 and 37 endpoints)
     - +4.5 / +7.8 / +2.9 ps
   * - Flat hold, SS, between levels / inside the top
     - 0 or better
     - -18.5 / -19.3 ps (76 and 95 endpoints)
     - met
   * - Clock insertion, both levels
     - 600 ps
     - 592.1 ps at SS, 428.2 ps at FF
     - 592.9 ps at SS, 428.5 ps at FF
   * - Clock skew over both levels
     - 100 ps
     - 105.1 ps at SS, 104.3 ps at FF
     - 119.5 ps at SS, 111.3 ps at FF
   * - Skew between the partition clock pins
     - 20 ps
     - 18.5 ps at SS, 26.9 ps at FF
     - 33.2 ps at SS, 30.3 ps at FF
   * - Hold buffers, share of cell area
     - under 10%
     - partition 7.90%, top 6.69%, instance 7.66%
     - 7.90%, 7.91%, 7.90%
   * - SLVT share, instance
     - 32% of cells
     - 10.98%
     - 10.93%
   * - IR over both levels, from sign-off
     - 3% per rail
     - VDD 0.72% + 4.80% = 5.52%, VSS 0.57% + 3.37% = 3.94%
     - the same
   * - IR over both levels, the top's share from ``make top-ir-spread``
     - 3% per rail
     - VDD 0.72% + 0.97% = 1.69%, VSS 0.57% + 1.22% = 1.79%
     - the same

Scan shift (8 of 8 chains at each level), four-state and ``make handoff``
passed. The excerpt is runs/excerpts/own_checks_run35_37.txt.

The clock report reads each partition pin where the partition's first
buffer takes it (``clkbuf_regs_0_/A``), inside the partition. There the pins
moved far less than the ECO's session had read them at the partition's pin
through its timing view:

.. list-table::
   :header-rows: 1

   * - Pin, mean at SS / FF (ps)
     - Run 36
     - ECO session, at the pin
     - Run 37, flat
   * - ``u_host0/clk`` (``BUFx10``)
     - 239.5 / 172.4
     - 266.3 / 187.3
     - 243.2 / 165.4
   * - ``u_host1/clk`` (``BUFx2``)
     - 229.2 / 162.2
     - 270.1 / 183.0
     - 255.0 / 169.3
   * - ``u_host2/clk``
     - 262.4 / 192.4
     - 261.9 / 192.1
     - 261.7 / 192.2
   * - ``u_host3/clk``
     - 256.2 / 185.8
     - 255.0 / 185.0
     - 255.0 / 185.2

Before the ECO the run nets reached the partitions' pins with about 100 ps
of slew at SS, through 22 to 42 ps of wire. A buffer right at the pin drives
it with a sharp edge, so the partition's own first stages get faster: the
``BUFx10`` in front of ``u_host0`` gained 3.7 ps at SS and lost 7.0 ps at FF
where the session read +26.8 and +15.1 ps. The session cannot see this,
since the partition's timing view ends at its pin. ``u_host0``'s registers
are then the earliest of all (mean 470.2 ps at SS, 312.6 ps at FF), and its
outputs into the top's registers, whose mean the ECO took from 460.6 to
522.3 ps at SS and from 302.4 to 338.2 ps at FF,
miss hold by up to 24.4 ps at FF in flat timing, 192 endpoints; the top's
sign-off, which times ``u_host0`` by its view, passes them. The same gap is
the rest of the flat misses inside the top at SS (-19.3 ps, 95 endpoints),
which sign-off passes too; those were not traced path by path.

What the next chain needs
-------------------------

- Judge the partition pins where flat timing reads them, inside the
  partition: either give the partition's timing view the slew dependence of
  its clock pin (its insertion taken at the slew that the top drives), or
  balance and repair hold between the levels on flat timing (both netlists),
  as the threshold-voltage ECO already probes.
- Until then keep the pins' driver slews as they were (no buffer right at a
  pin), and pad the pins on the run nets' repeaters instead, where the wire
  after them still shapes the edge.
- Hold repair between the levels must read the partitions flat: the ECO's
  16 ps margin at the partitions' edges stood for the views' missing
  variation, not for a pin whose edge changed.
- The scan-in hold misses and the clock slew behind ``u_dir_cache``'s largest
  clock gates: the gates' input edge from the new delay buffers, and the
  wire from ``_10228__copy24`` to ``read_addr[6][8]``.
