Four-finger derivative (runs f4a and release5)
==============================================

unzha_rake_f4 is release 1.2 with NUM_FINGERS = 4 and seven SRAM macros, in
an outline of its own (specification, Four-finger derivative). Its RTL is
release 1.2's, copied by the build with the top renamed, and its layout runs
release 1.2's stage scripts through ``flow/derivative.tcl``, which reads
``flow/unzha_rake_f4.tcl`` after the shared settings. Run f4a was its first
full layout, from commit 788c16c with the make rules committed just after it.
Run release5 is the release run: one ``make f4-signoff`` on a clean checkout
of commit 364313c beside the locked limits, with an empty build folder and 8
threads. Its routed DEF has the digest of run f4a's, so every figure below
holds for both.

Synthesis and outline
---------------------

Synthesis gives 41,326 cells (41,029 without buffers and ties, 11,908
registers), 3,670 more than release 1.2's patched RTL and 8.8% over the
planned 38,000, within the locked 76,000. Its 503,307 um2 of cells and
1,616,466 um2 of macros at 45% and 1.6 to 1 give a die of 2,780.70 by
1,738.08 um (4,833,079 um2, against the goal of at most 4,840,000 um2) and a
utilization of 44.74% at the floorplan, which the project's utilization
report measures. After routing the cells, taps and macros fill 50.63% of the
core.

.. code-block:: text

   die 2780.70 x 1738.08 um
   core 10.12 10.88 2770.58 1727.20 um
   rows 631
   utilization 44.74 %

Floorplan
---------

The release's macro script puts the first half of the fingers' delay RAMs and
the even RAM in the north row and the rest and the odd RAM in the south row,
so the north row is release 1.2's and the south row gains finger 3's delay
RAM. The odd RAM then lies below the output FIFO RAM, and the south fingers
reach as far east as the north ones. The release's combiner region, east of
the south fingers and west of the FIFO RAM, had no width, and global placement
stopped (GPL-0301, 131% in region combiner). The derivative's settings move
the decoder, the configuration FIFO and the combiner into the centre band
between the finger regions, west to east, so that the combiner stands between
the fingers and the partial-sum RAMs. The pictures are in ``doc/images/f4``.

.. code-block:: text

   region decoder       moved to 700 709 1100 1029
   region configuration moved to 1110 709 1310 1029
   region combiner      moved to 1320 709 1769 1029

Global routing ends with 1 track of overflow on 1 gcell edge, on met2 in the
FIR's dense patch at (511, 952) um, as in release 1.1. The router reports free
tracks there, and detailed routing ends with no marker. No change was tried
for it.

Read registers
--------------

Timing-driven placement buffers the read data of macros whose registers lie
far from the pins, and the release's read-register step then leaves those
registers where they are. ``scripts/read_distances.py`` traces each read
pin's net through buffers and inverters to its register in the routed DEF
and gives the distances from the pins (x plus y):

.. table:: Read registers of run release5

   =======================  =========  ================  =================
   Macro                    Registers  Behind repeaters  Distance (um),
                                                         median / largest
   =======================  =========  ================  =================
   delay RAM of finger 0    32         5                 20 / 120
   delay RAM of finger 1    32         10                20 / 126
   delay RAM of finger 2    32         12                41 / 180
   delay RAM of finger 3    32         7                 18 / 107
   even partial-sum RAM     32         32                723 / 912
   odd partial-sum RAM      32         32                803 / 1,067
   output FIFO RAM, port 1  32         32                780 / 1,163
   =======================  =========  ================  =================

Three layouts gave the read registers strips of their own at the pins, with
the neighbouring regions giving way. Each met setup at global route, and each
put core_clk's latest sink over 4.0 ns, against 3.937 ns in run f4a at the
same stage. The partial-sum and FIFO registers at their pins widen the box of
core_clk's far branch (every sink east of x = 1,700 um) and add H-tree
levels to it.

.. table:: Read register strips, at global route

   ======  ===================================  =========  ==================  ========
   Run     Strips                               Setup WNS  core_clk latest /   Overflow
                                                (ns)       skew (ns)
   ======  ===================================  =========  ==================  ========
   f4a     none                                 +0.237     3.937 / 0.669       1
   f4b1    every macro, over its pins           +0.733     4.083 / 0.811       2
   f4b2    every macro, 240 um wide             +0.221     4.175 / 0.862       1
   f4b3    delay RAMs only                      +0.505     4.102 / 0.840       2
   ======  ===================================  =========  ==================  ========

