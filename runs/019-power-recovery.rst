Power recovery (runs release7 and release8)
===========================================

Release 1.4 is the low-power revision of release 1.2 (specification, section
Power): release 1.2's function on every cycle, its top cell, ports, pins,
clocks, modes and outline, with the SRAM ports' clocks gated, 34 register
banks behind clock gates, leaf buffers sized by their load, fab_clk's tree
built by the project's script and hold repair margins derived from their
causes. Its sign-off configuration (``signoff/unzha_rake_lp.toml``) adds the
goal power_mw at most 83.0 to the locked limits.

Release 1.4 is signed off by run release8, one ``make lp-signoff`` on a clean
checkout of commit 5d2b8aa beside the locked limits, with an empty build
folder, an empty home folder and 8 threads, in 49 minutes (exit 0). Its routed
DEF has run release7's digest (sha256 e3640dc9bb3671b6...), and sign-off gave
release7's figures (70.881 mW, setup +0.148 ns, hold +0.084 ns, 37,698 cells)
with **SIGNOFF PASS** in the recorded run (29 checks) and in the release run
(30), nothing pending. The recorded run left ``runs/signoff.csv`` as it was,
since its figures equal the row already there. Its mutant check caught 27 of
30 mutants and 15 of 20 control mutants, coverage reached 99.15% of lines
and 98.69% of branches, and the rtl check left 367 of 32,241 compare points
on random cycles in both runs. The only change from release7 is the set of
sign-off's bench runs (section Sign-off's bench of the revision, below).
Every own check passed: the 14 cases and the long saturation case on the
revision's RTL, both equivalence steps, the simulations, the unit benches and
their mutants, scan capture and shift, the floorplan check, the hold, clock,
hand-over and worst path reports and the utilization. The hand-off readback
of 15 files and the release records of releases 1.2 and 1.3 passed.

Run release7 is one ``make lp-signoff`` on a clean checkout of commit
5159dab beside the locked limits, with an empty build folder, an empty home
folder and 8 threads. It took 65 minutes
and ended with exit 2: the target runs every part and fails at the end if
any part failed, and the release run fails on the open item below. Its layout's routed DEF is the one of run
lp3, the working-tree layout of the same flow, byte for byte.

- Sign-off, recorded run: **SIGNOFF OPEN**, 28 checks passed and one open:
  mutants, whose control class caught 13 of 20 mutants against a bar of 14
  (then pending row ``unzha_rake_lp:mutants:control``; section Sign-off's
  bench of the revision). Power 70.881 mW against the goal of 83.0 mW, setup
  +0.148 ns, hold +0.084 ns. The rows are in ``runs/signoff.csv``.
- Sign-off, release run: **SIGNOFF FAIL**, 29 checks passed and one failed:
  mutants, the same open item, which a release run does not accept.
- Own checks: every one passed. The bench on the revision's RTL (14
  cases and the long saturation case), the equivalence of the synthesis
  with its RTL (911 of 911 compare points) and of the two RTLs both ways, the
  clock switch, four-state reset, reset paths and output FIFO crossing
  simulations, the unit benches and their mutants on the revision's RTL (8
  of 8), scan capture on the placed and routed netlists and scan shift
  through the 8 chains of 1,326 or 1,327 flops with 4 lockup latches, the
  floorplan check on the placed and routed layouts (utilization 44.70% at
  the floorplan), the hold, clock and hand-over reports and the worst path
  report.
- Sign-off's rtl check left 367 of 32,241 compare points of the revision on
  random cycles in the recorded run. That count is this run's figure: the
  points that the check decides within its time depend on the machine's
  load, and a CI run shared the machine for part of this one.
- Hand-off: the 15 views written to ``build/lp/handoff`` and each read back.
- Release records: ``make release-records`` passed for both releases: release
  1.2's 11 record rules and release 1.3's 9, with the copy rule, expand as
  at their release commits, and none of the 176 and 186 committed files
  that their builds read has changed up to 5159dab. Neither release was
  rebuilt in this run.

Power
-----

The project's power report (``make power-report``) read the recorded run's
instance table with its routed netlist, and ``make power-compare`` set it
against release 1.2's classes of run power12 (record "Power of release
1.2"). Both are kept in ``runs/power/`` (``release_1.4.txt``,
``release_1.4_classes.tsv``, ``release_1.2_to_1.4.txt``), written by those
scripts. Sign-off adds the limits' 5.0 mW for each of the six SRAM macros to
the table, as for release 1.2.

