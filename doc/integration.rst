unzha_rake integration notes
============================

unzha_rake is a flat hard block in sky130hd, 2,624.30 um wide and 1,640.16 um
tall, with four clock pins, three asynchronous reset pins, full scan in eight
chains and a met5 supply grid that is fed from its west and east edges. These
notes give what the chip needs to place, clock, reset, test and supply it. The
ports and their timing are specified in the unzha_rake interface, and the
hold slack of every crossing and chain join in the hand-over report (Hand-over
timing of unzha_rake).

The figures come from the layout of release 1.2 in run release9 (commit
324299f), laid out whole from its RTL with release 1.1's outline and pins, with
57,635 placed cells and 665,065 um2 of cell area. Its pins, clock entry points
and supply grid are those of release 1.1 (run release2). Each table names the
report it was read from.

The four-finger derivative, unzha_rake_f4, is integrated in the same way, and
section Four-finger derivative gives what differs for it.

Pins
----

Signal pins are on met2 at the south edge and on met3 at the west and east
edges, each at the die boundary. A met2 pin is 0.14 um by about 0.49 um and a
met3 pin 0.80 um by 0.30 um. Positions are pin centres from the southwest die
corner.

.. table:: Signal pins (routed DEF of run release9, as in run release2)

   ============================================================================================  =====  =====  ================================
   Pins                                                                                          Edge   Layer  Centre (um)
   ============================================================================================  =====  =====  ================================
   mod_clk                                                                                       west   met3   y = 820.42
   mod_data_i[3:0], then mod_data_q[3:0]                                                         west   met3   y = 780.98 to 790.50, 1.36 apart
   fab_clk                                                                                       east   met3   y = 820.42
   m_axis_tdata[31:0], m_axis_tvalid, m_axis_tlast, m_axis_tready, s_axis_tvalid, s_axis_tready  east   met3   y = 1027.14 to 1091.06
   s_axis_tdata[31:0], s_axis_tlast                                                              east   met3   y = 1017.62 to 1129.14
   core_clk                                                                                      south  met2   x = 39.79
   scan_en                                                                                       south  met2   x = 959.79
   scan_clk                                                                                      south  met2   x = 1830.11
   mod_rst_n                                                                                     south  met2   x = 1859.55
   core_rst_n                                                                                    south  met2   x = 1920.27
   test_mode                                                                                     south  met2   x = 1997.55
   fab_rst_n                                                                                     south  met2   x = 2276.31
   scan_in[7:0], scan_out[7:0]                                                                   south  met2   in the chain table under Scan
   ============================================================================================  =====  =====  ================================

The stream pins are interleaved within their ranges, and the routed DEF gives
each pin's place.

Inside the block signals route on met1 to met4. The supply grid has met4
straps over the core and horizontal met5 straps every 27.2 um across the whole
die, over the macros too. Each met5 strap ends in a supply pin at the west and
at the east edge, and every one of these pins is a feed point of the grid.

.. table:: Supply pins (routed DEF of run release9, as in run release2)

   ====  =====  =====  ===============  ===========  =======================================
   Net   Layer  Edges  Pins per edge    Size (um)    Centres (um)
   ====  =====  =====  ===============  ===========  =======================================
   VDD   met5   west,  59               4.0 by 1.6   x = 2.0 and 2622.3, y = 38.08 to
                east                                 1615.68 every 27.2
   VSS   met5   west,  60               4.0 by 1.6   x = 2.0 and 2622.3, y = 24.48 to
                east                                 1629.28 every 27.2
   ====  =====  =====  ===============  ===========  =======================================

The SRAM macros connect their met4 supply pins (vccd1, vssd1) to VDD and VSS
through the met5 straps that cross them.

Clocks
------

Each functional clock enters through its clock switch, which stands near the
pin, and drives its own tree from there. In shift scan_clk reaches the scan
gate of each of the three switches through a buffered branch and then runs
down the same trees. The chip sees the block's clocks at the pins, so its own
trees must reach each pin early by the block's insertion delay.

