Status counter ECO (run release4)
=================================

The fabric's firmware polls the status reply and wants word 4's two counts
per polling interval. Release 1.1 counted dropped and malformed packets since
the core reset and wrapped at 16 bits. Release 1.2 makes both counts restart
at each read and hold at 0xFFFF, as an ECO on release 1.1's routed database,
while release 1.1's RTL and scripts stay as they are.

Rule
----

The counters clear when they are read, in the cycle in which the stream
arbiter takes word 3 of the reply and the decoder forms word 4. Clearing at
the commit into the output FIFO would keep the counts of a reply that a fab
reset cuts while it is written, but not of one that waits in the FIFO, and it
needs the FIFO to report the commit of a status packet. Clearing at the send
would keep them until the fabric has the reply, but the core would have to
hold the values it read (32 registers) and subtract them when word 4 leaves,
through a crossing back from fab_clk. At the read no event can fall in the
same cycle (the arbiter decides no drop while it writes a reply, and the
decoder takes no configuration word while a reply waits), so every event is
counted once without more logic. What a lost reply takes with it is made
visible instead: header bits 27:24 carry the count of reads since the core
reset, modulo 16, so a gap between two received replies counts the replies
that read their counts and were lost. A first plan relied on the reply's tag
alone. The review of the plan (design review, E1) showed that a request lost
in the configuration FIFO at a fab reset leaves the same missing tag as a
reply lost after its read, so firmware could not tell whether counts were
lost, and the read count was added. It costs 4 registers.

Cone and plan
-------------

The patch changes the next state of 36 registers (u_config_decoder.error_count,
u_stream_arbiter.dropped and header bits 27:24 of u_config_decoder.reply_data)
and adds the 4 registers of the read count. The synthesis of the patched RTL
differs from release 1.1's far beyond that: 6,518 register inputs changed in
structure, and 15 unread FIR result bits that release 1.1 kept were dropped.
The stage's comparison (``scripts/eco_cone.py``) checks every register by
structure, then on random vectors, and proves each cone that still differs
with ABC's ``cec``. It found exactly the 36 changed registers and the 4 added
ones, which the make variable ``ECO_REGISTERS`` names, and 158 new cells.

.. code-block:: text

   ECO CONE PASS 36 registers changed, 4 added, 158 new cells

.. table:: Cells of the ECO (run release4)

   ===========================================  =====
   Cells                                        Count
   ===========================================  =====
   new cones beside the decoder                 83
   new cones beside the arbiter                 63
   new cells shared by both                     8
   read count registers (sdfrtp, on chain 5)    4
   slew buffers                                 30
   buffers beside far drivers (over 300 um)     12
   wire-length buffers                          10
   added in all                                 210
   removed: cells of the old cones              83
   ===========================================  =====

The removed cells are the old increment and enable logic of the two counters
(xor2, nor2, a21oi, nand2, o21a and others) and eight repair buffers and
inverters that only fed them. The four added registers take their core_clk
leaf and scan enable from neighbouring decoder registers on that leaf and
their reset from the nearest changed decoder register, and follow
u_config_decoder.offset_value[9] on chain 5, which now holds 1,332 flops
against 1,327 or 1,328 on the others. The stage's own timing after the change
gave 0.121 ns of setup at maximum RC, 0.115 ns of hold at minimum RC and
0.290 ns of hold in shift on the new scan links. Its incremental global route
ends with 1 track of overflow on 1 edge, as release 1.1's does.


Attempts
--------

The plan allowed at most 220 cells added, 100 removed, none moved or resized
and 450 nets rerouted. Three versions of the stage were judged with sign-off's
frozen, routing, placement, antenna and timing groups on 4 threads before run
release3, and a fourth, with every other wire held, with the whole ECO
configuration on 8 threads (run ecoD) before run release4.

.. table:: Frozen figures of the four versions

   ========================================  =====  =======  =====  =======  =============
   Version                                   Added  Removed  Moved  Resized  Nets rerouted
   ========================================  =====  =======  =====  =======  =============
   cones copied at their pins' centres       292    83       0      0        570
   the same, added registers as scan flops   291    83       0      0        566
   placement by net weight, nearest copies   209    83       0      0        455
   the same, reset mended (run release3)     210    83       0      0        458
   the same, other wires held (release4)     210    83       0      0        447
   plan                                      220    100      0      0        450
   ========================================  =====  =======  =====  =======  =============