.. table:: Release 1.2 (run power12) against release 1.4 (run release7), by class

   =============================  ======  ======  ========  ========  ===========
   Class                          Cells   Cells   mW, 1.2   mW, 1.4   Difference
                                  1.2     1.4                         (mW)
   =============================  ======  ======  ========  ========  ===========
   SRAM macros, Liberty power     6       6       13.326    0.957     -12.369
   registers with a load enable   3,049   2,279   10.759    4.324     -6.436
   registers behind a clock gate  6,274   7,045   2.569     2.996     +0.427
   registers on a free clock      1,300   1,291   5.608     5.629     +0.021
   clock gates                    554     630     1.602     1.849     +0.247
   clock tree cells               1,357   1,216   13.918    10.924    -2.994
   lockup latches                 4       4       0.006     0.009     +0.002
   hold buffers                   8,219   418     0.280     0.032     -0.248
   other repeaters                10,551  9,780   6.938     6.558     -0.380
   logic                          26,907  26,537  7.467     7.604     +0.137
   instance table                                 62.474    40.881    -21.593
   with the macros' 30.0 mW                       92.474    70.881    -21.593
   =============================  ======  ======  ========  ========  ===========

.. table:: The units that changed most (runs power12 and release7)

   ================  ========  ========  ===========
   Unit              mW, 1.2   mW, 1.4   Difference
   ================  ========  ========  ===========
   u_combiner        6.573     1.737     -4.836
   u_output_fifo     4.493     0.896     -3.596
   core_clk's tree   11.885    8.857     -3.028
   u_stream_arbiter  2.522     0.269     -2.253
   u_channel_filter  22.458    20.542    -1.916
   g_finger[0]       2.877     1.096     -1.781
   g_finger[2]       2.699     0.929     -1.770
   g_finger[1]       2.737     1.045     -1.691
   u_config_decoder  0.690     0.127     -0.563
   u_chip_timer      0.218     0.033     -0.185
   ================  ========  ========  ===========

The units' figures hold their SRAM macros' Liberty power, which is where the
combiner, the output FIFO and the fingers lost most of theirs.

Each measure against its plan
-----------------------------

The classes do not split exactly by measure, since a bank behind a gate also
stops its leaf buffer. The table gives the classes each measure moves.

.. table:: Measures, planned (specification, section Power) and measured

   ===========================  =============  =============================================
   Measure                      Planned (mW)   Measured in run release7 (mW)
   ===========================  =============  =============================================
   SRAM clock gates             11.9           12.37 in the macros' Liberty power, less the
                                (estimate)     gates' own share of the clock gate class
   register banks behind gates  5.9            5.76: registers with an enable -6.44, behind
                                               a gate +0.43, clock gates (with the SRAM
                                               gates and the trees' copies) +0.25
   leaves sized by load, fewer  0.4            2.99 in the tree cells, most of it leaves
   leaves where gates stand                    behind the new gates that now run only when
                                               their gate opens
   fab_clk's own tree           none (+0.07)   +0.05 (fab_clk's tree 0.841 to 0.891)
   hold margins by cause        0.27           0.25, and 8,219 to 418 buffers
   ===========================  =============  =============================================

Of the registers with a load enable that are clocked on every cycle, release
1.2 had 2,166 over 3 uW (9.15 mW); release 1.4 has 583 (2.56 mW), the
asynchronous FIFOs' entries, the multiplier operands and the read registers
of the RAMs that the plan left as they are. Registers behind a closed gate
draw under 1 uW each: 6,486 behind gates and 1,120 with an enable behind one.

Clock gate enables
------------------

The new gates latch their enables at their own clock edge. On the ECO
stage's layout, extracted with the kit's maximum rules and timed at ss with
the 5% derate by the flow's timer, the worst setup slack at a new gate's
enable, over its 220 instances with the trees' copies, is +3.831 ns (the
combiner's write data gate), then +3.854 ns (finger 2's remaining gate). No
new gate's enable is near the block's worst path.

Clock trees
-----------

