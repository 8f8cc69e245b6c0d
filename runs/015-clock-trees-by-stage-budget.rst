Clock trees by stage budget (run release2)
==========================================

Release 1.0 met every sign-off check but left core_clk at 4.738 ns with
1.173 ns of skew and mod_clk at 3.016 ns with 0.849 ns at ss, against
4.0 / 0.6 and 3.0 / 0.5 ns. Its pending row blamed the distance to the
farthest sinks, but the clock report shows otherwise: core_clk's earliest
sink (a FIR register, 3.565 ns) and its latest (a half-band register,
4.738 ns) both lie in the channel filter's strip about 1,000 um from the pin.
The skew was made near the root, where one branch of quarters mixed sinks
reached over 8 and over 13 stages, and the pads could not even it out. The
latest half-band register was reached over 13 stages: 0.82 ns in the switch
(0.50 ns of it in the OR gate), a trunk of two clkbuf_16 to the centroid of
the sinks, two tree buffers with repeaters back to the west, the gate, a
buffer and a repeater behind it and the leaf, each clkbuf_16 stage 0.31 to
0.47 ns. mod_clk's latest sink passed two clock gates in series.

Budget
------

The budget is given stage by stage in the specification (section Clocks).
It rests on the cells' tables at ss: a clkinv_16 adds about 0.65 ns per pF
against about 1.05 ns per pF for a clkbuf_16 and takes 0.20 to 0.33 ns on the
0.1 to 0.25 pF of an H-tree level, while a latch-based gate (sdlclkp_4) or an
OR gate adds about 3.1 ns per pF and must drive short nets. The plan that
followed: the switch's output stage drives the trunk itself, the trunk and an
H-tree of clock inverters bring the clock to taps fixed by the geometry of
the sinks' box, and every sink passes one gate or matched driver and one leaf
buffer after its tap, so that gated and free sinks pass the same stages. A
review of the plan and budget (design review, C1 to C8) found the leaf slew
rule too loose for sign-off's 150 ps at tt, which a sign-off run then showed,
and errors in the table, which were put right.

Trials at the clock tree stage
------------------------------

Each trial below was built from the same detailed placement, and read on
placement estimates, late arrival of the rising edge at ss with the 5% late
derate (ns).

.. table:: Tree trials at the clock tree stage

   =====  ==============================================================  ======================
   Trial  Tree                                                            core_clk min / mean /
                                                                          max
   =====  ==============================================================  ======================
   A      H-tree of 5 levels (taps up to 420 um), leaves of 36 sinks, no  3.743 / 4.102 / 4.456
          balance
   B      7 levels (taps up to 210 um), small leaves allowed twice the    3.600 / 4.008 / 4.216
          span
   C      6 levels, one trunk inverter each 1,100 um, balance by weaker   3.722 / 4.026 / 4.131
          cells
   D      C with leaves of 24 sinks                                       3.860 / 4.058 / 4.155
   E      D with 5 levels                                                 3.945 / 4.177 / 4.295
   F      D with an inverter as the first trunk cell                      3.833 / 4.032 / 4.128
   G      D without the balance                                           3.355 / 3.887 / 4.152
   H      G with taps split to 12 inputs                                  3.358 / 3.962 / 4.208
   I      G with taps split to 8 inputs                                   3.358 / 4.077 / 4.426
   J      G with each gate driving up to 8 of its registers directly      3.642 / 4.195 / 4.804
   K      G with a branch of its own for the sinks east of x = 1,800 um   3.201 / 3.676 / 3.966
   L      the same east of x = 1,700 um                                   3.260 / 3.653 / 3.867
   M      the same east of x = 1,600 um                                   3.204 / 3.606 / 3.860
   N      L balanced, with the NOR gate and clock inverter in the switch  3.262 / 3.462 / 3.580
   =====  ==============================================================  ======================

Heavy taps (up to 124 inputs in A) made the taps and the gates behind them
slow (0.78 and 0.74 ns). Deeper or shallower trees (B, E) and split taps (H,
I) moved the delay between the taps and the levels above them without
lowering the latest sink. Gates that drive their registers directly (J) are
slow (0.47 to 0.75 ns) and double the tap loads. The few sinks at the east end
(the output FIFO's write side and the even RAM's clock pin) set the box of the
whole tree: a branch of their own (K to M) took the main box's centre 370 um
toward the pin and saved 0.29 ns. The OR gate of the switch and the buffer
after it took 0.67 ns on the rising edge; a NOR gate and a clock inverter
that drives the trunk take 0.32 ns (N).

