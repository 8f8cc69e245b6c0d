Routing and GDS
===============

The clock tree, global route, detailed route and GDS stages follow detailed
placement and run as ``make layout``. The figures below come from the run of
20 December 2026 whose synthesis record has the digest db3d4fc1d14e (8
threads).

Global route
------------

After the first route, the stage repairs slew, load and timing on the routed
parasitics, gives 59 ports a buffer, repairs antennas and routes again. The
antenna repair found 210 violations and mended them with 28 diodes and 18
repeaters. The last route left 24 gcell edges over the adjusted capacity
(0.40, 0.35, 0.10 and 0.10 on met1 to met4) by one track each, and every one
of them still had free tracks, so detailed routing was started.

Detailed route
--------------

Detailed routing reached no markers within six rounds. Its antenna cure then
found 348 violations and mended them with 341 metal bridges and 27 diodes,
after which no violation was left and the route again had no markers.
``drc.rpt`` is empty and ``markers.txt`` reads ``router markers 0``. On 10
nets, 4.3 um of wire next to pins could not keep the trunk rule's width and
spacing and was written as taper.

.. table:: Stages of the run

   ===============  ========  ======  ============  ===========  ============  ===========
   Stage            Time (s)  Cells   Hold buffers  Utilization  Worst setup   Worst hold
   ===============  ========  ======  ============  ===========  ============  ===========
   clock trees      23        53,509  4,641         49.8%        -0.050 ns     0.165 ns
   global route     14        53,959  4,730         50.0%        0.427 ns      0.059 ns
   detailed route   8         53,992  4,730         50.0%        0.370 ns      0.122 ns
   ===============  ========  ======  ============  ===========  ============  ===========

Setup is at ss_100C_1v60 and hold the worst of the three corners, over both
modes, from the flow's own timing reports. The hold buffers take 4.27% of the
cell area after routing.

GDS
---

KLayout reads the routed DEF with the platform's layer map and the LEF sizes,
and takes every FOREIGN cell's layout from the kit's cell GDS and the two SRAM
GDS files. The merge went through three versions:

.. table:: GDS merge

   ===================================  =============================================  ============================
   Version                              Fault                                          Seen by
   ===================================  =============================================  ============================
   SRAMs as empty cells, no LEF sizes   the two mirrored south macros flipped about    a whole sign-off run (drc,
                                        their origins, 397.5 and 416.5 um below their  lvs)
                                        places; blockages written to layer 14/0
   LEF sizes for every cell             the standard cells kept their LEF outlines     sign-off lvs: 232 cells
                                        and took no layout from the GDS                differ between the GDS and
                                                                                       the database
   LEF sizes, layouts of FOREIGN cells  none seen                                      the merge's own check
   ===================================  =============================================  ============================

The merge now holds every placed cell to the shapes of its cell in the GDS
files, and fails otherwise. Run with the second version's setting on the
routed DEF, the check failed as it should::

   error: 234 placed cells differ from the GDS files: sky130_fd_sc_hd__a2111o_1, ...

The run-time SRAM LEFs name their GDS cell as FOREIGN, since the kit's LEFs
do not, and with that the third version passed::

   554 placed cells match the GDS files, 12 vias from the DEF

Sign-off
--------

A sign-off run with ``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical,drc,lvs`` read
the routed DEF and the GDS of this run::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 5 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2023.62, 387.84) in unzha_rake, (1993.72, 743.68) in unzha_rake, (954.58, 1182.08) in unzha_rake and 2 more

Setup slack was 0.269 ns and hold slack 0.076 ns over both modes and all
corners, and lvs held the SRAMs as the kit's black boxes. At the three marker
places that are named, an and2_0 abuts an o21ai_1 (and an a21o_1, o21a_1 or
nand2_1 beside them). The flow pads only the tie cells, and padding beside
and2_0, or leaving and2_0 out of the cells that repairs may use, has not been
tried, so the five markers are open. The deck took 25 minutes.

The other groups of sign-off (power, ir, crossings, structure and the rest)
were not part of this run.