.. table:: Clock entry points (routed DEF of run release9, as in run release2)

   ========  ============================  ==============================================
   Clock     Pin                           First cell
   ========  ============================  ==============================================
   core_clk  south edge, x = 39.79 um      clock switch, its clock inverter at (43.2, 24.5) um
   mod_clk   west edge, y = 820.42 um      clock switch, its clock inverter at (26.7, 818.7) um
   fab_clk   east edge, y = 820.42 um      clock switch, its clock inverter at (2569.6, 816.0) um
   scan_clk  south edge, x = 1075.71 um    a branch to each of the three switches
   ========  ============================  ==============================================

The insertion delay below is the late arrival of the rising edge at every
sink, from the pin, with the 5% late derate of the constraints. The sinks are
the register, latch and SRAM clock pins of each tree. ``make report-clocks`` on
run release9's layout read it with parasitics extracted by OpenROAD with the kit's
Calibre-derived rules (maximum at ss, nominal at tt, minimum at ff).

.. table:: Functional clock trees (make report-clocks on run release9's layout)

   ========  =====  ============  =======================================  =========  ==========
   Clock     Sinks  Corner        Insertion earliest / mean / latest (ns)  Skew (ns)  Limit (ns)
   ========  =====  ============  =======================================  =========  ==========
   core_clk  9,015  ss_100C_1v60  3.147 / 3.409 / 3.576                    0.429      4.0 / 0.6
   core_clk  9,015  tt_025C_1v80  1.730 / 1.900 / 2.005                    0.276      4.0 / 0.6
   core_clk  9,015  ff_n40C_1v95  1.163 / 1.289 / 1.367                    0.204      4.0 / 0.6
   mod_clk   1,123  ss_100C_1v60  1.844 / 1.963 / 2.045                    0.201      3.0 / 0.5
   mod_clk   1,123  tt_025C_1v80  1.026 / 1.083 / 1.138                    0.112      3.0 / 0.5
   mod_clk   1,123  ff_n40C_1v95  0.695 / 0.735 / 0.773                    0.077      3.0 / 0.5
   fab_clk   487    ss_100C_1v60  2.475 / 2.611 / 2.657                    0.183      3.5 / 0.6
   fab_clk   487    tt_025C_1v80  1.372 / 1.452 / 1.475                    0.103      3.5 / 0.6
   fab_clk   487    ff_n40C_1v95  0.922 / 0.978 / 0.993                    0.071      3.5 / 0.6
   ========  =====  ============  =======================================  =========  ==========

Every tree is within the specification's insertion and skew limits at each
corner. Six of the core_clk sinks and one of the fab_clk sinks are SRAM clock
pins, whose load comes from the typical SRAM view at every corner. A chip that
balances its own trees to the block should take the mean arrival, since the
block's registers at its ports are clocked near it.

.. table:: scan_clk in shift, mean arrival over each tree (hand-over report of run release9)

   ============  ========  ========  ========  ============================
   Corner        core_clk  mod_clk   fab_clk   Between the earliest and
                 (ns)      (ns)      (ns)      latest sink (ns)
   ============  ========  ========  ========  ============================
   ss_100C_1v60  5.823     5.915     5.838     0.435
   tt_025C_1v80  3.226     3.242     3.220     0.275
   ff_n40C_1v95  2.149     2.141     2.142     0.204
   ============  ========  ========  ========  ============================

The scan_in and scan_out budgets of the shift constraints count from the mean
scan_clk arrival at the port flops, which the table above gives for each
tree.

Status polling
--------------

Release 1.2 changes what the fabric's firmware reads in a status reply
(unzha_rake interface, sections Status reply words and Status counters).
Word 4's two counts, dropped packets in bits 31:16 and malformed
configuration packets in bits 15:0, now cover the interval since the previous
reply's read, or since the core reset, and hold at 0xFFFF. Firmware adds them
to its own totals and no longer keeps the last value or guesses at wraps. A
count of 0xFFFF means 65,535 or more.

Header bits 27:24 of each reply count the reads made before it since the core
reset, modulo 16, where release 1.1 sent 0. Firmware keeps the value of the
last reply it received whole, that is with its m_axis_tlast word. The next
reply should carry that value plus one. A larger step of n + 1 means that n
replies read their counts and were lost to a fab reset (or cut by one on
m_axis), so the counts of those intervals are unknown. A request lost before
its read, in the configuration FIFO at a fab reset or swallowed by a malformed
packet, leaves no gap, and its interval is carried by the next reply. After a
core reset the count starts again at 0, and the first reply's counts cover the
time since the reset. Every step is exact while fewer than 16 requests are
outstanding, and tags need not be distinct for this.

Resets
------

Each domain has its own asynchronous, active-low reset pin. A pin asserts the
reset of its own domain at once, and the synchronizer behind it releases the
domain two cycles of its clock after the pin rises. The sample and
configuration FIFOs are reset, on both sides, by either of the two domains that
they join. In the other domain a pin reaches the FIFO side through a reset
synchronizer and two flops on that side's clock, so the side is cleared on an
edge of its own clock, two or three cycles after the pin falls, and released
four or five cycles after it rises (unzha_rake interface, section Resets). The
same two flops on fab_clk take s_axis_tready low after core_rst_n falls: the
port is low by the fourth fab_clk edge at which the pin is low, and words that
the fabric hands over at the edges before it are dropped with the packet they
belong to, uncounted. Since a core reset returns the configuration to its
reset values, firmware writes it again after the pin rises. The sample FIFO's write side,
which nothing else in mod_clk reads, is cleared by core_rst_n at once, so
that it is emptied even while mod_clk is stopped. The clock of every
synchronizer that a pin feeds must therefore run while the pin is low and for
five cycles after it rises. core_rst_n must be held low for at least four
fab_clk cycles.

.. table:: Reset pins and their synchronizers (RTL top level)

   ==========  ================================================  ===========================================
   Pin         Resets                                            Released by synchronizers on
   ==========  ================================================  ===========================================
   core_rst_n  the core logic with its configuration, the        core_clk, mod_clk (sample FIFO write side),
               sample and configuration FIFOs, the packet        fab_clk (configuration FIFO write side and
               being written into the output FIFO                s_axis_tready, with two flops)
   mod_rst_n   the front decimator and the sample FIFO           mod_clk, core_clk (sample FIFO read side, with
                                                                 two flops)
   fab_rst_n   both stream ports, the output FIFO and the        fab_clk, core_clk (output FIFO write side,
               configuration FIFO                                configuration FIFO read side and the
                                                                 decoder's parser, each with two flops)
   ==========  ================================================  ===========================================

After power-up the three pins are held low while the clocks start. The
configuration is written through s_axis once core_rst_n and fab_rst_n are
high, and the block starts in UMTS. A change between GSM and UMTS is made with
mod_rst_n low, so for GSM mod_rst_n stays low, with mod_clk running, until the
MODE packet has been accepted. The testbench releases core_rst_n and fab_rst_n
20 cycles of their own clocks after the start and holds mod_rst_n low for at
least three mod_clk cycles before each modulator stream begins.

Each domain can also be reset on its own while the others run. What such a
reset does at the ports is specified in the unzha_rake interface, section
Resets. In short, a core reset returns the configuration to its reset values
and empties the sample and configuration FIFOs but keeps the output packets
already committed, a mod reset restarts the front end and empties the sample
FIFO, and a fab reset returns both ports to their reset values and empties the
output and configuration FIFOs.

In test_mode the synchronizers are bypassed and the pins drive the register
resets directly. The pins must then be held high while the chains shift.

Scan
----

Every flop is a scan flop in one of eight chains, from scan_in[k] to
scan_out[k]. A chain that runs through more than one tree passes a lockup
latch on the launching tree at each join. The latch passes its data within the
shift cycle, so a chain takes one shift cycle per flop. Each chain ends on a
flop with an asynchronous reset or set, so scan_out is known once a reset is
asserted in the functional mode.

A test runs as follows:

1. Hold core_clk, mod_clk, fab_clk and scan_clk low and the three reset pins
   high, then raise test_mode, which stays high for the whole test.
2. Raise scan_en and shift with scan_clk, at most 25 MHz (the shift
   constraints use a 40 ns period). The tester may drive scan_in up to 10 ns
   after each scan_clk edge and needs 10 ns of setup on scan_out before the
   next. The functional clocks stay low.
3. With every clock low, lower scan_en.
4. Give exactly one capture pulse on each functional clock pin whose domain is
   to capture. scan_clk stays low.
5. With every clock low, raise scan_en and shift the result out.

scan_en reaches the clock switches and the clock gates without retiming, and
each switch latches its enables while its own clock is low, so one pulse on a
functional clock pin gives exactly one capture (unzha_rake block
specification, section Resets and test). The constraints time the shift and
the functional mode only, so capture has no timed mode of its own.

.. table:: Scan chains (chain list of run release9)

   =====  ===============  ================  =====  ==============  ==============================
   Chain  scan_in x (um)   scan_out x (um)   Flops  Lockup latches  Trees in shift order
   =====  ===============  ================  =====  ==============  ==============================
   0      158.93           169.05            1,326  1               core_clk, mod_clk
   1      486.91           497.03            1,327  0               core_clk
   2      814.89           825.01            1,327  0               core_clk
   3      1143.33          1152.99           1,327  0               core_clk
   4      1471.31          1480.97           1,326  0               core_clk
   5      1799.29          1809.41           1,327  1               fab_clk, core_clk
   6      2127.27          2137.39           1,327  1               fab_clk, core_clk
   7      2455.25          2465.37           1,327  1               fab_clk, core_clk
   =====  ===============  ================  =====  ==============  ==============================

The hold slack of each join in shift is given in Hand-over timing of
unzha_rake, section Chain joins.

Supply
------

The specification gives the block a static drop of 3% of the 1.8 V supply
(54 mV) on each rail, counted from its supply pins. The chip's budget is
therefore shared between its own grid, up to those pins, and the block's 3%.
The SRAM macros have no power model, so the analysis takes 5 mW for each of
the six.

.. table:: Static drop (sign-off of run release9)

   =======================================  ========================================
   Figure                                   Value
   =======================================  ========================================
   limit on each rail (specification)       3%, 54 mV
   SRAM power taken for the analysis        5 mW each, 30 mW for six (estimate)
   block power on the simulated workload    92.8 mW (estimate)
   static drop measured, worst rail         0.28%, 4.98 mV (estimate)
   =======================================  ========================================

The worst drop lies at the supply pins of finger 2's delay RAM, at (940, 210)
um in the south row, far from the supply pins at the west and east edges.

Estimates
---------

The SRAM macros have a typical Liberty view only, which stands in at every
corner with a 10% derate on their delays. These figures rest on it and are
estimates:

- every setup and hold slack at an SRAM pin, at ss, tt and ff,
- the arrival at the seven SRAM clock pins, through the pin load of the
  typical view,
- the block power and the static drop, which take 5 mW for each SRAM macro.

Four-finger derivative
----------------------

unzha_rake_f4 is release 1.2 with four fingers and seven SRAM macros, laid
out in an outline of its own (unzha_rake block specification, section
Four-finger derivative). Its ports, their timing, the resets, the test
sequence and the constraints are those of release 1.2 given above, and this
section gives what differs. Its figures come from the layout of run release10
(commit 324299f), with 64,531 placed cells and 735,942 um2 of cell area, which
keeps the outline and pins of run release5, and each table names the report it
was read from. As in release 1.2, the figures that rest on the
SRAM macros' typical view are estimates (section Estimates).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,780.70 um wide and 1,738.08 um tall (4,833,079 um2). Its origin
is the southwest die corner. The routed DEF's die area runs from (0, 0) to
(2780.70, 1738.08) um, and the LEF abstract places the cell from (0, 0) with
no offset. The pins keep release 1.2's edges, layers and sizes, at the die
boundary, and the LEF abstract gives the same pin shapes as the routed DEF.
Positions are pin centres from the southwest die corner.

.. table:: Signal pins of unzha_rake_f4 (routed DEF of run release10, as in run release5)

   ============================================================================================  =====  =====  ================================
   Pins                                                                                          Edge   Layer  Centre (um)
   ============================================================================================  =====  =====  ================================
   mod_clk                                                                                       west   met3   y = 869.38
   mod_data_i[3:0], then mod_data_q[3:0]                                                         west   met3   y = 829.94 to 839.46, 1.36 apart
   fab_clk                                                                                       east   met3   y = 869.38
   m_axis_tdata[31:0], m_axis_tvalid, m_axis_tlast, m_axis_tready                                east   met3   y = 1077.46 to 1123.70
   s_axis_tdata[31:0], s_axis_tlast, s_axis_tvalid, s_axis_tready                                east   met3   y = 549.78 to 647.70
   core_clk                                                                                      south  met2   x = 39.79
   mod_rst_n                                                                                     south  met2   x = 565.11
   scan_clk                                                                                      south  met2   x = 604.67
   test_mode                                                                                     south  met2   x = 629.51
   scan_en                                                                                       south  met2   x = 631.35
   core_rst_n                                                                                    south  met2   x = 1731.67
   fab_rst_n                                                                                     south  met2   x = 1745.47
   scan_in[7:0], scan_out[7:0]                                                                   south  met2   in the derivative's chain table
   ============================================================================================  =====  =====  ================================

The mod_data pins run upward from mod_data_i[0] to mod_data_q[3]. The stream pins
are interleaved within their ranges, and s_axis_tvalid and s_axis_tready
stand with the other s_axis pins, where release 1.2 places them in the m_axis
range.

.. table:: Supply pins of unzha_rake_f4 (routed DEF of run release10, as in run release5)

   ====  =====  =====  ===============  ===========  =======================================
   Net   Layer  Edges  Pins per edge    Size (um)    Centres (um)
   ====  =====  =====  ===============  ===========  =======================================
   VDD   met5   west,  63               4.0 by 1.6   x = 2.0 and 2778.7, y = 38.08 to
                east                                 1724.48 every 27.2
   VSS   met5   west,  63               4.0 by 1.6   x = 2.0 and 2778.7, y = 24.48 to
                east                                 1710.88 every 27.2
   ====  =====  =====  ===============  ===========  =======================================

As in release 1.2, each met5 strap crosses the die, over the macros too, and
ends in a supply pin at the west and east edges. The seven SRAM macros connect
their vccd1 and vssd1 pins to VDD and VSS through the straps that cross them.
The LEF abstract obstructs li1 to met4 over the whole die and met5 only on the
126 straps.

Clocks
~~~~~~

The clock switches stand near their pins as in release 1.2, and scan_clk
reaches the scan gate of each of the three switches through a buffered branch
of its own.

.. table:: Clock entry points of unzha_rake_f4 (routed DEF of run release10, as in run release5)

   ========  ============================  ==============================================
   Clock     Pin                           First cell
   ========  ============================  ==============================================
   core_clk  south edge, x = 39.79 um      clock switch, its clock inverter at (43.2, 24.5) um
   mod_clk   west edge, y = 869.38 um      clock switch, its clock inverter at (15.2, 867.7) um
   fab_clk   east edge, y = 869.38 um      clock switch, its clock inverter at (2723.2, 870.4) um
   scan_clk  south edge, x = 604.67 um     a branch to each of the three switches
   ========  ============================  ==============================================

The insertion delay is measured as in release 1.2. It is the late arrival of
the rising edge at every sink, from the pin, with the 5% late derate of the
constraints, on parasitics extracted with the kit's maximum, nominal and
minimum rules at ss, tt and ff. core_clk's sinks include the port-0 clock pins of all seven
SRAM macros, and fab_clk's the port-1 clock pin of the output FIFO RAM.

.. table:: Functional clock trees of unzha_rake_f4 (clock report of run release10)

   ========  ======  ============  =======================================  =========  ==========
   Clock     Sinks   Corner        Insertion earliest / mean / latest (ns)  Skew (ns)  Limit (ns)
   ========  ======  ============  =======================================  =========  ==========
   core_clk  10,325  ss_100C_1v60  3.247 / 3.614 / 3.807                    0.561      4.0 / 0.6
   core_clk  10,325  tt_025C_1v80  1.796 / 2.010 / 2.121                    0.325      4.0 / 0.6
   core_clk  10,325  ff_n40C_1v95  1.215 / 1.362 / 1.441                    0.226      4.0 / 0.6
   mod_clk   1,123   ss_100C_1v60  1.829 / 1.950 / 2.028                    0.199      3.0 / 0.5
   mod_clk   1,123   tt_025C_1v80  1.016 / 1.076 / 1.119                    0.103      3.0 / 0.5
   mod_clk   1,123   ff_n40C_1v95  0.689 / 0.730 / 0.760                    0.071      3.0 / 0.5
   fab_clk   487     ss_100C_1v60  2.584 / 2.669 / 2.695                    0.112      3.5 / 0.6
   fab_clk   487     tt_025C_1v80  1.428 / 1.478 / 1.492                    0.063      3.5 / 0.6
   fab_clk   487     ff_n40C_1v95  0.956 / 0.991 / 0.999                    0.043      3.5 / 0.6
   ========  ======  ============  =======================================  =========  ==========

Every tree is within the specification's insertion and skew limits at each
corner. A chip that balances its own trees to the derivative should take
these mean arrivals, as for release 1.2, and not release 1.2's figures. At ss
the mean arrival is 0.205 ns later than release 1.2's on core_clk and
0.058 ns later on fab_clk, and on mod_clk it differs by at most 0.013 ns at
any corner.

.. table:: scan_clk in shift, mean arrival over each tree of unzha_rake_f4 (hand-over report of run release10)

   ============  ========  ========  ========  ============================
   Corner        core_clk  mod_clk   fab_clk   Between the earliest and
                 (ns)      (ns)      (ns)      latest sink (ns)
   ============  ========  ========  ========  ============================
   ss_100C_1v60  6.493     6.667     6.541     0.619
   tt_025C_1v80  3.594     3.651     3.606     0.324
   ff_n40C_1v95  2.410     2.425     2.384     0.226
   ============  ========  ========  ========  ============================

As in release 1.2, the scan_in and scan_out budgets of the shift constraints
count from the mean scan_clk arrival at the port flops.

Supply
~~~~~~

The limit is release 1.2's, a static drop of 3% of the 1.8 V supply (54 mV)
on each rail, counted from the block's supply pins, and the chip's grid takes
the rest of its budget up to those pins. The analysis takes 5 mW for each of
the seven SRAM macros, and the block's power on the simulated workload at
tt_025C_1v80.

.. table:: Static drop of unzha_rake_f4 (sign-off of run release10)

   =======================================  ========================================
   Figure                                   Value
   =======================================  ========================================
   limit on each rail (specification)       3%, 54 mV
   SRAM power in the analysis               50.0 mW for seven, which includes 5 mW
                                            for each (estimate)
   block power on the simulated workload    102.1 mW (estimate)
   static drop measured, VDD                0.33%, 5.85 mV (estimate)
   static drop measured, VSS                0.31%, 5.59 mV (estimate)
   =======================================  ========================================

The worst drop on both rails lies at the delay RAM of finger 3, near the
middle of the south row, farthest from the supply pins at the west and east
edges.

Scan
~~~~

Every flop is a scan flop in one of eight chains, from scan_in[k] to
scan_out[k], 11,923 flops in all. The derivative has four lockup latches, one
at each join between two trees, and each chain ends on a flop with an
asynchronous reset. The test sequence is release 1.2's.

.. table:: Scan chains of unzha_rake_f4 (chain list of run release10)

   =====  ===============  ================  =====  ==============  ==============================
   Chain  scan_in x (um)   scan_out x (um)   Flops  Lockup latches  Trees in shift order
   =====  ===============  ================  =====  ==============  ==============================
   0      168.59           178.71            1,490  1               core_clk, mod_clk
   1      516.35           526.47            1,490  0               core_clk
   2      864.11           873.77            1,491  0               core_clk
   3      1211.41          1221.53           1,490  0               core_clk
   4      1559.17          1569.29           1,490  1               fab_clk, core_clk
   5      1906.93          1916.59           1,491  1               fab_clk, core_clk
   6      2254.23          2264.35           1,490  0               core_clk
   7      2601.99          2612.11           1,491  1               fab_clk, core_clk
   =====  ===============  ================  =====  ==============  ==============================

A load of the longest chains takes 1,489 shift cycles, which is 59.56 us at
the 40 ns scan_clk period of the shift constraints. The hold slack of each
join in shift is given in Hand-over timing of unzha_rake_f4, section Chain
joins.

Hand-off views
~~~~~~~~~~~~~~

``make f4-handoff`` writes the derivative's views to ``build/f4/handoff``.
The top cell is unzha_rake_f4 in the GDS, LEF, Liberty, netlist, SPEF and
constraints, and the view files and Liberty libraries are named after it, so
the views of both blocks can stand in one library. In the table, <corner> is
ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95.

.. table:: Hand-off views of unzha_rake_f4

   ===============================  ============================================================
   File                             Contents
   ===============================  ============================================================
   unzha_rake_f4.gds                layout, top cell unzha_rake_f4, with the seven SRAM macros
   unzha_rake_f4.lef                abstract, macro unzha_rake_f4 of 2,780.7 by 1,738.08 um
   unzha_rake_f4_<corner>.lib       timing model, library unzha_rake_f4_<corner>, cell
                                    unzha_rake_f4
   unzha_rake_f4.v                  routed netlist, module unzha_rake_f4, with its scan chains
   unzha_rake_f4_<corner>.spef      parasitics
   unzha_rake_f4_func.sdc           constraints of the functional mode
   unzha_rake_f4_shift.sdc          constraints of the shift mode
   unzha_rake_f4.def                routed DEF
   unzha_rake_f4.odb                routed database
   scan_chains.txt                  chain list, in shift order from scan_in
   hold_report.txt                  hold slack at every corner in both modes
   MANIFEST.txt                     each file with the check that read it back
   ===============================  ============================================================

Status polling with finger 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric's firmware sees finger 3 as one more finger (unzha_rake interface,
section Four-finger derivative). Status polling is otherwise release 1.2's.

.. table:: What firmware sees of the finger count

   ===================================  ==========================  ==========================
   Item                                 unzha_rake (release 1.2)    unzha_rake_f4
   ===================================  ==========================  ==========================
   FINGER packet for finger 3           malformed, counted in       accepted, writes finger 3
                                        word 4
   FINGER packet for finger 4 or above  malformed, counted in       malformed, counted in
                                        word 4                      word 4
   status reply word 5, bits 31:28      3                           4
   status reply word 5, bits 7:6        0                           state of finger 3
   status reply word 5, bits 27:8       0                           0
   ===================================  ==========================  ==========================

A malformed FINGER packet writes no finger and sends no reply. It is counted
in bits 15:0 of word 4 of the first status reply whose read follows it.

Low-power revision (release 1.4)
--------------------------------

Release 1.4 is release 1.2 with lower power (unzha_rake block specification,
section Power). It has release 1.2's function on every cycle, and it keeps the
top cell unzha_rake, its ports, their timing, the resets, the test sequence,
the constraints of both modes and the outline, so it drops into release 1.2's
place. This section gives what differs for chip integration. Its figures come
from the layout of run release11 (commit 324299f), with 49,155 placed cells
(without taps, fill and macros) and 621,542 um2 of cell area, and each table names the report it
was read from. As in release 1.2, the figures that rest on the SRAM macros'
typical view are estimates (section Estimates).

Power
~~~~~

.. table:: Power on the bench's workload (sign-off power checks, runs release11 and release9)

   =======================================  ===============  ===============
   Figure                                   Release 1.4      Release 1.2
                                                             (run release9)
   =======================================  ===============  ===============
   cells and the macros' Liberty power      41.24 mW         62.84 mW
   SRAM power added by the limits           30.0 mW          30.0 mW
   block power                              71.24 mW         92.84 mW
   =======================================  ===============  ===============

Power is sign-off's check at tt_025C_1v80 on the workload case, UMTS, with
core_clk at 84.48 MHz, mod_clk at 58.3 MHz and fab_clk at 50 MHz, extracted
parasitics and no glitch power. In GSM, on the bench's gsm case (mod_clk at
26 MHz), the project's estimate from the simulator's activity on the routed
netlist was 54.0 mW, 24.0 mW of it in cells and the macros' Liberty power,
against 76.5 mW for release 1.2, on the layouts before the reset mend (run
record Power recovery, section Power at the GSM rate); it was not repeated on
run release11. The SRAM macros' own figure (0.96 mW against 13.33 mW) rests
on their typical view, which charges every clock edge the same energy, and
the revision clocks each used SRAM port only on the cycles that select it and
the one after.