The derivative therefore keeps the release's placement of these registers,
and the rule of section Memories (a read register within about 100 um) is not
met for the partial-sum RAMs, the output FIFO RAM's port 1 and 34 of the delay
RAMs' registers (design review, D5). The paths meet timing at every corner.
Release 1.2's layout was not measured this way.

Clock trees
-----------

The release's tree script built all three trees with the same settings. The
main core_clk box is 1,503 by 1,694 um with six H-tree levels and 53 taps,
and the far branch serves 26 leaf inputs east of x = 1,700 um with two levels.
Each stage of the latest sink's path, from the worst path report on the
routed netlist at ss with the kit's maximum RC, stands beside its budget
(specification, Four-finger derivative):

.. table:: core_clk to its latest sink (finger 3's deferred_frame[0]), run release5

   ==========================  ===============  ==========  ===========
   Stage                       Cell             Delay (ns)  Budget (ns)
   ==========================  ===============  ==========  ===========
   switch: clock gate          sdlclkp_4        0.356       0.40
   switch: NOR gate            nor2_8           0.121       0.13
   switch: clock inverter      clkinv_16        0.190       0.21
   trunk inverter              clkinv_16        0.299       0.31
   H-tree root                 clkinv_16        0.328       0.33
   H-tree level 1              clkinv_16        0.327       0.30
   H-tree level 2              clkinv_16        0.266       0.32
   H-tree level 3              clkinv_16        0.219       0.26
   H-tree level 4              clkinv_8         0.209       0.20
   H-tree level 5              clkinv_8         0.197       0.17
   tap                         clkinv_4         0.240       0.35
   matched driver              clkdlybuf4s25_1  0.668       0.56
   leaf buffer                 clkbuf_16        0.345       0.35
   sink, rising edge, derated                   3.802       3.91
   ==========================  ===============  ==========  ===========

The balance slowed this path's matched driver to a delay cell and its lower
levels to weaker inverters, which shifts delay between the lines. The total
stays 0.11 ns inside the budget and 0.20 ns inside the limit.

.. table:: mod_clk to its latest sink (the CIC's history_0[10]), run release5

   ==========================  ===============  ==========  ===========
   Stage                       Cell             Delay (ns)  Budget (ns)
   ==========================  ===============  ==========  ===========
   switch: clock gate          sdlclkp_4        0.359       0.42
   switch: NOR gate            nor2_8           0.121       0.13
   switch: clock inverter      clkinv_16        0.100       0.11
   trunk inverter              clkinv_16        0.099       0.10
   H-tree root                 clkinv_16        0.158       0.16
   H-tree level 1              clkinv_16        0.186       0.19
   tap                         clkinv_16        0.242       0.25
   clock gate (CIC comb)       sdlclkp_4        0.390       0.40
   leaf buffer                 clkbuf_16        0.314       0.33
   sink, rising edge, derated                   2.015       2.09
   ==========================  ===============  ==========  ===========

.. table:: fab_clk to its latest sink (the configuration FIFO's read pointer synchronizer), run release5

   ==========================  ===============  ===============  ===========
   Stage                       Cell             Delay (ns)       Budget (ns)
   ==========================  ===============  ===============  ===========
   switch: clock gate          sdlclkp_4        0.369
   switch: NOR gate            nor2_8           0.124
   switch: clock inverter      clkinv_16        0.204
   tree builder, 5 levels      clkbuf_16        0.523, 0.416,
                                                0.379, 0.397,
                                                0.379
   sink, rising edge, derated                   2.849            2.76
   ==========================  ===============  ===============  ===========

fab_clk's tree comes from the tree builder, so its budget is a total only. Its
latest sink stands in the configuration FIFO's write side beside the decoder,
about 1,600 um west of the switch, behind five clkbuf_16 levels, and ends
0.09 ns past the budget and 0.65 ns inside the limit.

.. table:: Clock trees at ss, derated, against budget and limit (clock report, run release5)

   ========  ===============  ==========  =============  ===========  ============
   Clock     Latest (ns)      Budget      Skew (ns)      Budget       Limit
   ========  ===============  ==========  =============  ===========  ============
   core_clk  3.802            3.91        0.528          0.40         4.0 / 0.6
   mod_clk   2.015            2.09        0.212          0.20         3.0 / 0.5
   fab_clk   2.849            2.76        0.190          0.25         3.5 / 0.6
   ========  ===============  ==========  =============  ===========  ============

Every limit is met. Three budget lines are not: core_clk's skew (the far
branch and the main box end 0.13 ns further apart than planned), mod_clk's
skew by 0.012 ns, and fab_clk's latest sink by 0.09 ns, where the tree builder
gave the configuration FIFO's write side five levels of clkbuf_16. On the
flow's own extraction core_clk reads 3.932 / 0.565 ns, 0.02 ns over its
budget line of 3.91 ns on that reading.

Hold and paths
--------------

Hold repair added 9,925 buffers, 6.72% of the cell area (release 1.2: 8,219,
6.00%). The five worst setup paths at ss in the functional mode are all in the
FIR, from a coefficient register through the multiplier of a lane into a
product register. Their delay is almost all in the cells, so the logic depth
of the multiply limits them, as in release 1.2.

.. code-block:: text

   slack  levels  wire   cell    path
   0.258  27      0.025  10.231  u_channel_filter.u_fir_filter.g_lane[0].coef_b[1] -> g_lane[0].g_rail[1].product_b[17]
   0.263  30      0.056  10.273  u_channel_filter.u_fir_filter.g_lane[0].coef_b[0] -> g_lane[0].g_rail[1].product_b[23]
   0.270  33      0.016  10.218  u_channel_filter.u_fir_filter.g_lane[1].coef_a[1] -> g_lane[1].g_rail[1].product_a[23]
   0.276  31      0.018  10.209  u_channel_filter.u_fir_filter.g_lane[1].coef_a[1] -> g_lane[1].g_rail[0].product_a[22]
   0.280  28      0.044  10.204  u_channel_filter.u_fir_filter.g_lane[0].coef_b[1] -> g_lane[0].g_rail[1].product_b[18]

The flow's own reports, with the platform's extraction, put the combiner's
add-to-write path worst (+0.202 ns); with the kit's maximum RC it is not
among the five.

Bench
-----

The model writes every case with four fingers (``make f4-cases``, the
generator's ``--fingers 4``): the workload with delays of 0, 401, 1,200 and
2,047 quarter chips, aligned fingers at 0, 32, 64 and 96 chips and then all
four at one delay, a restart of all four fingers, finger 3 started late and
added by a delay change, every reset case, GSM with a clipping stream,
back pressure, malformed packets that name finger 4 and 0x100 while finger 3
is accepted, and release 1.2's status counter cases. With three fingers the
generator still writes release 1.2's cases byte for byte. All 14 short cases
and the long status_saturation case pass in the simulator and in Verilator.
Sign-off's bench holds at most 12 runs, so finger_start, delay_change and
status_saturation run only in ``make f4-sim-all`` and ``make f4-sim-long``.

Sign-off's mutant run catches all 30 of its general draw (one more proven
equivalent) and 14 of its 20 control mutants, exactly the bar of 70%. The six
survivors:

.. table:: Surviving control mutants

   ======  ===========================================  =====================================================
   Mutant  Change                                       Test or reason
   ======  ===========================================  =====================================================
   95      a finger's deferred restart frame            delay_change fails on it; not in sign-off's 12 runs
   102     a finger's continue_frame                    finger_start fails on it; not in sign-off's 12 runs
   98      the output FIFO's observed fab clear         ``make check-output-fifo-fab-clear-mutant``: 56
           inverted                                     errors over 120 short fab resets
   99      the channel filter's odd entry counted in    ``make check-channel-filter-mode-mutant``: 392 of
           GSM too                                      1,201 UMTS entries lost after a GSM stream
   106     the product clock gate held open in step 5   equivalent by argument: nothing reloads the product's
                                                        inputs in step 5; an induction proof timed out. Proved
                                                        since with scan_en low by ``make check-mutant-proofs``
                                                        on the derivative's RTL (90 of 90 compare points),
                                                        with the multiplier as the factors' concatenation
   91      m_axis_tready held at 0 inside the output    allowed: it leaves a cycle between words on m_axis,
           port                                         and the interface fixes no word rate there
   ======  ===========================================  =====================================================

Against release 1.2
-------------------

.. table:: unzha_rake_f4 (run release5) against release 1.2 (run release4)

   =======================================  ========================  ========================
   Figure                                   unzha_rake_f4             release 1.2
   =======================================  ========================  ========================
   setup slack, func at ss                  +0.257 ns                 +0.336 ns
   hold slack, worst of ss, tt, ff          +0.127 ns                 +0.110 ns
   crossings, shift, ss / tt / ff           0.881 / 0.444 / 0.274     0.926 / 0.500 / 0.275
   chain joins, ss / tt / ff                0.943 / 0.465 / 0.276     0.940 / 0.445 / 0.267
   core_clk latest / skew at ss             3.802 / 0.528 ns          3.656 / 0.342 ns
   mod_clk latest / skew at ss              2.015 / 0.212 ns          2.021 / 0.167 ns
   fab_clk latest / skew at ss              2.849 / 0.190 ns          2.695 / 0.141 ns
   hold buffers                             9,925, 6.72%              8,219, 6.00%
   cell area                                731,941 um2               663,379 um2
   cells at synthesis                       41,326                    37,656
   die                                      2,780.70 x 1,738.08 um    2,624.30 x 1,640.16 um
   DRC, LVS                                 0, clean                  0, clean
   static drop                              0.33%, 5.85 mV            0.28%, 4.97 mV
   global route overflow                    1 track on 1 edge         1 track on 1 edge
   throughput (bench workload)              21.999 cycles per chip    21.999 cycles per chip
   scan chains                              8 of 1,488 and 1,489      8 of 1,327 to 1,332
   =======================================  ========================  ========================

Sign-off and checks
-------------------

Run release5 took 145 minutes. Its recorded sign-off gave SIGNOFF PASS with
29 checks (frozen, rebuilt, levels, faults and record not applicable), and its
release run SIGNOFF PASS with 30, the record check comparing its figures with
the rows that the recorded run wrote to ``runs/signoff.csv``. Sign-off's rtl
check left 389 of 36,170 compare points, the fingers' weighting products,
undecided in this run and rested them on random runs of 20,000 cycles, as it
does for release 1.2. The count is this run's: the points that the check
decides within its time depend on the machine's load, and more are left to
random cycles when another run shares the machine.

.. code-block:: text

   SIGNOFF PASS unzha_rake_f4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS unzha_rake_f4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check on the derivative's layout then passed: equivalence of the
placed netlist with the RTL (935 of 935 compare points), four-state reset on
the RTL, the synthesis and the routed netlist, reset paths on both netlists,
the clock switch, the output FIFO crossing simulations with their reset
cases, the floorplan check of the placed and the routed DEF, scan shift and
capture through all 8 chains, the clock report at ss, tt and ff, the hold
report, the hand-over report (``runs/handover_f4.rst``), the utilization
report and the worst path report. The four-finger bench passed its 14 short
cases and its long case, and the hand-off views in ``build/f4/handoff`` (GDS,
LEF, Liberty and SPEF at three corners, netlist and chains, both modes'
constraints, database, DEF and hold report, with unzha_rake_f4 as top cell)
were each read back, 15 files.

.. code-block:: text

   PASS hand-off readback, 15 files in build/f4/handoff, 105.0 s
   PASS 10 record rules expand as at b8966f6, and none of the 56 files they name nor eco, rtl, model, tb and tests changed
   f4-signoff exit 0 after 8724 s

Release 1.2 still builds exactly. Its clean build was not repeated in this
run. ``make release-records`` (``scripts/release_records.sh``) expands release
1.2's ten stage record rules at its release commit (b8966f6) and at this one,
finds them equal, and finds none of the 56 committed files they name, nor
``eco/``, ``rtl/``, ``model/``, ``tb/`` and ``tests/``, changed, so every
record of release 1.2's build is as it was. It failed, as it must, on a
changed settings file and on a changed record rule. Scripts that only release
1.2's checks and hand-off read were changed: they take the design's name from
``DESIGN``, and the hand-over, hold and clock reports now print their RC rules
under ``$PDK_ROOT``. At commit c8f97fe ``make layout release-identity``
rebuilt release 1.1's routed DEF with run release2's digest, the ECO rebuilt
release 1.2's layout, and its scan shift and capture, hold, clock, utilization
and hand-over checks passed with those scripts in 21 minutes on 8 threads.
The hand-over report in ``runs/`` is that run's, unchanged but for its commit
and RC rules lines. Release 1.2's sign-off runs, bench and hand-off readback
were not rerun.

Not done or not met
-------------------

- Read registers of the partial-sum RAMs and the output FIFO RAM's port 1
  stand 500 to 1,160 um from their pins, against the rule of section Memories
  (above).
- Global routing ends with 1 track of overflow, not zero.
- Three clock budget lines are missed, within the limits (above).
- The equivalence step proves the placed netlist (935 of 935 compare points).
  One job on the routed netlist (``make f4-equivalence-routed``, 1,200 s
  budget) ended INCONCLUSIVE (exit 2) with 513 registers without a partner,
  234 of them the trees' clock gate copies, as on release 1.2's routed
  netlist. Sign-off's equiv and rtl checks compare the routed netlist.
- The output FIFO's mutant scripts and the status counter unit bench were not
  run on the derivative's copy, whose units are release 1.2's, byte for byte.
- Release 1.2's clean ``make signoff`` was not repeated (records compared,
  layout and ECO rebuilt, their layout checks run).
