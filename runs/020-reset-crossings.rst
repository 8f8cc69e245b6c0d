Reset crossings (runs release9 to release14)
============================================

Three places in the RTL took a reset pin of one domain as an asynchronous
clear of registers of another clock domain, while registers of that domain
that the pin does not reset read them. When the pin fell just before a clock
edge, the reading registers could take different values, and the block then
hung or lost data (design review, X1 to X3). A zero-delay simulation clears
every bit together and cannot show the split, and sign-off's crossing check
does not judge reset-domain crossings. The faults were shown by simulations of
the whole block in which one register was moved by the amount of the split.

.. table:: The three places

   =====  ====================================  ==========================================  ==========================================
   Pin    Cleared at once                       Read by, not reset by the pin               Consequence
   =====  ====================================  ==========================================  ==========================================
   mod    sample FIFO read side (core_clk)      channel filter: promised, odd_entry, the    the filter stops for good or runs at two
                                                half-band and FIR inputs and their gates    thirds of its rate
   fab    configuration FIFO read side and the  decoder: reply_pending, reply_valid, the    s_axis_tready stays low until a core
          decoder's parser (core_clk)           configuration registers, error_seen         reset; a packet acts in part
   core   configuration FIFO write side         axis_input's in_packet and dropping, and    the next packet is dropped uncounted;
          (fab_clk)                             the port s_axis_tready                      the port changes at any time
   =====  ====================================  ==========================================  ==========================================

Fix
---

Each of these clears now comes from a reset synchronizer on the reading side's
clock and two flops behind it (``rtl/unzha_rake.v``), so that the flop clears
the side on an edge of its own clock. The reset synchronizer holds even a
pulse shorter than a cycle until the flops have seen it. The decoder's clock
gates of release 1.4 then see one enable at each edge too. The sample FIFO's
write side is still cleared at once by core_rst_n, since nothing in mod_clk
outside it reads it and it is then emptied while mod_clk is stopped. FIFO
entries lose their reset, so that a word that the reading side takes before
the clear reaches it never changes under it.

s_axis_tready still falls at once with core_rst_n. The locked bench checks at
every fab_clk edge more than 5 ns after core_rst_n falls that s_axis_tready is
low (interface, Resets), and a port that changes on a fab_clk edge cannot meet
that when the pin falls more than 5 ns before the next edge: an in-step
s_axis_tready failed the locked resets case (``s_axis_tready is 1 while
core_rst_n is low``, 1 error) and the derivative's aligned_fingers case (2).
in_packet alone follows the port's handshake, so that it counts the words that
the fabric counts, while the end of a dropped tail (dropping takes in_packet on
the in-step clear) and the FIFO write follow core_rst_n on fab_clk. in_packet
and the fabric can still disagree when core_rst_n falls within a flop's setup
and hold window of a fab_clk edge at which a packet's last word is handed
over; this stayed open until record "Core reset on the configuration port",
with a locked bench that counts fab_clk edges, took the port onto fab_clk too.

The interface's Resets section states the new timing once: the cleared side
from the second or third edge after the pin falls to the fourth or fifth after
it rises, s_axis_tready's rise no earlier than the fifth fab_clk edge after
core_rst_n rises, and core_rst_n held low for at least four fab_clk cycles so
that the configuration FIFO's write side is cleared before its read side
leaves the reset. The bench, its 14 cases and its long case, the unit benches
and the four-state reset simulation passed on the RTL of releases 1.1, 1.2,
1.3 and 1.4 before the layouts.

The reset domains check
-----------------------