Outline, pins and scan
~~~~~~~~~~~~~~~~~~~~~~

The die, rows, macro places and signal pins are release 1.2's: the flow sizes
the rows for release 1.2's outline and puts every signal pin back on the box
that release 1.2's routed DEF gives it (``flow/unzha_rake_pins.tcl``), as
release 1.2's own layout now does. The supply pins and the grid are built by
the same script. The eight scan chains hold 1,327 or 1,328 flops with four
lockup latches (release 1.2: 1,326 or 1,327), with the same ports and
protocol. In shift scan_en opens every clock gate, the new ones too, so
every register and SRAM port takes each scan_clk edge as in release 1.2.

Clocks
~~~~~~

The clock pins and switches are release 1.2's. The insertion delay is
measured as in release 1.2, from the pin, with the 5% late derate, on
parasitics extracted with the kit's maximum, nominal and minimum rules.

.. table:: Functional clock trees of release 1.4 (clock report of run release11)

   ========  =====  ============  =======================================  =========  ==========
   Clock     Sinks  Corner        Insertion earliest / mean / latest (ns)  Skew (ns)  Limit (ns)
   ========  =====  ============  =======================================  =========  ==========
   core_clk  9,021  ss_100C_1v60  3.306 / 3.516 / 3.727                    0.421      4.0 / 0.6
   core_clk  9,021  tt_025C_1v80  1.840 / 1.950 / 2.065                    0.225      4.0 / 0.6
   core_clk  9,021  ff_n40C_1v95  1.229 / 1.319 / 1.393                    0.164      4.0 / 0.6
   mod_clk   1,123  ss_100C_1v60  1.873 / 1.968 / 2.043                    0.170      3.0 / 0.5
   mod_clk   1,123  tt_025C_1v80  1.041 / 1.085 / 1.125                    0.085      3.0 / 0.5
   mod_clk   1,123  ff_n40C_1v95  0.705 / 0.736 / 0.764                    0.060      3.0 / 0.5
   fab_clk   488    ss_100C_1v60  2.261 / 2.352 / 2.435                    0.174      3.5 / 0.6
   fab_clk   488    tt_025C_1v80  1.222 / 1.297 / 1.361                    0.138      3.5 / 0.6
   fab_clk   488    ff_n40C_1v95  0.810 / 0.871 / 0.925                    0.115      3.5 / 0.6
   ========  =====  ============  =======================================  =========  ==========