Routed runs
-----------

Each routed run below is a whole ``make layout``. The figures are the
project's clock report (earliest / latest sink at ss and skew, extracted by
OpenROAD with the kit's maximum rules), except tree1, read from the stage
report of the ECO stage, whose extraction reads 0.1 to 0.17 ns later.

.. table:: Routed trees

   ========  ==============================  =====================  =====================  ============
   Run       Change                          core_clk (ns)          mod_clk (ns)           Hold buffers
   ========  ==============================  =====================  =====================  ============
   tree1     H-tree, balance at the tree     4.140 / 4.547, 0.406   2.176 / 2.267, 0.092   7,480, 5.29%
             stage only                      (stage)                (stage)
   tree2     far branch, ECO balance,        3.593 / 4.085, 0.492   2.064 / 2.236, 0.172   7,275, 5.24%
             configuration FIFO beside the
             decoder
   tree3     NOR gate and clock inverter in  3.296 / 3.663, 0.367   1.779 / 2.017, 0.238   7,854, 5.58%
             the switch (e4d7df7)
   tree4     leaf slew within 0.19 ns at ss  3.161 / 3.628, 0.467   1.842 / 1.996, 0.154   8,073, 5.83%
             (9c546d6)
   release2  read multiplexer and dense FIR  3.314 / 3.656, 0.342   1.854 / 2.021, 0.167   8,219, 6.00%
             bins spread (f6c307f)
   ========  ==============================  =====================  =====================  ============

The balance at the tree stage was struck on estimated wires, which read each
stage of the H-tree 10 to 20% faster than the extracted ones, and the cells
it had made weaker suffered most: in tree1 the latest sink lay behind a
clkbuf_4 leaf and a slowed matched driver. From tree2 on, the ECO stage
restores every tree cell to full size and balances again on the extracted
wires. A sign-off run on tree3 passed every check but its clocks: 3,235 clock
pins were over 150 ps at tt (200 ps at worst), all behind leaves made weaker
by the balance. With cells that drive clock pins kept within 0.19 ns of slew
at ss (tree4), sign-off's clock check passed.

Release 1.1 against release 1.0
-------------------------------

Run release2 is one ``make signoff`` on a clean checkout of commit f6c307f,
with an empty build folder and 8 threads, beside the locked limits. It took
83 minutes. Its layout is the same, report for report, as the working-tree
build of that commit. The sign-off run gave SIGNOFF PASS with 29 checks (lock
among them) and wrote runs/signoff.csv, the release run SIGNOFF PASS with 30,
every own check of the RTL and of the routed layout passed, and the 15
hand-off files were written and read back.

.. table:: Release 1.0 and release 1.1

   ==========================================  ========================  ==========================
   Figure                                      release1                  release2
   ==========================================  ========================  ==========================
   core_clk earliest / mean / latest (ss)      3.686 / 4.382 / 4.928     3.314 / 3.470 / 3.656
   core_clk skew (ss, tt, ff)                  1.242, 0.689, 0.459       0.342, 0.221, 0.172
   mod_clk earliest / mean / latest (ss)       2.212 / 2.602 / 3.086     1.854 / 1.954 / 2.021
   mod_clk skew (ss, tt, ff)                   0.874, 0.449, 0.289       0.167, 0.085, 0.060
   fab_clk earliest / mean / latest (ss)       2.540 / 2.654 / 2.684     2.553 / 2.664 / 2.694
   fab_clk skew (ss, tt, ff)                   0.144, 0.091, 0.063       0.141, 0.083, 0.060
   clock report verdict                        fail at ss and tt         pass at every corner
   hold buffers, count and share of cell area  8,610, 6.95%              8,219, 6.00%
   cell area (um2)                             689,384                   662,433
   setup slack, sign-off (ss)                  +0.360 ns                 +0.336 ns
   hold slack, sign-off                        +0.128 ns                 +0.110 ns
   global route overflow                       193 tracks on 183 edges   1 track on 1 edge
   ==========================================  ========================  ==========================

Both columns are the project's clock report with the kit's Calibre-derived
rules (release1 read again with them), at ss unless stated. On release2's
latest core_clk sink the stages take 0.714 ns in the switch, 0.299 ns in the
trunk inverter, 1.862 ns in the seven H-tree cells, 0.555 ns in a matched
driver slowed by the balance and 0.345 ns in the leaf (3.774 ns in the flow's
extraction), each within its line of the budget but the matched driver, which
took 0.105 ns that three later stages had left.