Each stage of the latest sink's path, from the worst path report on the
routed netlist at ss with the kit's maximum RC (``make lp-worst-paths``),
stands beside its line of release 1.2's budget (specification, section
Clocks). The revision keeps release 1.2's budget and adds the stages below.

.. table:: core_clk to its latest sink (finger 1's delay RAM clock pin), run release7

   ==========================  ===============  ==========  ===========
   Stage                       Cell             Delay (ns)  Budget (ns)
   ==========================  ===============  ==========  ===========
   switch: clock gate          sdlclkp_4        0.356       0.40
   switch: NOR gate            nor2_8           0.121       0.15
   switch: clock inverter      clkinv_16        0.188       0.25
   trunk inverter              clkinv_16        0.289       0.33
   H-tree root                 clkinv_16        0.305       0.33
   H-tree level 1              clkinv_16        0.280       0.33
   H-tree level 2              clkinv_16        0.225       0.30
   H-tree level 3              clkinv_2         0.147       0.27
   H-tree level 4              clkinv_2         0.138       0.22
   H-tree level 5              clkinv_2         0.126       0.22
   tap                         clkinv_2         0.145       0.35
   SRAM port's clock gate      sdlclkp_4        0.319       0.45
   SRAM pad                    clkdlybuf4s25_1  0.488       none
   leaf buffer                 clkdlybuf4s15_1  0.420       0.40
   sink, rising edge, derated                   3.581       4.00
   ==========================  ===============  ==========  ===========

The latest sink is now a gated SRAM port. Its branch runs to the one macro
pin, so the balance made its H-tree levels and tap clkinv_2 (0.56 ns against
1.06 ns of budget lines) and its pad and leaf delay cells, and the pad's
stage, which the budget does not have, is paid from those levels. The sink
stays 0.42 ns inside the budget's total and the limit of 4.0 ns.

.. table:: mod_clk to its latest sink (the front half-band's outer_term[1]), run release7

   ==========================  ===============  ==========  ===========
   Stage                       Cell             Delay (ns)  Budget (ns)
   ==========================  ===============  ==========  ===========
   switch: clock gate          sdlclkp_4        0.365       0.42
   switch: NOR gate            nor2_8           0.124       0.13
   switch: clock inverter      clkinv_16        0.099       0.11
   trunk inverter              clkinv_16        0.098       0.10
   H-tree root                 clkinv_16        0.155       0.16
   H-tree level 1              clkinv_16        0.183       0.19
   tap                         clkinv_16        0.208       0.25
   matched driver              clkdlybuf4s15_1  0.429       0.40
   leaf buffer                 clkbuf_8         0.310       0.33
   sink, rising edge, derated                   2.014       2.09
   ==========================  ===============  ==========  ===========

.. table:: fab_clk to its latest sink (the output FIFO's read_gray[8]), run release7

   ==========================  ===============  ==========
   Stage                       Cell             Delay (ns)
   ==========================  ===============  ==========
   switch: clock gate          sdlclkp_4        0.364
   switch: NOR gate            nor2_8           0.122
   switch: clock inverter      clkinv_16        0.188
   branch buffer               clkbuf_16        0.428
   H-tree root                 clkinv_16        0.256
   H-tree level 1              clkinv_4         0.156
   H-tree level 2              clkinv_8         0.123
   tap                         clkinv_4         0.178
   matched driver              clkbuf_1         0.284
   leaf buffer                 clkbuf_16        0.340
   sink, rising edge, derated                   2.497
   ==========================  ===============  ==========

fab_clk's tree is now built by the project's script, and its figures are
measured rather than budgeted: its latest sink is 0.20 ns earlier than
release 1.2's (2.694 ns in run release2), with a skew of 0.229 ns against
0.141 ns.

.. table:: Clock report at every corner, derated (``make lp-checks``, run release7)

   ============  ========  ========  ========  ======  ==========
   Corner        Clock     Earliest  Latest    Skew    Limit
   ============  ========  ========  ========  ======  ==========
   ss_100C_1v60  core_clk  3.252     3.581     0.329   4.0 / 0.6
   ss_100C_1v60  mod_clk   1.836     2.014     0.178   3.0 / 0.5
   ss_100C_1v60  fab_clk   2.269     2.497     0.229   3.5 / 0.6
   tt_025C_1v80  core_clk  1.813     1.981     0.169
   tt_025C_1v80  mod_clk   1.023     1.120     0.097
   tt_025C_1v80  fab_clk   1.238     1.392     0.153
   ff_n40C_1v95  core_clk  1.227     1.347     0.119
   ff_n40C_1v95  mod_clk   0.694     0.760     0.066
   ff_n40C_1v95  fab_clk   0.825     0.945     0.120
   ============  ========  ========  ========  ======  ==========

Every tree is within its limits and its skew budget (0.40, 0.20 and 0.25 ns)
at ss. Release 1.2's figures at ss were 3.656 / 0.342, 2.021 / 0.167 and
2.695 / 0.141 ns (run release4).

Hold buffers
------------

The hold repair margins are derived from their causes (specification,
section Power, Hold repair). ``make hold-loads`` counts the buffers by the
pin that each chain ends on.

.. table:: Hold buffers of release 1.4 by end pin (run release7, routed netlist)

   ==========================  ==========  ==================
   End pin                     Chain ends  Buffers driving it
   ==========================  ==========  ==================
   another hold buffer only    0           103
   data input (D)              182         160
   other logic input           61          54
   output port                 2           2
   reset or set                5           5
   scan input (SCD)            97          97
   ==========================  ==========  ==================

The 418 buffers take 2,223 um2, 0.36% of the cell area, against release
1.2's 8,219 and 6.00%; the plan's aim was at most half. Release 1.2's
layout, rebuilt at commit f021ded with release 1.1's routed DEF of the
recorded digest, gives its buffers' chain ends by the same count: 4,802 scan
inputs, 3,044 D pins, 121 other logic inputs, 68 SRAM pins, one latch input,
one output port and one reset pin, with 795 buffers that drive only other
hold buffers. Nearly all of the scan input and D pin repairs were the fixed
margins' (specification, section Power, Hold repair). A buffer that drives
ends of two kinds counts in both.

Setup and hold
--------------

Worst slack of the recorded run's timing at each corner, both modes (sign-off
timing reports, ns):

.. table:: Slack at every corner (run release7)

   ======  =================  =================  =================
   Mode    ss_100C_1v60       tt_025C_1v80       ff_n40C_1v95
           setup / hold       setup / hold       setup / hold
   ======  =================  =================  =================
   func    +0.148 / +0.317    +2.611 / +0.146    +3.419 / +0.084
   shift   +10.951 / +0.350   +15.032 / +0.220   +16.714 / +0.094
   ======  =================  =================  =================

Setup at ss is 0.19 ns below release 1.2's +0.336 ns, hold 0.03 ns below
its +0.110 ns. The five worst setup paths at ss in the functional mode:

.. table:: Five worst setup paths, func, ss_100C_1v60 (run release7)

   =========  ================================================  ================================================
   Slack      Start                                             End
   =========  ================================================  ================================================
   +0.148     u_sample_fifo read_binary[2]                      half-band g_rail[1].outer_pair[12]
   +0.227     u_sample_fifo entry[7][13]                        half-band g_rail[1].outer_pair[12]
   +0.287     FIR g_lane[0].g_rail[0].pair_a[1]                 FIR g_lane[0].g_rail[0].product_a[13]
   +0.338     u_config_fifo read_binary[2]                      u_config_decoder reply_data[11]
   +0.354     u_sample_fifo entry[7][13]                        half-band g_rail[1].outer_pair[11]
   =========  ================================================  ================================================

The worst path reads the sample FIFO into the half-band filter's outer pair
sum. It carries five hold buffers (about 1.0 ns), three in its middle and two
at the end register, because the same end register also takes a short path
that needed hold delay at ff; the half-band's odd gate, which clocks the end
register, is one of release 1.2's gates. None of the five paths ends at a new
gate or starts at a gated bank of the revision.

Equivalence
-----------

The revision's synthesis is proved against its RTL, every compare point
(``make lp-equivalence``). The revision's RTL and release 1.2's patched RTL
were proved equal both ways (``make lp-equivalence-release``), with the seven
used SRAM ports' clock pins cut from both designs: the release's synthesis
against the revision's RTL with 912 of 912 compare points proven, and the
revision's synthesis against the release's RTL with 789 of 789. Its
self-test (``make lp-equivalence-release-mutant``), on a copy of the revision
with scan_out bit 0 tied to 1, ended NOT-EQUIVALENT (exit 1) in both proofs.
A deeper mutant, the block power gate opened on every square, ended
INCONCLUSIVE (exit 2) in both proofs, with no relation between the registers
and no trace found within the search: the step failed, but it did not show
the difference. What the cut pins leave to the bench is stated in the
specification (section Power, Outline, cells and equivalence).

Tried and not kept
------------------

.. table:: Trials of the revision

   ======  ========  ==========================================================  ==================================
   Run     Commit    What it tried                                               Result
   ======  ========  ==========================================================  ==================================
   lptree  trial     H-tree nodes sized by their branch, on release 1.1's        0.17 mW saved on estimated wires,
                     netlist                                                     undone at the ECO stage; mod_clk's
                                                                                 root and first level over their
                                                                                 budget lines
   lphold  trial     hold margins by cause, on release 1.1's netlist             415 buffers, every hold check
                                                                                 passing: the margins, not the
                                                                                 extraction, made the 8,219
   lpt1    d51e5eb+  first layout of a draft of the patch, with release 1.2's    71.117 mW, setup +0.686 ns, hold
                     fixed hold margins                                          +0.121 ns, 8,130 hold buffers, 2
                                                                                 tracks of overflow
   lp1     27dc062   the revision's flow, margins by cause                       535 hold buffers; core_clk's skew
                                                                                 0.678 ns on the clock report, over
                                                                                 0.6 ns
   lp2     a2bef8a   finger regions from the delay RAMs                          429 hold buffers; skew 0.662 ns:
                                                                                 the gated SRAM ports' one-sink
                                                                                 leaves, clkbuf_4 with no weaker
                                                                                 size, reached their pins up to
                                                                                 0.6 ns early
   lp3a    e9cc99c   those leaves allowed down to clkbuf_2                       skew 0.739 ns: the leaf slew stops
                                                                                 them at clkbuf_2, the branches
                                                                                 above were clkinv_2 already
   lp3     1526c4f+  a clkbuf_2 between each gated SRAM port's gate and leaf,    skew 0.320 ns, macros' pins 3.444
                     which the balance slows                                     to 3.683 ns
   ======  ========  ==========================================================  ==================================

fab_clk's own tree costs 0.05 mW against the builder's (the plan gave
+0.07), and was kept because it gives the output FIFO RAM's read gate a
balanced leaf. Cells sized down after routing were not tried: the goal was
met by 12.1 mW without them.

Power at the GSM rate
---------------------

Sign-off's power check runs only the workload case, which is UMTS. ``make
lp-power-case POWER_CASE=gsm`` and ``make eco-power-case POWER_CASE=gsm``
give a routed layout's power on the locked bench's gsm case as the project's
estimate: the simulator runs the case on the routed netlist, with the kit's
cell models, unit delays and a random start, and writes its activity;
OpenROAD reads that with the hand-off's typical SPEF at tt_025C_1v80 and
gives each instance's power (``scripts/power_instances.tcl``); and the power
report sums it by unit and class. The case runs mod_clk at 26 MHz (38.46 ns),
core_clk at 84.48 MHz and fab_clk at 50 MHz for 290 us, its configuration
included, and the figure is the average over the whole run, as sign-off's is
over the workload's. Release 1.4 is run release8's layout (run lpg);
release 1.2 is its ECO layout rebuilt at commit 99226e1 by ``make layout
eco-synth eco-layout eco-layout-checks eco-handoff``, with release 1.1's
routed DEF equal to run release2's (``make release-identity``; run r12g).

The same steps on the workload case set the method beside sign-off's check:
41.329 mW of cells and macro Liberty power for release 1.4 against
sign-off's 40.881 mW, and 63.066 mW for release 1.2 against 62.474 mW (run
power12). The 0.45 and 0.59 mW more are internal power of registers, clock
gates and tree cells; the switching power of every class agrees within
0.05 mW.

.. table:: Power on the gsm and workload cases, cells and macro Liberty power, without the limits' 30 mW for the SRAMs

   =====================  ===========  ===========  ==============================================
   Case, method           Release 1.2  Release 1.4  Difference
   =====================  ===========  ===========  ==============================================
   workload, sign-off     62.474 mW    40.881 mW    -21.593 mW (runs power12 and release7)
   workload, own          63.066 mW    41.329 mW    -21.737 mW
   gsm, own               46.468 mW    23.998 mW    -22.471 mW: SRAM clocks -13.07, banks behind
                                                    gates (registers with an enable) -6.56, tree
                                                    leaves -3.19, added gates and upper tree
                                                    levels and the rest +0.35
   =====================  ===========  ===========  ==============================================

With the limits' 5.0 mW for each SRAM, release 1.4 draws 54.0 mW in GSM
against release 1.2's 76.5 mW. In GSM the fingers and the combiner are idle:
the gated SRAM ports draw 0.26 mW against 13.32 mW, and the fingers, the
combiner, the configuration decoder and the chip timer, their SRAMs
included, 2.98 mW against 14.45 mW. The channel filter, whose FIR and half-band registers run at the
GSM sample rate, draws 7.7 mW of the 24.0, and core_clk's tree 8.3 mW. The
reports are ``runs/power/release_1.4_gsm.txt`` and
``runs/power/release_1.2_gsm.txt``, with their classes
(``*_gsm_classes.tsv``) and the comparisons ``release_1.2_to_1.4_gsm.txt``,
``release_1.4_workload_to_gsm.txt`` and, for the method,
``release_1.2_signoff_to_own_workload.txt`` and
``release_1.4_signoff_to_own_workload.txt``, all written by those targets
and ``make power-compare``. The simulator's unit delays let some glitches
through, which sign-off's check, with no delays, leaves out; the agreement
of the switching power on the workload bounds their share there.

Not measured
------------

Glitch power is left out by sign-off's check. The SRAM saving rests on the
macros' typical-only Liberty view, which charges every clock edge the same
energy (specification, section Power).

Sign-off's bench of the revision
--------------------------------

Sign-off's mutant run of run release7 caught 13 of 20 control mutants on the
revision's RTL, one below its bar of 14. The draw on the revision's RTL
differs from release 1.2's and took seven control mutants that release 1.2's
twelve sign-off runs leave alive:

- #92, m_axis_tready held at 0 inside the output port, leaves a cycle between
  words on m_axis, which the interface allows.
- #95, finger 1's drop held at 1 as the condition that clears its deferred
  start, leaves the deferred frame phase at 0, so a start behind results
  takes index 0. The finger unit bench checks next_index after such a start
  at a nonzero frame phase and kills the same change
  (``deferred_frame_kept``) with ``next index 0 where 32 is expected after a
  deferred start``.
- #97, the output FIFO's fab clear synchronizer inverted where the core side
  observes it, is on the line of the output FIFO's fab clear unit bench.
- #98, finger 0's pending_frame_start inverted, is reached among the locked
  bench's cases only by delay_change; the finger unit bench kills the same
  inversion where the restart reads it.
- #99, a running finger's frame continuation held off, is the finger unit
  bench's continue mutant.
- #101, the channel filter's odd entry with GSM taken as off, is on the line
  of the channel filter's mode change unit bench.
- #108, the weighting's product gate enabled at step 5, is release 1.3's
  product gate survivor. ``make check-mutant-proofs`` proves it equal to the
  revision's finger_weighting with scan_en low (93 of 93 compare points,
  mode reset, registers free, 8 s). Both designs take the concatenation of
  the factors as the product and show the product register at a port: no
  control signal reads a product, so equal product registers mean equal
  factor pairs and, with the multiplier, equal designs. With the multiplier
  itself the search found no relation within 1,100 s, and with scan_en free
  it showed a difference, on a trace that raises scan_en in step 4 so that
  the factors change before the extra load. The same proof passes on release
  1.3's RTL. Its self-test, the product gate shut in step 4, ends in a
  difference at product_probe.