In the first two versions every pin of a new net pulled its cells with full
weight, so the read signal (about 30 loads) drew the arbiter's cone about
200 um toward the decoder, and each stray load took a buffer: 133 buffers,
of them 39 beside far drivers, 57 for slew, 12 for wire length and 25 from
timing repair. The third version weighs each net's pull by its pin count,
takes each leaf from the copy of its signal whose span grows least (the
release's own repair buffers among them), keeps the wires of nets that end
with their start pins, repairs wire length on new nets alone and buffers a
far driver only beyond the 300 um wire limit. It adds 51 buffers. Of its
rerouted nets, 53 were neighbours whose wires the first detailed route after
the change moved, where it started with 108 violations around the new cells.

The fourth version holds every wire that the ECO does not route again. For
each route the stage makes those nets special, with their shapes as special
wires, so that the router treats them as fixed metal, and gives each net its
own wire back afterwards. With every such wire held, the router found no way
into 75 pins of the changed nets, where a held metal 1 wire covered every
place for a via onto the pin. Leaving free every wire within 0.3 um of a pin
still to be reached freed 886 nets in the first route, of which the router
moved 84 (486 rerouted), and within 0 um 702, of which it moved 78 (481). The
released version frees only the wires on the least covered via place of each
shut-in pin (the via's metal 1 pad either way round, with 0.14 um of spacing;
the stage counts 76 such pins), and those within spacing of a new cell's
metal 1. Without the second rule four shorts on metal 1 were left against
held wires, one of them over a new register. That frees 43 nets in the first
route and 7 in the second (49 in all), and the router moved 44 of them: 447 nets
rerouted, 3 within the plan. A wire that the router's markers name would be
freed and the route made again, which this layout did not need.

Run release3
------------

Run release3 was one ``make signoff`` on a clean checkout of commit ce8308c.
It rebuilt release 1.1's layout exactly and gave SIGNOFF PASS for it. Its ECO
sign-off found three of the four added registers reset from the wrong net:
they took the reset of the nearest decoder register on their clock leaf, one
of the parser's registers, whose reset also follows fab_rst_n. The stage now
takes the reset of the nearest changed decoder register (commit 8bbfb6b), and
the ECO half was made again in the same checkout at that commit. Its ECO
sign-off was SIGNOFF OPEN in the recorded run and SIGNOFF FAIL in the release
run, on the goal of nets rerouted (458), with every other check passing.

Run release4
------------

Run release4 is one ``make signoff`` on a clean checkout of commit b8966f6
beside the locked limits, with an empty build folder and 8 threads, which took
165 minutes. It rebuilt release 1.1's layout, whose routed DEF has the digest
of run release2's, and release 1.1's sign-off gave SIGNOFF PASS in the
recorded run (29 checks) and in the release run (30). The ECO half followed in
the same run: the patched copy, its synthesis, the ECO with the held wires,
the ECO's sign-off, the own checks and the hand-off.

.. code-block:: text

   SIGNOFF PASS unzha_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS unzha_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS release 1.1 rebuilt exactly: build/flow/9_eco/unzha_rake.def equals run release2's
   PASS  slack        45 of 45 items passed, 264 s
   PASS  clocks       13 of 13 items passed, 417 s
   PASS  frozen       7 of 7 items passed, 430 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 83 changes
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  lvs          11 of 11 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1873 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS unzha_rake_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS unzha_rake_eco: 31 passed; not applicable: rebuilt, levels, faults
   cells_added 210, cells_removed 83, cells_resized 0, cells_moved 0, nets_rerouted 447

The check lines are those of the ECO's release run. The first two verdicts are
release 1.1's recorded and release runs, the last two the ECO's.

.. table:: Release 1.1 (run release2) against the ECO's layout (run release4)

   ========================================  ======================  ======================
   Figure                                    Release 1.1             Release 1.2 (ECO)
   ========================================  ======================  ======================
   setup slack, ss (func)                    +0.336 ns               +0.336 ns
   hold slack, worst of ss, tt, ff           +0.110 ns               +0.110 ns
   crossings in shift, ss / tt / ff          0.934 / 0.497 / 0.273   0.926 / 0.500 / 0.275
   chain joins in shift, ss / tt / ff        0.940 / 0.445 / 0.267   0.940 / 0.445 / 0.267
   core_clk at ss, latest / skew             3.656 / 0.342 ns        3.656 / 0.342 ns
   mod_clk at ss, latest / skew              2.021 / 0.167 ns        2.021 / 0.167 ns
   fab_clk at ss, latest / skew              2.694 / 0.141 ns        2.695 / 0.141 ns
   hold buffers                              8,219, 6.00%            8,219, 6.00%
   placed cells, cell area                   58,137, 662,433 um2     58,264, 663,379 um2
   DRC, LVS                                  0, clean                0, clean
   static drop, worst rail                   0.28%, 4.97 mV          0.28%, 4.97 mV
   global route overflow                     1 track on 1 edge       0 on the changed nets
   ========================================  ======================  ======================

Crossings and joins come from the hand-over report, clocks from the project's
clock report, both with the kit's Calibre-derived rules at each corner. The
hold report now reads the same timing sessions, and on release 1.1's layout
its figures moved to the hand-over report's: the worst shift crossing from
1.013 to 0.934 ns at ss, 0.517 to 0.497 ns at tt and 0.270 to 0.273 ns at
ff, and the worst join from 0.934 to 0.940 ns at ss and 0.269 to 0.267 ns at
ff. The change came from the RC rules (the platform's, against the kit's
Calibre-derived ones per corner); the classes of paths were the same.

Own checks on the ECO's layout, all passing: equivalence of the patched
synthesis with the patched RTL (788 of 788 compare points), four-state reset on
the patched RTL and the ECO's netlist, scan shift and capture with the ECO's
chains, hold, clock, hand-over and utilization reports, every case of the
patched bench with the long saturation case, the status counter unit bench
with its 35 mutants (30 killed, 5 shown equivalent), and the hand-off
readback (15 files).

Open
----

Nets rerouted are 447 against the plan's 450, 3 within it. The held-wire route
frees a held wire only where the stage's own model of a via place finds a pin
shut in; a pin that the model passes and the router cannot reach would stop
the route, and the model has been tried on this change alone. The ECO's routed netlist
is not proven by the project's own equivalence step, since the equivalence tool found no
relation between its registers and those of the RTL or of a synthesis, and a
second series of jobs left the start states of the 419 clock gate copies
unproven (Tools document); sign-off's equiv and rtl checks compare it, and in run release3
rtl rested 367 of 32,258 points on random cycles, a count that depends on the machine's load
(the points it leaves undecided within its time). The cone comparison uses ABC's ``cec``. In the
status counter case, that the packet lost at a fab reset was being written
rather than waiting rests on the case's timing. The sign-off command's mutant
run still counts the CIC gate enable held open as a survivor; the unit test
``check-cic-gate-enable`` kills it.
