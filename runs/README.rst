Runs
====

Each row is one layout run of the block at the commit named, with the stage
it reached. Slack is at ss_100C_1v60 for setup and the worst of ss, tt and ff
for hold, over both modes. Figures up to detailed placement use estimated
parasitics and ideal clocks, later ones extracted parasitics and the built
trees. Area is the standard-cell area without fill. The records beside this
table give the cause and fix of each run that decided something.

.. table:: Layout runs

   =========  ========  =======  =========  ========  ========  ========  ========  ============  ===============
   Run        Commit    Fingers  Stage      WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC           Cell area (um2)
   =========  ========  =======  =========  ========  ========  ========  ========  ============  ===============
   P1         86d38e8   4        placement  +0.965    0         n/a       n/a       n/a           not recorded
   full1      f883883   3        routed     +0.795    0         +0.022    0         29 (KLayout)  623,612
   full4      30ff2b5   3        routed     +0.762    0         +0.088    0         0             645,424
   B1         72398ba   3        routed     +0.817    0         +0.112    21        0 (router)    645,424
   full5      6d298fa+  3        ECO        +0.136    0         +0.108    82        0             656,443
   full7      775531c+  3        ECO        +0.091    0         +0.020    697       0 (router)    654,374
   full8      b624510+  3        ECO        +0.421    0         +0.136    112       0 (router)    662,075
   full10     b624510+  3        ECO        +0.334    0         +0.121    89        0 (router)    670,674
   full12     577106c+  3        ECO        +0.651    0         +0.083    119       0 (router)    675,381
   full13     9efce94   3        ECO        +0.380    0         +0.138    193       0 (router)    689,384
   tree1      1bcda6a+  3        ECO        n/r       n/r       n/r       n/r       n/r           663,550
   tree2      1bcda6a+  3        ECO        +0.105    n/r       n/r       n/r       n/r           665,262
   tree3      e4d7df7+  3        ECO        +0.403    0         +0.237    23        0             658,405
   tree4      9c546d6+  3        ECO        +0.736    0         +0.206    3         0 (router)    668,004
   release2   f6c307f   3        ECO        +0.352    0         +0.198    1         0             662,433
   ecoA       9810aab+  3        ECO 1.2    +0.336    0         +0.110    6         0 (router)    663,754
   ecoB       c9d901d   3        ECO 1.2    +0.336    0         +0.110    2         0 (router)    663,760
   ecoC       a0db65e   3        ECO 1.2    +0.336    0         +0.110    1         0 (router)    663,389
   release3   8bbfb6b   3        ECO 1.2    +0.336    0         +0.110    1         0             663,384
   ecoD       a6a50ab+  3        ECO 1.2    +0.336    0         +0.110    0         0             663,379
   release4   b8966f6   3        ECO 1.2    +0.336    0         +0.110    0         0             663,379
   f4a        788c16c+  4        ECO        +0.257    0         +0.127    1         0             731,941
   f4b1       788c16c+  4        GR         +0.733    0         +0.178    2         n/a           n/r
   f4b2       788c16c+  4        GR         +0.221    0         +0.154    1         n/a           n/r
   f4b3       788c16c+  4        GR         +0.505    0         +0.172    2         n/a           n/r
   release5   364313c   4        ECO        +0.257    0         +0.127    1         0             731,941
   lpt1       d51e5eb+  3        ECO        +0.686    0         +0.121    2         0             660,870
   lp1        27dc062   3        ECO        +0.311    0         +0.116    0         0 (router)    621,247
   lp2        a2bef8a   3        ECO        +0.298    0         +0.119    0         0 (router)    623,487
   lp3a       e9cc99c   3        ECO        +0.255    0         +0.119    1         0 (router)    618,169
   lp3        1526c4f+  3        ECO        +0.260    0         +0.118    1         0 (router)    617,796
   release7   5159dab   3        ECO        +0.148    0         +0.084    1         0             617,796
   f4c        6e2c268   4        ECO        +0.257    0         +0.127    1         0             731,941
   lpc        5e97499   3        ECO        +0.148    0         +0.084    1         0             617,796
   release8   5d2b8aa   3        ECO        +0.148    0         +0.084    1         0             617,796
   r12g       99226e1   3        ECO 1.2    +0.079    n/r       +0.115    n/r       0 (router)    n/r
   rst1       008c3fd   3        ECO        +0.392    0         +0.249    10        0 (router)    665,065
   rst2       008c3fd   3        ECO        +0.499    0         +0.115    2         0 (router)    621,542
   rst3       008c3fd   4        ECO        +0.367    0         +0.218    1         0 (router)    735,942
   release9   324299f   3        ECO        +0.240    0         +0.126    10        0             665,065
   release10  324299f   4        ECO        +0.442    0         +0.160    1         0             735,942
   release11  324299f   3        ECO        +0.143    0         +0.116    2         0             621,542
   release12  6d80480   3        ECO        +0.240    0         +0.126    10        0             665,065
   release13  6d80480   4        ECO        +0.442    0         +0.160    1         0             735,942
   release14  6d80480   3        ECO        +0.143    0         +0.116    2         0             621,542
   release15  e6bad84   3        ECO        +0.300    0         +0.127    11        0             658,998
   release16  e6bad84   4        ECO        +0.412    0         +0.113    1         0             739,073
   release17  e6bad84   3        ECO        +0.390    0         +0.116    4         0             623,019
   release18  81c0aae   4        ECO        +0.412    0         +0.113    1         0             739,093
   =========  ========  =======  =========  ========  ========  ========  ========  ============  ===============