Sign-off's bench takes at most twelve runs, which it asks to keep under 40 s
together and notes when they are not, and the locked bench selects a case by
name alone. An earlier version of this record kept both long cases out, on
times of 38.7 s for delay_change and 33.0 s for finger_start taken in
``make lp-sim-verilator`` while a sign-off run shared the machine. Alone, in
sign-off's own bench check, delay_change took 17.1 s and finger_start 16.1 s
of processor time, and release 1.2's twelve runs 10.4 s in all (run mut10,
sign-off's bench, coverage and mutant checks on the revision's RTL at commit
a6d8408, 7 cores, with another such run beside it). One of them fits.

Run mut10 names, for each caught mutant, the first run that failed on it:
malformed, smoke, gsm, backpressure, status_counters or finger_restart. The
other six, workload, fast_modulator, aligned_fingers, resets, frame_offset
and gain_levels, caught none first, so leaving one of them out loses no
catch. The trials, each sign-off's checks named on a copy of the
configuration that differed only in its runs:

.. table:: Sign-off's runs of the revision's RTL, on this machine

   ======  ================================  =====================================  ==================================
   Run     Runs                              Checks                                 Result
   ======  ================================  =====================================  ==================================
   mut10   release 1.2's twelve              bench, coverage, mutants               all 27 of 30, control 13 of 20;
                                                                                    lines 97.36%, branches 97.37%;
                                                                                    10.4 s
   mut11   smoke out, delay_change in        bench, coverage, mutants               26 of 30, 15 of 20: #95 and #98
                                                                                    caught, but #21 (the clock
                                                                                    switch's test enable inverted)
                                                                                    lives, since smoke alone raises
                                                                                    test_mode; 27.4 s
   cov10   each of fast_modulator,           bench, coverage (five runs side by     lines 99.15%, branches 98.69% in
           aligned_fingers, resets,          side)                                  each
           frame_offset and gain_levels
           out in turn, delay_change in
   mut12   frame_offset out, delay_change    bench, coverage, mutants               27 of 30, 15 of 20: #95 and #98
           in                                                                       caught by delay_change; lines
                                                                                    99.15%, branches 98.69%; 24.6 s
   gs12    as mut12                          gatesim on the synthesis (the routed   every run passes from the three
                                             netlist did not exist yet)             random starts and all ones;
                                                                                    delay_change 45 s a start
   ======  ================================  =====================================  ==================================

