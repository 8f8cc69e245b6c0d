Placement density and global route overflow
===========================================

The first global route of the three-finger block, from a placement at a
target density of 0.5 and with capacity adjustments of 0.45, 0.35, 0.10 and
0.10 on met1 to met4, ended with 285 tracks over the adjusted capacity on 248
gcell edges, most of them on met1. The congestion report put them under the
delay RAM of finger 1, where the finger's code accumulators and weighting
buffer lie (near x = 1,260 um, y = 1,060 to 1,210 um), and at the east edge
near the stream pins. Every edge still had free tracks, and
0.0% of the die was above 100% of what detailed routing can fill.

Each placement was taken through detailed placement, the clock tree and the
global route stage in a scratch build, and judged on the last global route of
that stage, after timing and antenna repair.

.. table:: Global route overflow by placement (tracks over the adjusted capacity)

   ==============================================  ========  ===============================
   Placement                                       Overflow  Tightest area
   ==============================================  ========  ===============================
   density 0.5, timing-driven                      285       (2290.8, 455.4), 106%
   density 0.5, timing- and routability-driven     210       (2290.8, 455.4), 104%
   density 0.40, timing- and routability-driven    26        (1462.8, 565.8), 90%
   density 0.35, timing- and routability-driven    8         (2511.6, 1007.4), 97%
   ==============================================  ========  ===============================

The flow now places at 0.35, routability-driven, with adjustments of 0.40,
0.35, 0.10 and 0.10 and up to 100 rounds against congestion. On the 6_cts
database of the 0.35 placement the first global route then left 2 tracks. The
repairs of the later flow (slew and load with margins, port buffers, 4,730
hold buffers) raise this, and in the final run (synthesis digest
db3d4fc1d14e) the last route of the stage leaves 24 tracks on 24 edges, all
with free tracks. Lower adjustments on met1 and met2 (0.35 and
0.30) left 15 tracks at the 0.5 placement, which only moves the count, not
the routes. Detailed routing of the 0.35 placement ended with no markers.

A region that held the front decimator and the sample FIFO beside the
modulator pins (450 by 700 um at the middle of the west edge) was also tried.
It moved the fingers away from their delay RAMs (mean x of the finger cells
from 410 to 2,141 um), doubled the wire of the mod_clk tree and raised its
skew to 0.49 ns, so it was dropped.

Read registers
--------------

At 0.35 three registers of the odd RAM's read data were 103 to 138 um from
their dout pins, which failed the floorplan check. Each register on a dout pin
is now moved just outside the halo opposite its pin after global placement,
and the farthest is 21 um away after global placement and 28 um after
routing.

Timing stayed met at the lower density. After the clock tree stage the
worst core_clk setup slack was 0.804 ns at 0.5 and 0.947 ns at 0.35
(ss_100C_1v60, parasitics estimated from placement).
