First routed layout and sign-off run
====================================

The three-finger layout was carried through the clock trees, repair, routing
and the GDS merge, and the whole sign-off command was run on it (run full1,
synthesis at commit f883883 with the clock switches of that commit, the
layout from a copy of the flow's stage outputs). Twenty-three checks passed.
The run failed structure, crossings, drc, lvs, electrical and record, and the
control mutants stayed open.

.. table:: Main figures of run full1

   ============================  ==========  ======================
   Figure                        Value       Limit
   ============================  ==========  ======================
   setup slack, worst (ss)       +0.795 ns   0
   hold slack, worst (shift ff)  +0.022 ns   0
   utilization                   49.7%       (45% at the floorplan)
   static IR drop                0.31%       3%
   power (workload)              91.1 mW
   core_clk mean arrival (ss)    4.90 ns     4.0 ns
   mod_clk mean arrival (ss)     3.59 ns     3.0 ns
   fab_clk mean arrival (ss)     2.26 ns     3.5 ns
   RTL line, branch coverage     96.1, 96.2  90%
   core cycles per chip          21.999      22
   ============================  ==========  ======================

Causes and fixes
----------------

.. table:: Failures of run full1

   ==============  =====================================================  =====================================================
   Check           Seen                                                   Cause and fix
   ==============  =====================================================  =====================================================
   lvs, drc        the two mirrored south macros 397.5 and 416.5 um       the GDS merge placed the macros without their LEF
                   below their database places                            sizes, so a mirrored one flipped about its origin;
                                                                          the merge now reads the LEF sizes with the layouts
   drc             29 markers: m3.2, m4.2, m3.6, m4.4a around the         most lie at the misplaced macros' pins; npc.2 at
                   south macros, npc.2 twice, m2.2 once                   tie cells, which need placement padding
   electrical      slew of 8.5 ns at the clock switch gate enables        synthesis shared one nand2_1 among the three
                                                                          switches at three corners of the die; each switch
                                                                          now has its own enable cells. The test_mode and
                                                                          scan_en nets also need buffer trees (2.5 ns and
                                                                          1.1 ns)
   structure       six scan lockup latches not listed                     listed under [[allow]] with their reason
   crossings       the synchronizers, FIFO words and the publication      listed with their schemes; scan_out, which carries
                   handshake had no entries                               a chain's last flop in the functional mode, is left
   record          no runs/signoff.csv                                    the next whole run is recorded
   ==============  =====================================================  =====================================================