The stages of the latest sinks, from the flow's extraction with the kit's
maximum rules (rising edge at the sink, derated), against the budget of the
specification:

.. table:: Stages of core_clk's latest sink (run release2)

   ====================================================  ================  ==========  =========  ===========
   Stage (core_clk, latest sink west of the far branch)  Cell              Delay (ns)  Slew (ns)  Budget (ns)
   ====================================================  ================  ==========  =========  ===========
   switch: functional clock gate                         sdlclkp_4         0.391       0.125      0.40
   switch: NOR gate                                      nor2_8            0.122       0.073      0.15
   switch: clock inverter                                clkinv_16         0.201       0.208      0.25
   trunk inverter                                        clkinv_16         0.299       0.222      0.33
   H-tree root                                           clkinv_16         0.318       0.230      0.33
   H-tree level 1                                        clkinv_16         0.293       0.211      0.33
   H-tree level 2                                        clkinv_4          0.299       0.236      0.30
   H-tree level 3                                        clkinv_16         0.258       0.173      0.27
   H-tree level 4                                        clkinv_16         0.190       0.119      0.22
   H-tree level 5                                        clkinv_16         0.169       0.120      0.22
   tap                                                   clkinv_8          0.335       0.355      0.35
   matched driver                                        clkdlybuf4s15_1   0.555       0.159      0.45
   leaf buffer                                           clkbuf_16         0.345       0.144      0.40
   ====================================================  ================  ==========  =========  ===========

.. table:: Stages of mod_clk's latest sink (run release2)

   ========================================  ============================  ===================  ===================
   Stage (mod_clk, latest sink)              Cell                          Delay (ns)           Slew (ns)
   ========================================  ============================  ===================  ===================
   switch: gate, NOR gate, clock inverter    sdlclkp_4, nor2_8, clkinv_16  0.414, 0.126, 0.101  0.134, 0.074, 0.062
   trunk inverter                            clkinv_16                     0.100                0.060
   H-tree root, level 1, tap                 clkinv_16                     0.155, 0.182, 0.241  0.142, 0.121, 0.224
   clock gate (a copy of the CIC comb gate)  sdlclkp_4                     0.392                0.088
   leaf buffer                               clkbuf_16                     0.322                0.159
   ========================================  ============================  ===================  ===================

The clock and hand-over reports now extract with the kit's Calibre-derived
rules per corner, as the ECO stage and the hand-off SPEF do. Release 1.0's
layout read with both rules:

.. table:: Release 1.0's clock report under both extraction rules

   ========================  =================================  ======================================
   Clock (release1 layout)   Platform rules: latest, skew (ns)  Kit's Calibre rules: latest, skew (ns)
   ========================  =================================  ======================================
   core_clk, ss              4.738, 1.173                       4.928, 1.242
   mod_clk, ss               3.016, 0.849                       3.086, 0.874
   fab_clk, ss               2.566, 0.128                       2.684, 0.144
   core_clk, tt              2.678, 0.675                       2.710, 0.689
   ========================  =================================  ======================================

.. code-block:: text

   PASS  slack        45 of 45 items passed, 243 s
   PASS  electrical   19 of 19 items passed, 238 s
   PASS  clocks       13 of 13 items passed, 452 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  lvs          11 of 11 items passed, 1230 s
   SIGNOFF PASS unzha_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS unzha_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ss_100C_1v60  core_clk    9022      6    3.314    3.470    3.656    0.342    4.0/0.6  within
   ss_100C_1v60  mod_clk     1123      0    1.854    1.954    2.021    0.167    3.0/0.5  within
   ss_100C_1v60  fab_clk      485      1    2.553    2.664    2.694    0.141    3.5/0.6  within
   CLOCK REPORT PASS
   PASS hand-off readback, 15 files in build/handoff, 70.7 s

Open
----

Global routing ends with one track of overflow on one edge, against the
derated capacity, where release 1.0 had 193 tracks on 183 edges. The same
placement scripts gave none with the tree of run tree4 on 4 threads, and small
changes to the padding of the FIR's dense bins moved the count between 0 and
14, so zero was not reached on the released layout. Setup and hold slack at
sign-off are 24 and 18 ps lower than release 1.0's (+0.336 and +0.110 ns
against +0.360 and +0.128 ns). The stage delays and slews of each level were
read for the released tree only; the trials give the earliest, mean and
latest sinks. The balance slows branches on one extraction, and the project's
clock report, on another, reads the latest sink 0.1 to 0.15 ns earlier.