Every tree is within the specification's limits at each corner. A chip that
balances its own trees to the block should take these mean arrivals rather
than release 1.2's: at ss the mean is 0.107 ns later on core_clk and
0.259 ns earlier on fab_clk, whose tree the project's script builds, and
on mod_clk within 0.005 ns at every corner.

.. table:: scan_clk in shift, mean arrival over each tree of release 1.4 (hand-over report of run release11)

   ============  ========  ========  ========  ============================
   Corner        core_clk  mod_clk   fab_clk   Between the earliest and
                 (ns)      (ns)      (ns)      latest sink (ns)
   ============  ========  ========  ========  ============================
   ss_100C_1v60  5.857     5.807     5.871     0.421
   tt_025C_1v80  3.234     3.184     3.220     0.225
   ff_n40C_1v95  2.156     2.104     2.139     0.164
   ============  ========  ========  ========  ============================

As in release 1.2, the scan_in and scan_out budgets of the shift constraints
count from the mean scan_clk arrival at the port flops.

Timing and supply
~~~~~~~~~~~~~~~~~

Setup slack at ss is +0.143 ns and hold slack +0.116 ns (at ff), against
release 1.2's +0.240 and +0.126 ns, on sign-off's timing (runs release11 and
release9). The hand-over report of the revision (``runs/handover_lp.rst``)
gives the hold on every crossing and chain join at every corner: the worst
crossing holds +0.294 ns and the worst join +0.212 ns, at ff in shift. The
revision has 511 hold buffers, 0.40% of its cell area. Sign-off's static drop
is 0.22% (3.92 mV) on VDD and 0.21% (3.86 mV) on VSS, at finger 0's delay
RAM, an estimate with 5 mW for each SRAM, against 3%.

Hand-off views
~~~~~~~~~~~~~~

``make lp-handoff`` writes the revision's views to ``build/lp/handoff``, with
release 1.2's file names and top cell (section Hand-off of the README lists
them), so that they replace release 1.2's one for one.