Runs from full5 on end with the ECO stage, and the ECO 1.2   rows with the
status counter ECO on release 1.1's routed database; their slack, overflow and
area are sign-off's figures and the overflow that of the ECO's incremental
global route. From ecoD on, that route covers the changed nets alone while
every other wire is held, so its overflow is theirs, and release 1.1's 1 track
on 1 edge stands for the rest. n/r marks a figure that was not
recorded before the build folder was overwritten by the next run (tree1 and
tree2, whose clock figures are in their record). A commit marked + was run from a
working tree whose flow changes were committed just after it. Overflow is in
tracks at the end of global routing, and DRC counts sign-off's KLayout markers
where the whole sign-off ran, else the router's own markers. Figures from B1 on
are the flow's reports of the last stage, with the platform's extraction
rules; the figures of the whole sign-off run are in its record. The runs with
4 fingers are the derivative unzha_rake_f4: f4a and release5 give sign-off's
figures, and f4b1 to f4b3 (read register strips, stopped at global route, GR)
the flow's estimates from the global route, with their cell area not
recorded. The runs from lpt1 on are the low-power revision (release 1.4):
lpt1, a first layout of a draft of its patch, release7 and release8 give
sign-off's figures, lp1 to lp3 the flow's. f4c and lpc are ``make
f4-signoff`` and ``make lp-signoff`` again on a clean checkout, with
sign-off's figures. release8 is release 1.4's release run, whose layout is
release7's, byte for byte, with delay_change among sign-off's bench runs.
r12g rebuilt release 1.2's ECO layout for the power estimate on the GSM case
(record "Power recovery"), with the ECO stage's own slack at maximum and
minimum RC; no sign-off ran on it. rst1 to rst3 are the first layouts of
releases 1.2, 1.4 and 1.3 from the reset-mended RTL, whose sign-off runs were
stopped (flow's figures), and release9 to release11 their release runs, with
release 1.2 laid out whole from then on (record "Reset crossings"). Their
layouts have the cell counts, overflow and flow slack of rst1 to rst3.
release12 to release14 built the same three releases again from a clean
checkout at commit 6d80480, whose commits after 324299f change the reset
domains check, the release records' commits and the documents: release13 and
release14 ran ``make f4-signoff`` and ``make lp-signoff`` whole, release12
release 1.2's layout, its pictures and its recorded sign-off run (its release
run and own checks were stopped to leave the two others the memory). Each
repeated the figures recorded for its release run: sign-off's verdicts, power,
slack, cell counts and areas, coverage and mutant draws, and for release13 and
release14 also the clock reports and the hand-over reports but for their
commit line; release12 drew the README's picture byte for byte as release9
did. The rows of
``signoff.csv`` for unzha_rake_eco, unzha_rake_f4 and unzha_rake_lp are those
that the recorded runs of release12, release13 and release14 wrote; the rows
for unzha_rake are release 1.1's, from run release2.

release15 to release17 built releases 1.2, 1.3 and 1.4 from the RTL whose
core reset reaches s_axis_tready on fab_clk (record "Core reset on the
configuration port"), and release18 built release 1.3 again with core_clk
trims on its gated leaves after release16 had missed the skew limit. The rows
of ``signoff.csv`` for unzha_rake_eco, unzha_rake_f4 and unzha_rake_lp are now
those that the recorded runs of release15, release18 and release17 wrote.

.. table:: Records

   ====================================  =======================================================
   Record                                Decided
   ====================================  =======================================================
   001-finger-count.rst                  NUM_FINGERS = 3 from the first synthesis counts
   002-bench-bring-up.rst                FIR output pacing, 7-bit indices, bench handshake
   003-first-signoff.rst                 the first whole sign-off run and its failures
   004-three-finger-floorplan.rst        macro rows, FIFO RAM gaps and chain ends for three fingers
   005-placement-density.rst             placement density 0.35 against global route overflow
   006-clock-trees.rst                   clock tree settings against the insertion limits
   007-slew-after-tree.rst               repair of the test_mode and scan_en nets after the tree
   008-routing-and-gds.rst               routing, antenna repair and the GDS merge
   009-whole-signoff.rst                 the whole sign-off run on the final layout
   010-output-fifo-first-write.rst       the output FIFO's free count after a short core reset
   011-floorplan-by-data-flow.rst        placement regions for every unit, west to east
   012-own-clock-trees.rst               the own clock trees and the three attempts on insertion
   013-eco-stage.rst                     shift balance, slew and hold on the routed layout
   014-release1-signoff.rst              the whole sign-off of release 1.0 (run release1)
   015-clock-trees-by-stage-budget.rst   clock trees by geometry from a stage budget, release 1.1
   016-status-counter-eco.rst            status counters per reply as an ECO on release 1.1, release 1.2
   017-four-finger-derivative.rst        unzha_rake_f4 with four fingers and seven macros, release 1.3
   018-power-of-release-1.2.rst          release 1.2's power by unit, class and clock activity
   019-power-recovery.rst                the low-power revision against release 1.2; sign-off's bench of it, release 1.4
   020-reset-crossings.rst               resets reaching other domains on their clocks; releases 1.2 to 1.4 laid out again
   021-core-reset-port.rst               s_axis_tready and the input port on the core reset in step with fab_clk; the derivative's core_clk trims
   handover.rst                          hold on every crossing and chain join, for hand-over (run release15)
   handover_f4.rst                       the same for unzha_rake_f4 (run release18)
   handover_lp.rst                       the same for the low-power revision (run release17)
   ====================================  =======================================================
