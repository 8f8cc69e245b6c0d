Routing and GDS
===============

The clock tree, global route, detailed route and GDS stages were added
after detailed placement and run as ``make layout`` on 20 December 2026 (the
synthesis record with the digest 07e71a2381e0, 8 threads).

Global route
------------

The last global route of the stage, after slew, load and timing repair on its
parasitics, port buffers and antenna repair, reported in the final run
(synthesis digest 9d29ee560bfd)::

   [INFO GRT-0012] Found 210 antenna violations.
   [INFO GRT-0015] Inserted 28 diodes.
   [INFO ANT-9403] In place of many diodes: 18 repeaters, 0 gates with an open output.
   [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.
   port buffers: 59 added

The overflow is against the adjusted capacity (0.40, 0.35, 0.10 and 0.10 on
met1 to met4), and no edge was short of tracks, so detailed routing was
started.

Detailed route
--------------

Detailed routing reached no markers within six rounds, and then cured
antennas::

   [INFO GRT-0012] Found 348 antenna violations.
   [INFO GRT-0302] Inserted 341 jumpers for 348 nets.
   [INFO GRT-0015] Inserted 27 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   [WARNING DRT-9919] 4.3 um of wire of 10 nets could not keep their non-default rule away from pins and are written as taper.
   [INFO DRT-0199]   Number of violations = 0.

``drc.rpt`` is empty, and ``markers.txt`` reads ``router markers 0``.

.. table:: Stages of the final run

   ===============  ========  ======  ============  ===========  ============  ===========
   Stage            Time (s)  Cells   Hold buffers  Utilization  Worst setup   Worst hold
   ===============  ========  ======  ============  ===========  ============  ===========
   clock trees      31        53,509  4,641         49.8%        -0.050 ns     0.165 ns
   global route     19        53,959  4,730         50.0%        0.427 ns      0.059 ns
   detailed route   10        53,992  4,730         50.0%        0.370 ns      0.122 ns
   ===============  ========  ======  ============  ===========  ============  ===========

Setup is at ss_100C_1v60 and hold the worst of the three corners, over both
modes. The hold buffers take 4.27% of the cell area after routing.

A sign-off run with ``--only placement,macros,grid,routing,antenna,slack,clocks,electrical``
on this routed DEF passed all eight groups::

   PASS  routing      6 of 6 items passed
   PASS  slack        45 of 45 items passed
   figures: ... setup_slack_ns=0.26923 hold_slack_ns=0.076314

GDS
---

KLayout reads the routed DEF with the platform's layer map and the LEF
sizes, and takes every cell's layout from the kit's cell GDS and the two SRAM
GDS files::

   copied 601 pin shapes to the drawing datatype in 2 macros and the top
   wrote build/flow/9_gds/unzha_rake.gds: 246 cells under unzha_rake

A first merge placed the SRAMs as empty cells without their LEF sizes, so the
two mirrored south macros flipped about their origins and stood 397.5 and
416.5 um below their places in the database, and it also wrote the placement
blockages of the DEF to layer 14/0, which is no layer of the kit. Both are
mended. Every placed cell has a layout in the GDS.
