Core reset on the configuration port (runs release15 to release18)
===================================================================

After the mend of record "Reset crossings", s_axis_tready still fell at once
with core_rst_n: the port and the take of ``in_packet`` were ANDed with the
output of the reset synchronizer on fab_clk, which asserts with the pin, while
``in_packet`` and ``dropping`` are fab_clk registers reset by fab_rst_n alone.
When core_rst_n fell between the fabric's fab_clk edge and the edge at
``in_packet`` (the fab_clk tree's insertion delay), the two disagreed about a
packet's last word: a packet that had ended before the reset was taken as cut,
and the next packet was dropped up to its tlast, uncounted. A MODE packet sent
after the core reset then left the block in UMTS (status reply word 1
0x00000000 in place of 0x0105FFFE). The port also changed at any time of the
fab_clk cycle and so missed its output delay of 9.0 ns in that cycle. A
zero-delay simulation cannot show the split, and the reset domains check had
listed the two reads as allowed.

Mend
----

``rtl/axis_input.v`` lost its core_rst_n input. s_axis_tready is now
``enabled & ~core_clear & ~reply_waiting & ~out_full``, every term a fab_clk
register or a register's flag, and ``in_packet``, the end of a dropped tail and
the configuration FIFO's write use the same take. ``core_clear`` is the core
reset on fab_clk, from the reset synchronizer and the two flops behind it that
already cleared the FIFO's write side, so the port falls after the second or
third fab_clk edge at which the pin is low and is low at the third or fourth.
A word taken at the edges before is emptied from the FIFO by the same clear,
and the rest of its packet is dropped up to its tlast. The interface
specification (Resets) states the rule; the block specification, the
integration notes, the design review (X3) and the reset pins' crossing reason
of the four sign-off configurations say the same.

The locked chip testbench now checks s_axis_tready low at every fab_clk edge
from the fourth after core_rst_n falls; its copy in ``tb/`` is the locked
file. With it the 14 cases of release 1.1's RTL and the 15 of releases 1.2 and
1.4 passed on the mended RTL, and the derivative's cases passed, before the
layouts.

The reset domains check with no allowed read
--------------------------------------------

``tests/reset_domains/allowed.txt`` lists no read any more. With that list
the check fails the synthesis of the RTL before the mend (commit 7941c16) and
passes the mended one:

.. table:: The check on the synthesis of each RTL

   ===============================  ==========  ==================================
   Netlist                          Verdict     Violations
   ===============================  ==========  ==================================
   release 1.1's RTL, 7941c16       FAIL        2 (core_rst_n 2)
   release 1.2's RTL, 7941c16       FAIL        2 (core_rst_n 2)
   release 1.4's RTL, 7941c16       FAIL        2 (core_rst_n 2)
   each of the four RTLs, 368ab36   PASS        0
   ===============================  ==========  ==================================

Lines of the failing run on release 1.1's RTL::

   violation: core_rst_n clears u_core_reset_fab_sync.stage2 at once (1 register), read by port s_axis_tready (output port): 1 pair
   violation: core_rst_n clears u_core_reset_fab_sync.stage2 at once (1 register), read by u_axis_input.in_packet (1 register cleared at once by fab_rst_n only): 1 pair

The check's list of registers that a pin of another domain clears at once
names, besides the synchronizers' own flops, only the sample FIFO's write side
on core_rst_n (19 mod_clk registers: the write pointer, its Gray copy, the
read pointer's synchronizer and the unused full flag). No mod_clk register
outside that group reads it, so it stays cleared at once, which empties it
even while mod_clk is stopped.

Sign-off's bench of release 1.1's RTL at the mend (``--only
lock,design,bench,coverage,mutants``) drew the same mutants: 25 of 30 caught
(83.3%, bar 85%), control 14 of 20, with the five survivors of record "Reset
crossings"; the pending rows stand.

Release runs
------------

Runs release15 (``make signoff``), release16 (``make f4-signoff``) and
release17 (``make lp-signoff``) each built one release from a clean checkout
of commit e6bad84, with an empty build folder, an empty home folder and 4
threads, started 2 to 12 minutes apart. Each layout was routed in about 10
minutes.

- The checkouts stood without the locked limits beside them, so in the
  recorded runs sign-off's lock check had nothing to compare (N/A): release15
  gave **SIGNOFF OPEN** (27 passed, mutants open), release17 **SIGNOFF PASS**
  (28 passed). Release16's recorded run gave **SIGNOFF FAIL**: with three
  sign-off runs side by side the machine's memory ran out (45.8 of 47 GB at
  the worst sample) and the router check's process was killed (``openroad
  exited with -9``); its other 27 checks passed.
- The release runs that the targets started were stopped and made again from
  the same checkouts, with the locked limits beside them, two at a time:
  release16 and release17 gave **SIGNOFF PASS** (30 checks, lock and record
  included), release15 **SIGNOFF FAIL** (29 passed, the mutant check failed, which a release
  run does not accept open).
- Every own check of release15 and release17 passed: the bench and the long
  case, equivalence of the synthesis with the RTL, four-state reset, reset
  paths and reset domains on the synthesis and the routed netlist, scan shift
  and capture, the floorplan check, the hold, clock, hand-over and utilization
  reports, the status counter unit bench and its mutants, and for release17
  its unit benches, mutant proofs and the equivalence with release 1.2's RTL;
  15 hand-off files were read back for each. The release records of releases
  1.2 and 1.3 passed against commit 368ab36.
