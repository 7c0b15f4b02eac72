Partition timing ECO (runs 23 and 25)
=====================================

Run 21 left three misses at sign-off: setup -9.9 ps at SS on 14 endpoints,
``scan_out[4]`` without a port buffer, and one V1.S.2 marker. The ECO stage
on its routed database is meant to take all three, and in run 21 its detailed
route had stopped on a pin without access point. The stage now runs in two
sessions. ``flow/scripts/eco_timing.tcl`` repairs, legalizes the new and
resized cells, removes the wires of their nets and global-routes them again
(``6_eco_grt.odb``). ``flow/scripts/eco_route.tcl`` routes that database in
detail in a session of its own. When the router stops on DRT-1231, the make
rule (``mk/eco.mk``) starts the routing session again from the same database
with the named cell's nets routed again too. A second router call in one
session had routed the whole partition afresh.

The same stage now adds a buffer between an output port and its driver where
there is none, and removes the wires of nets that a DRC marker names
(``clknet_delay_166418`` under the V1.S.2 marker of run 21).

Run 23
------

Run 23 let the setup repair clone gates, as before, and also routed again the
nets of every cell within 1 um of a changed cell in its row. The repair read
+5.8 ps in mode func (one resize, two clones, 91 hold buffers). The router
stopped twice on DRT-1231, on ``u_park_buffer/slot_header[975]$_DFFE_PP_/SE``
and then on ``slot_header[1262]``'s D pin, and the third session routed to 0
violations (3,366 after the first pass, 214, 126, 9, 10, 1, 1, 0). The whole
ECO took about 2.5 hours.

The final report then read -107.3 ps of setup with a TNS of -71.7 ns. One of
the cloned buffers, ``clone14093``, stands 130 um west of the inverter that
drives it. The repair timed that new net on estimated wires (EST-0027: no
estimated parasitics, wire load models). Routed, the wire took 139 ps with a
418 ps slew at the clone, on the path from the park buffer's wait head through
``wait_key`` into every ``u_lookup/valid_bits`` register.

The halo had added 909 nets to the 194 of the changed cells and did not keep
either pin from losing its access point, so it was dropped (``ECO_HALO`` stays
in the script, at 0).

Run 25
------

Run 25 started again from run 21's routed database with setup repair by
sizing alone (``ECO_SETUP_ARGS`` in ``flow/ptc_host/config.mk``), and the two
cells of run 23's DRT-1231 stops named in ``ECO_ROUTE_INSTS`` so that their
nets are routed again from the start.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair (mode func, SS)
     - -9.9 ps to +7.6 ps with three cells resized (one up, two to a faster
       Vt); hold +1.3 ps to +8.0 ps with 91 buffers; one port buffer on
       ``scan_out[4]``; 95 cells new or resized, 192 nets and the named one
       routed again, 10 more of the two named cells
   * - Detailed route
     - one session: 401 violations after the first pass, 53, 37, 7, 2, 2, 0;
       53 minutes on 6 threads, 16 of them for pin access
   * - Final report, extracted
     - -21.4 ps (TNS -141 ps) on 12 endpoints, all from ``scan_en`` into
       clock gates' SE pins, which both sign-off modes hold constant; no hold
       violation; 9,979 um2 of design area (59%)

The port buffer's instance and its new net were both named
``eco_port_scan_out_4_``, so the final netlist declared a wire and an instance
of one name, which Yosys refuses (sign-off's rtl, structure and crossings
stopped on it). The script now names them ``eco_port_buf_*`` and
``eco_port_net_*``. Run 25's routed database (``6_1_fill.odb``) got the same
two names by an ``odb`` rename of both objects, and the final stage was then
run again on it. A rebuild with the corrected script routes from a database
that differs only in those names.

Run 26
------

Run 21's V1.S.2 marker came back in run 25 at the same place. The router's
via onto the clock pin of an ``ICGx6p67DC_ASAP7_75t_L`` (net
``clknet_delay_166418``) stands 4 nm across and 18 nm up from a V1 that the
cell's own layout holds, 18.4 nm corner to corner against the deck's 23 nm;
the LEF does not show that cut, so the router cannot see it. A scan of run
25's GDS for routed V1 cuts within 23 nm of a cell's V1, corner to corner,
found that pair and no other. Run 26 repeats run 25 with a V1 keep-out over
the cell's cut and 10 nm around it for the routing session only
(``ECO_CUT_KEEPOUTS``), and from run 21's own extraction (``5_route.spef``):
the ECO had read ``6_final.spef``, which a finished ECO rewrites.

The repair made the same 95 changes. Routing took one session again (402
violations after the first pass, 53, 37, 7, 2, 2, 0), and the final report
equals run 25's: -21.4 ps only on the ``scan_en`` paths, no hold violation.
The same scan of run 26's GDS finds no pair under 23 nm.

.. image:: ../doc/images/ptc_host_routed.png
   :width: 600
   :alt: ptc_host of run 35, routed, on the frozen outline, with its eight SRAMs in one row; the picture is written again for each run of record

``signoff run signoff/ptc_host.toml -j 6 --record`` on run 26 gives SIGNOFF
PASS with 27 checks passed (``runs/excerpts/ptc_host_run26_signoff.txt``):
setup +7.7 ps and hold +5.9 ps over both modes and all corners, port
registers within 46.8 ps of their mean at FF (limit 58.8 ps), clock slew
44.7 ps, IR drop within 1%, DRC with no marker on the 39 windows that the
deck ran on, LVS, routing, equivalence, gate-level simulation and mutants
clean.