frame_offset is the one left out: every UMTS case writes the frame offset,
finger_restart rewrites it during a run and malformed sends offsets out of
range, while the other four are the only runs of the faster modulator, of
three fingers a symbol apart, of resets during traffic and of a step in the
received level, and workload gives the power and the throughput figures.
``lp/design.json`` now lists delay_change in frame_offset's place, and the
pending row is removed. ``make ci`` runs frame_offset and finger_start on the
revision's RTL in the simulator (``lp-sim-outside``), and ``make
lp-signoff`` runs every case. The remaining control survivors are #92, #97,
#99, #101 and #108, each answered as above; the unit benches run on the
revision's RTL with ``make check-survivors-lp``, and ``make lp-ci`` runs them
with the mutant proofs.

Run lpc repeated ``make lp-signoff`` from a clean checkout of commit
5e97499 on another machine, with 8 threads, in 131 minutes. Its routed DEF
has run release7's digest (sha256 e3640dc9bb3671b6...), and sign-off gave the
same figures (70.881 mW, setup +0.148 ns, hold +0.084 ns), SIGNOFF OPEN in
the recorded run and SIGNOFF FAIL in the release run on the mutant item
alone. Its rtl check again left 367 of 32,241 compare points on random
cycles. Every own check, the unit benches with the deferred start mutant,
the hand-off readback of 15 files and the release records passed.

The finger unit bench's four seeds restart the finger behind results at
frame phases 3, 1, 3 and 2, so each bit of the deferred frame phase is seen
at 0 and at 1 (seed 4 fails on bit 0 stuck at 1). A last phase of the bench
starts the finger on the cycle of the last result's accept, where the finger
takes the start's own index: a held write one chip later stops the finger at
its old frame start and starts it on the next chip, and with chips of 22
cycles and five codes the frame's last result is taken 45 cycles after its
load strobe, in the start's cycle. Each of the four seeds reaches that start
and checks the index where the last result's would differ, on release 1.1's
and the revision's RTL. Its mutant, a start on that cycle deferred as if
results were still due (``coincident_start_deferred``), fails with ``next
index 63 where 96 is expected after a start on the cycle of the last
accept``; ``make check-survivors`` and ``make check-survivors-lp`` pass 10 of
10 checks each at commit 188d1f5.