``make check-reset-domains`` (``scripts/check_reset_domains.tcl``, in sta)
walks the synthesized netlist in the functional mode. A register that a reset
pin of another clock domain clears at once, through logic and the clear arcs of
registers but never through a register's clock-to-output arc, may be read
within its own domain only by registers that the same pin also clears at once,
by registers without a clear, or by nothing; clock gates are judged by the
registers they gate, and an output port is a violation. Reads that the design
means to make are listed with their reason in ``tests/reset_domains/allowed.txt``
(core_rst_n's reads by s_axis_tready and in_packet), and a listed read that the
netlist does not hold stops the check with an error. Its self-test
(``make check-reset-domains-self-test``) runs 14 small netlists, each with its
expected verdict and lines.

.. table:: The check on the synthesis of each RTL

   ==============================  ==========  ============================================
   Netlist                         Verdict     Violations (core_rst_n, mod_rst_n, fab_rst_n)
   ==============================  ==========  ============================================
   release 1.1's RTL, 11f8ab9      FAIL        2,248 (9, 306, 1,933)
   release 1.2's RTL, 11f8ab9      FAIL        2,248 (9, 306, 1,933)
   release 1.4's RTL, 11f8ab9      FAIL        2,096 (9, 306, 1,781), with the decoder's reply,
                                               mode, offset, finger and coefficient gates
   each RTL, mended                PASS        0, two reads allowed
   ==============================  ==========  ============================================

Lines of the failing run on release 1.1's RTL::

   violation: mod_rst_n clears u_sample_fifo.u_async_fifo.not_empty at once (1 register), read by
     u_channel_filter.{odd_entry, promised[0-1]} (3 registers cleared at once by core_rst_n only): 3 pairs
   violation: fab_rst_n clears u_config_fifo.u_async_fifo.{not_empty, read_binary[0-2]} at once
     (4 registers), read by u_config_decoder.{coef_address[0-4], coef_strobe, ...}
   violation: core_rst_n clears u_config_fifo_wr_reset_sync.stage2 at once (1 register), read by
     u_axis_input.{dropping, in_packet} (2 registers cleared at once by fab_rst_n only): 2 pairs
   violation: core_rst_n clears u_config_fifo_wr_reset_sync.stage2 at once (1 register), read by
     port s_axis_tready (output port): 1 pair

Layouts
-------

Releases 1.2, 1.3 and 1.4 are laid out again from their mended RTL. Release 1.2
is no longer an ECO on release 1.1's routed database: its patched copy is laid
out whole by the release's stage scripts, which keep release 1.1's outline and
pins (``flow/unzha_rake_eco.tcl``), as the revision's settings already did and
the derivative's now do for release 1.3's outline and pins, taken from the
floorplan DEF of its layout at commit 11f8ab9. The first layouts, at commit
008c3fd with 4 threads (6 for the derivative), were routed in about 15
minutes each, with the floorplans on the released outlines and the 103 signal
pins on the released boxes. Their sign-off runs were cut short: three
sign-off runs beside a CI run ran the machine out of memory, which killed the
router check of release 1.2's run (``openroad exited with -9``), and the
three runs were then stopped together. Their mutant checks showed the next
item.

Sign-off's bench
----------------

The mutant draw follows the RTL, and on the mended RTL it left release 1.1's
RTL and release 1.2 at 24 of 30 mutants (80%, bar 85%) and 13 of 20 control
mutants (65%, bar 70%), and release 1.4 at 25 of 30 (83.3%). Three attempts
followed, each a run of sign-off's bench, design and mutant checks alone:

.. table:: Mutants caught, all and control

   ==============================================  ============  ============  ============
   Runs                                            1.1's RTL     release 1.2   release 1.4
   ==============================================  ============  ============  ============
   as released                                     24/30, 13/20  24/30, 13/20  25/30, 14/20
   delay_change added or in place of frame_offset  24/30, 14/20  24/30, 14/20  (as released)
   finger_start in place of a run                  24/30, 14/20  24/30, 14/20  25/30, 14/20
   gsm_gain, a new case, in place of a run         25/30, 14/20  25/30, 14/20  26/30, 14/20
   ==============================================  ============  ============  ============

gsm_gain runs GSM one gain step above the gsm case, so that samples clip and
pass just below the clip level, and kills the mutant of the clip threshold.
Release 1.4 then passes. For release 1.1's RTL and release 1.2 the five
survivors of the full draw are finger 1's next index one symbol late, which
only delays a readout within the interface's freedom, the output FIFO's reset
bypass stuck in the functional mode, the configuration FIFO's write_gray
without a reset, the power meter's bit 26, which the 4-bit modulator cannot
reach, and the CIC gate enable held at 1 (``make check-cic-gate-enable``). A
2-state simulation of the RTL with write_gray's reset removed fails the
resets and status_counters cases, but sign-off's mutant does not, so its
mutation differs from that one. Both stay pending in ``tb/pending`` with 25 of
30.

Release runs
------------

Runs release9 (``make signoff``), release10 (``make f4-signoff``) and release11
(``make lp-signoff``) each built one release from a clean checkout of commit
324299f beside the locked limits, with an empty build folder, an empty home
folder and 4 threads, started 10 to 20 minutes apart on one machine. Their
layouts have the cell counts, hold buffers, overflow and flow slack of the
first layouts at commit 008c3fd.

.. table:: Sign-off's recorded runs

   ===================================  ================  ================  ================
   Figure                               release9 (1.2)    release10 (1.3)   release11 (1.4)
   ===================================  ================  ================  ================
   verdict                              OPEN (mutants)    PASS              PASS
   checks passed                        28                29                29
   power on the workload (mW)           92.837            102.061           71.236
   setup slack (ns)                     +0.240            +0.442            +0.143
   hold slack (ns)                      +0.126            +0.160            +0.116
   cells at synthesis                   36,972            41,530            37,490
   coverage, lines / branches (%)       99.5 / 99.0       97.7 / 98.0       99.5 / 99.1
   mutants, all / control (%)           83.3 / 70         93.3 / 70         86.7 / 70
   static IR drop, worst rail           0.28%, 4.98 mV    0.32%, 5.85 mV    0.22%, 3.92 mV
   rtl check points on random cycles    369 of 32,231     386 of 36,215     366 of 32,259
   ===================================  ================  ================  ================

Against the layouts before the mend (runs release4, release5 and release8),
setup slack moved from +0.336 to +0.240 ns in release 1.2, from +0.257 to
+0.442 ns in release 1.3 and from +0.148 to +0.143 ns in release 1.4, and
power from 92.474 to 92.837 mW, 101.708 to 102.061 mW and 70.881 to 71.236 mW.
Release 1.2, laid out whole, has 8,568 hold buffers (6.16% of the cell area)
where the ECO kept release 1.1's 8,219.

The release runs of sign-off gave **SIGNOFF FAIL** for release 1.2 (29
checks passed, the mutant check failed, which a release run does not accept
open) and **SIGNOFF PASS** for releases 1.3 and 1.4 (30 checks each). The
targets ended with exit 2: run release9 after 8,568 s on its release run, run
release10 after 8,310 s and run release11 on two checks that changed after
them. The reset domains check reported scan_out[7] on the routed netlists of
releases 1.3 and 1.4, whose chain 7 ends on the output FIFO's fab reset
synchronizer; scan outputs are read only in shift, and from commit dc038b9 the
check leaves them out, after which it passed on all three routed netlists.
The release records compared releases 1.2 and 1.3 against their earlier
commits, which the mend replaced; against commit 324299f both pass at commit
4585bc9. Every other own check passed, and the hand-off readback read back 15
files for each release.

.. table:: Own checks of the layouts

   ==================================  ========================  ========================  ========================
   Figure                              release9 (1.2)            release10 (1.3)           release11 (1.4)
   ==================================  ========================  ========================  ========================
   core_clk latest sink / skew, ss     3.576 / 0.429 ns          3.807 / 0.561 ns          3.727 / 0.421 ns
   mod_clk latest sink / skew, ss      2.045 / 0.201 ns          2.028 / 0.199 ns          2.043 / 0.170 ns
   fab_clk latest sink / skew, ss      2.657 / 0.183 ns          2.695 / 0.112 ns          2.435 / 0.174 ns
   crossings in shift, ss / tt / ff    0.871 / 0.461 / 0.261     0.829 / 0.432 / 0.264     1.267 / 0.563 / 0.294
   chain joins, ss / tt / ff           0.940 / 0.444 / 0.265     0.948 / 0.464 / 0.267     0.842 / 0.374 / 0.212
   hold buffers, share of cell area    8,568, 6.16%              9,798, 6.60%              511, 0.40%
   global route overflow               10 tracks on 10 edges     1 track on 1 edge         2 tracks on 2 edges
   ==================================  ========================  ========================  ========================

Not run: the power estimate on the GSM case (``make lp-power-case``) and the
long cases in sign-off's bench, which ``make ci`` and each release target run
in the simulator.

Repeat runs
-----------

The build folders of release9 to release11 were lost with their machine, so
the three releases were built again from a clean checkout at commit 6d80480
beside the locked limits, with empty build and home folders and 4 threads:
release13 ran ``make f4-signoff`` and release14 ``make lp-signoff`` whole,
side by side, and each ended with exit 0 after about 154 minutes, recorded and
release sign-off runs **SIGNOFF PASS** (29 and 30 checks), every own check
passed, the reset domains check on the routed netlists among them, 15 hand-off
files read back and the release records of releases 1.2 and 1.3 passed
against commit 324299f. release12 built release 1.2's layout and ran its
recorded sign-off run, **SIGNOFF OPEN** with 28 checks passed and the mutant
check open on the same draw (25 of 30); its release run, own checks and
hand-off were stopped when three sign-off runs and a CI run side by side had
taken the machine's memory to 39 of 47 GB. The figures of releases 1.3 and 1.4
in the tables above came out again, their hand-over and clock reports differ
only in their commit line, release 1.2's sign-off figures, hold buffers and
overflow came out again, and its README picture is the same file. The
documents' pictures of each release and ``runs/signoff.csv`` come from these
runs.