- Release16's own clock report failed: core_clk reached its latest sink at
  3.847 ns and its earliest at 3.217 ns at ss, a skew of 0.630 ns against the
  limit of 0.6. Every other own check of release16 passed.

The derivative's core_clk skew
------------------------------

The earliest sinks were the 32 ``read_word`` registers of finger 3's delay
RAM, behind their clock gate's two leaf buffers (3.217 to 3.237 ns), with the
channel filter's ``paced_data`` registers latest. The clock balance after
routing (``flow/eco_shift.tcl``) sizes the trees' own cells on the extracted
wires but not the gated leaves, and the earlier derivative layouts had ended
within the limit (0.561 ns in run release13). The derivative's settings now
trim core_clk in the functional session of the last stage, right after it
reads the shift session's database (commit 81c0aae): each leaf buffer whose
every sink lies more than 0.5 ns before the latest core_clk sink at ss takes
clock buffers before it, placed where it stands, until its earliest sink is
within 0.5 ns, and the session's repairs, legalization and routing then take
the new cells. On release16's shift database it put one clkbuf_2 before each
of four leaves (finger 3's two, and one each of the leaves of gated banks 73
and 103), and the stage routed with a setup slack of +0.185 ns.

Run release18 built the derivative again from a clean checkout of commit
81c0aae, 4 threads, empty build and home folders: ``make f4-layout
f4-pictures``, then sign-off's recorded run, its release run started 7 minutes
later, and the cases, own checks, bench checks and hand-off beside them. The
recorded run gave **SIGNOFF PASS** (29 checks, lock included) and the release
run **SIGNOFF PASS** (30 checks). The clock report put core_clk's latest
sink at 3.847 ns and its earliest at 3.340 ns at ss, a skew of 0.507 ns, and
every other own check, the four-finger cases, the bench checks and the hand-
off readback of 15 files passed. Its sign-off figures equal release16's but
for the cell area (739,093 against 739,073 um2) and power 0.0003 mW higher. A
first start of its recorded run, before the four-finger cases had been
written, failed the bench on the three-finger cases and was stopped.

.. table:: Sign-off's figures (recorded runs)

   ===================================  ================  ================  ================  ================
   Figure                               release15 (1.2)   release16 (1.3)   release18 (1.3)   release17 (1.4)
   ===================================  ================  ================  ================  ================
   power on the workload (mW)           92.645            102.474           102.474           71.770
   setup slack (ns)                     +0.300            +0.412            +0.412            +0.390
   hold slack (ns)                      +0.127            +0.113            +0.113            +0.116
   cells at synthesis                   37,242            41,041            41,041            37,313
   coverage, lines / branches (%)       99.5 / 99.0       97.7 / 98.0       97.7 / 98.0       99.5 / 99.1
   mutants, all / control (%)           83.3 / 70         93.3 / 70         93.3 / 70         86.7 / 70
   static IR drop, worst rail           0.29%, 5.16 mV    0.32%, 5.71 mV    0.32%, 5.71 mV    0.21%, 3.82 mV
   ===================================  ================  ================  ================  ================

.. table:: Own checks of the layouts

   ==================================  ========================  ========================  ========================  ========================
   Figure                              release15 (1.2)           release16 (1.3)           release18 (1.3)           release17 (1.4)
   ==================================  ========================  ========================  ========================  ========================
   core_clk latest sink / skew, ss     3.565 / 0.422 ns          3.847 / 0.630 ns          3.847 / 0.507 ns          3.586 / 0.309 ns
   mod_clk latest sink / skew, ss      2.018 / 0.147 ns          2.007 / 0.197 ns          2.007 / 0.197 ns          1.992 / 0.154 ns
   fab_clk latest sink / skew, ss      2.736 / 0.153 ns          2.788 / 0.105 ns          2.788 / 0.105 ns          2.460 / 0.283 ns
   crossings in shift, ss / tt / ff    0.929 / 0.466 / 0.270     0.908 / 0.407 / 0.255     0.908 / 0.407 / 0.255     0.992 / 0.412 / 0.206
   chain joins, ss / tt / ff           0.983 / 0.472 / 0.272     0.949 / 0.462 / 0.266     0.949 / 0.462 / 0.266     0.811 / 0.362 / 0.200
   hold buffers, share of cell area    8,092, 5.93%              10,186, 6.87%             10,186, 6.87%             345, 0.30%
   global route overflow               11 tracks on 10 edges     1 track on 1 edge         1 track on 1 edge         4 tracks on 4 edges
   ==================================  ========================  ========================  ========================  ========================

Against runs release9 to release11, setup slack moved from +0.240 to +0.300 ns
in release 1.2, from +0.442 to +0.412 ns in release 1.3 and from +0.143 to
+0.390 ns in release 1.4, and power from 92.837 to 92.645 mW, 102.061 to
102.474 mW and 71.236 to 71.770 mW.

Not run: the power estimate on the GSM case (``make lp-power-case``), and
sign-off's recorded run of release15 and release17 beside the locked limits.
