Design review
=============

The plan was reviewed against the block implementation specification before
design work. The readers worked concrete cases through it and recomputed its
budgets. A second reading of the plan added cases S1 to S6, building the
reference model found S7, and the crossing simulation of the output FIFO found
S8. The floorplan by data flow and the own clock trees changed the fixes of R7
and R12. A reading of the clock plan and its stage budget, with the cells'
Liberty tables and the plan's geometry, found C1 to C8. A reading of the four-
finger derivative's plan by one reader, given the requirements, the
specification and the plan, found D1 to D17, and a reading of the low-power
revision's plan (specification, section Power) in the same way found P1 to
P13. X1 to X3, resets of one domain that cleared registers of another at once,
were shown by simulations of the whole block in which one register was moved
by the amount of such a split. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Runs named here are cases of the top-level testbench (tests/cases/)
unless stated otherwise.

.. table:: Findings

   ====  ==========================================================  ========  ==========================================================  ==========================================
   ID    Failing case                                                Severity  Fix                                                         Covered by
   ====  ==========================================================  ========  ==========================================================  ==========================================
   R1    A modulator 1% fast gives a chip every 21.78 core cycles.   serious   The chip strobe comes from every fourth FIR output, each    fast_modulator, and the workload's
         A fixed 22-cycle chip schedule falls behind, the sample               chip's schedule ends within 21 cycles, and the FIR reaches  core_cycles_per_chip figure
         FIFO overflows after about 100 chips and the fingers                  3 outputs in 16 cycles. mod_clk stays constrained at
         slip.                                                                 61.44 MHz, since the margin is for rate drift.
   R2    A core reset after 5 words of a 16-word output packet       serious   Packets are whole at both ports. The output FIFO commits    resets
         drops tvalid without a handshake, and the fabric takes                at packet end, a fab reset empties it, a core reset drops
         a symbol word as the next header. A reset cut into a                  only the packet being written, and the input drops the
         configuration packet makes its next word a header.                    rest of a cut packet up to its tlast.
   R3    A plain clock mux changes select with core_clk high and     serious   Each root has two clock gates, each latching its enable     shift timing; the clock switch
         gives an early edge and a runt on the core tree.                      while its own clock is low, ORed (see S4 for the            simulation (check-clock-switch)
                                                                               enable).
   R4    After a core reset the partial sums of open periods and     serious   Both partial-sum RAMs are cleared after a core reset, and   resets, checked against the model after
         the delay buffer's old chips are used again.                          a finger sends nothing until 512 chips have been written    the reset; four-state reset simulation
                                                                               since it started.                                           (check-reset-x)
   R5    Fingers at 0, 32, 64 and 96 chips deliver 60 results in     serious   A 15-entry result buffer per finger, drained during the     aligned_fingers
         one chip to one RAM, which takes at most 11                           next symbol period. The worst period needs 150 of 348
         read-modify-writes in 22 cycles.                                      port cycles.
   R6    Rotated to R270 the output RAM's met4 supply pins cannot    serious   Every macro R0 or MX, the output RAM between the two        floorplan check in CI (orientations);
         reach the grid. In R0 at the east edge, dout1 is 150 to               partial-sum RAMs, read registers within about 100 um of     sign-off electrical on the dout nets
         540 um from its registers against 27.6 fF.                            the pins.
   R7    An east-west core_clk trunk on met4 crosses every supply    serious   The core_clk and mod_clk trees are built by the flow's own  clock report at every corner
         strap, and six buffer levels plus the gate exceed 4.0 ns              script: the switch's clock inverter, a trunk of clock       (report-clocks), sign-off clocks (run
         at ss.                                                                inverters on met3 and met4 to the centre of the sinks, an   record Clock trees by stage budget)
                                                                               H-tree that halves the box down to taps, one gate or
                                                                               matched driver and one leaf buffer, from a stage budget
                                                                               (Clocks in the specification).
   R8    With m_axis_tready low the FIFO fills and a status reply    moderate  Space for one reply is kept, symbol and sample packets are  backpressure
         is dropped.                                                           dropped first, s_axis_tready is low while a reply waits.
   R9    A symbol index counted within a slot or frame (odd          moderate  k is taken from the finger's symbol in its frame and the    frame_offset (index wrap), finger_start
         multiples of 32) aliases periods 32 apart.                            frame count, so it runs on without a break (see S7).        and delay_change (frame ends under
                                                                                                                                           running fingers)
   R10   Finger delays reach only 512 chips past the frame start     moderate  A configured frame offset sets the reference chip index,    frame_offset; status word 2
         set at reset.                                                         and the status reply gives the timer.
   R11   A strong interferer leaves the wanted signal under half     moderate  A configured gain shift with rounding and clipping before   gain_levels
         an LSB of an 8-bit chip.                                              the fingers, and the mean power in the status reply.
   R12   A filter strip of 900 um pushes the macro rows east until   moderate  The rows start at x = 700 um. The modulator domain (200     floorplan check in CI (macro start and the
         144 um remain for the output RAM and the east logic.                  um) and the channel filter (480 um) hold the west end in    output RAM's place), unit pictures and
                                                                               placement regions of their own, the output RAM stands       global route overflow (run record
                                                                               under the even RAM and the fabric logic keeps 140 um at     Floorplan by data flow)
                                                                               the east edge.
   R13   A short mod_clk branch for the input registers gains at     moderate  The capture registers are clocked at the mean arrival and   sign-off clocks and hold on mod_data at
         most 0.5 ns under the port register rule.                             hold is closed with delay cells.                            every corner (whole run full4)
   S1    A finger enabled during traffic either adds wrongly         serious   A finger starts at its next frame start and is counted by   finger_start
         descrambled results until its frame start, or blocks                  the combiner only from the first period of that frame,
         every period's completion so that period j+64 lands on                so earlier periods complete without it.
         unread period j.
   S2    A delay change of a running finger despreads the 512        serious   The change is held until the finger's next frame start      delay_change
         buffered chips with the new symbol timing and combines                under its old settings. It then sends the result buffer
         32 wrong symbols on every code.                                       already loaded, stops, and restarts under the new delay,
                                                                               so the symbols of its last 512 chips are not combined.
   S3    Descrambling by a code of the form 1+j makes each rail      serious   The code is rotated by 45 degrees, so each descrambled      gain_levels (strong input)
         I+Q, which overflows 8 bits at I = Q = 100.                           chip is x, jx, -x or -jx, and the gain cut clips chips to
                                                                               +/-127.
   S4    With the functional enable retimed by two cycles, one       serious   scan_en drives the gate enables without retiming, and the   check-clock-switch; check-scan-capture
         capture pulse captures nothing, or a gate stays open and              tester holds every clock low while scan_en changes.         (load, one capture pulse and unload for
         later shift pulses capture.                                                                                                       each domain alone and all together, on the
                                                                                                                                           routed and the stitched netlists)
   S5    An asynchronous core reset near a clock edge clears the     serious   The output FIFO's write side is reset synchronously, its    static check that no asynchronous reset
         output RAM's write address bits at different times and                controls come from registers, and the committed pointer     reaches the RAM's pins (check-reset-paths)
         overwrites a committed word.                                          survives a core reset and reloads the write address.
   S6    The committed pointer jumps by a packet, so a Gray code     serious   The pointer is published through a request and acknowledge  sign-off crossings (qualified scheme);
         changes several bits at once and a fab_clk edge can                   handshake that holds it stable until fab_clk has taken it.  resets; check-output-fifo-crossing (random
         capture a wrong pointer.                                                                                                          sampling of each synchronized bit, resets
                                                                                                                                           during publication)
   S7    A finger started during traffic has n_f up to 65 symbols    serious   Symbol indices and the readout index are 7 bits wide        finger_start, delay_change
         ahead of the readout index. Within a 64-period window it              (modulo 128), and a period has passed a finger when n_f
         reads as not passed, the readout stalls, and its first                lies 1 to 95 ahead. The RAMs still hold 64 periods.
         results land on a period that is still open.
   S8    A core reset pulse shorter than a cycle leaves the output   serious   The free count resets with the core reset synchronizer and  check-output-fifo-first-write
         FIFO's free count at its old value while the clear behind             reads zero from the start of the reset until the clear has
         it has not begun, so a writer that starts in the first                ended (run record Output FIFO: first write after a short
         cycle after the pin rises loses its first word and the                core reset).
         packet is committed without its header.
   C1    A leaf weakened to clkbuf_8 on 0.10 pF passes the 0.35 ns   serious   Cells that drive sinks keep their output slew within 0.19   sign-off clocks (clock-pin slew at tt)
         slew rule at ss, but gives 0.181 ns at tt against the 150             ns at ss (about 0.12 ns at tt), and only the tree's own
         ps clock-pin limit.                                                   nets take the 0.35 ns rule. A sign-off run before the fix
                                                                               had 3,235 pins over at tt.
   C2    The skew budget leaves out the 5% derate: late against      moderate  The skew limit is the spread of the late, derated rising    clock report (its definition in its
         early arrivals of a balanced 3.44 ns tree differ by 0.34              edge over all sinks, as the clock report measures it, so    header)
         ns.                                                                   the derate scales every sink alike and adds no spread.
   C3    The configuration FIFO's write side stands 1.4 mm west of   moderate  fab_clk's tree from the tree builder reaches both           clock report (fab_clk within 3.5 / 0.6 at
         the fab_clk pin, so five clkbuf_16 levels no longer reach             clusters, and its insertion is measured rather than         every corner)
         it and its insertion nears 3.5 ns.                                    derived from levels.
   C4    scan_en or test_mode changing while core_clk runs gives a   moderate  No change, as in S4: the tester holds every clock low       check-clock-switch; integration notes
         runt at the root.                                                     while scan_en changes, which the integration notes state.
   C5    The far-east branch has no stage list, and four trunk       moderate  The branch's trunk takes as many inverters as keep the      clock report; sign-off equivalence and
         inverters with four H-tree levels would give its gates an             polarity through its H-tree (the script adds one where      gate simulation
         inverted clock.                                                       needed), and its stages are given with the budget.
   C6    The budget column summed to 3.97 ns, not 3.93, and two      minor     The table is recomputed from the latest sink of the         run record Clock trees by stage budget
         measured stages exceeded their lines.                                 release layout and sums to 4.00 ns. Each stage lies within
                                                                               its line but the matched driver, which the balance slowed
                                                                               by 0.105 ns into what later stages left.
   C7    The H-tree loads in the table disagreed with the plan's     minor     The loads are the extracted ones of each level.             run record Clock trees by stage budget
         geometry (0.24 pF at the root from 810 um of wire).
   C8    Shift insertion per tree and the scan_clk branches were     minor     The shift balance (delay cells on the scan_clk branches of  hand-over report (shift tree means); sign-
         not given.                                                            the shallower trees) is kept and struck again after         off slack in shift
                                                                               routing, and the hand-over report gives each tree's shift
                                                                               insertion.
   E1    A STATUS request lost before its read (in the               serious   Header bits 27:24 carry the count of reads since the core   status_counters (replies lost while
         configuration FIFO at a fab reset, or swallowed by a                  reset, modulo 16. A gap between received replies counts     written, while waiting and while sent
         malformed packet) and a reply lost after its read both                the replies lost after their read; a request lost before    leave a gap; a request lost in the
         show only as a missing tag, so firmware cannot tell                   its read leaves none.                                       configuration FIFO leaves none); malformed
         whether counts were lost.                                                                                                         (a swallowed request leaves none); check-
                                                                                                                                           status-counters (every header)
   E2    The plan's table set a counter to 0 at the read, so an      moderate  At the read each counter takes the event of that cycle      check-status-counters (traffic, seeds 1 to
         event in the read cycle would be lost from both replies,              alone, so such an event counts in the next reply. The unit  6); check-status-counters-mutants (clear a
         and nothing checked that no event meets the read.                     bench asserts on random traffic that no event falls in a    cycle late and the full flags from the
                                                                               read cycle.                                                 count, shown equivalent)
   E3    A reply cut on m_axis by a fab reset has sent its header,   moderate  A reply is received only with its tlast word, and the next  status_counters (a reply cut after its
         so its tag arrives although its counts are lost.                      reply's read count shows the gap.                           header)
   E4    Drops around a fab reset were not defined: the packet       moderate  Packets formed while the output FIFO offers no room are     status_counters (3 drops counted, 4
         being written when it falls, and packets formed while the             dropped and counted; the packet being written when          sequence numbers missing); that the lost
         output side is in reset.                                              fab_rst_n falls is dropped uncounted.                       packet was being written rests on the
                                                                                                                                           case's timing
   E5    Whether the tail of a configuration packet cut by a core    moderate  It is not counted (interface, Resets).                      resets; status_counters (core reset
         reset counts as malformed was not stated.                                                                                         between read and commit)
   E6    If the counters stood behind a clock gate enabled by their  moderate  Both counters are on the free core_clk with no clock gate   sign-off's equiv and rtl checks of release
         increment, a clear at a read with no event would not be               (specification, Status counters of release 1.2).            1.2's layout; status_counters (replies
         clocked.                                                                                                                          back to back, the second counts 0)
   E7    The Clocks section balances the tree at the start of the    moderate  The status counter ECO runs no clock balancing; that stage  ECO sign-off, frozen (clock tree), run
         ECO stage, which would fail the ECO's [frozen] clock tree.            is release 1.1's last flow stage.                           release4; release 1.2 is now laid out
                                                                                                                                           whole
   E8    Repairing the changed nets could resize a locked start      moderate  Repair buffers and sizes new cells only, and a goal holds   ECO sign-off, frozen and goals, run
         cell, which then overlaps its neighbours.                             resized cells at 0.                                         release4
   E9    The goal figures named no source, the net count was not     moderate  Cone sizes are counted on both syntheses, the net goal is   ECO sign-off goals, run release4; run
         derived, and timing had no goal.                                      derived from them, and setup and hold are held to           record Status counter ECO
                                                                               sign-off.
   E10   The drop counter cannot reach 0xFFFF in the chip bench (23  moderate  A unit bench of the decoder and the arbiter saturates both  check-status-counters (saturation);
         million core cycles).                                                 counters.                                                   mutants that wrap or saturate at 0x7FFF
   E11   Nothing checked that make rebuilds release 1.1's database   moderate  make signoff compared the rebuilt routed DEF with the       make release-identity
         exactly, which the ECO's [frozen] table compares against.             digest of run release2's while the ECO built release 1.2.
   E12   The Resets table returned every core register to reset      minor     The output FIFO's write side is named as the exception.     resets; four-state reset simulation
         while the output FIFO keeps its committed packets.
   E13   The read was placed when word 4 is formed, which could      minor     The read is the cycle in which word 3 is taken; fillers     check-status-counters; ECO sign-off
         last several cycles, and fillers were not said to be left             are not counted.                                            frozen, run release4
         out of the ECO's cell counts.
   X1    mod_rst_n falls just before the core_clk edge at which the  serious   mod_rst_n reaches the read side through a reset             check-reset-domains and its self-test;
         channel filter takes the entry that completes a half-band             synchronizer and two flops on core_clk, so that the side    resets; channel_filter_mode unit bench
         pair. The pin cleared the sample FIFO's read side at once,            is cleared on a core_clk edge. FIFO entries have no reset,
         and the filter's count of promised inputs, reset by                   so a word that the filter takes before the clear never
         core_rst_n alone, missed or kept the accept, so the filter            changes under it.
         stopped for good or ran at two thirds of its rate.
   X2    fab_rst_n falls just before the core_clk edge at which the  serious   fab_rst_n reaches the read side and the parser through a    check-reset-domains and its self-test;
         decoder decodes a STATUS request. The pin cleared the                 reset synchronizer and two flops on core_clk, so that the   resets; status_counters
         parser and the configuration FIFO's read side at once,                decoder's registers and its clock gates see one value at
         reply_pending took the request and reply_valid did not,               each edge.
         and s_axis_tready stayed low until a core reset. On a
         packet's last word part of its fields acted.
   X3    core_rst_n falls just after the fab_clk edge at which a     serious   The configuration FIFO's write side, s_axis_tready,         check-reset-domains with no allowed read,
         packet's last word is handed over. in_packet and dropping,            in_packet and the end of a dropped tail take core_rst_n on  which fails the RTL whose port fell at
         reset by fab_rst_n alone, split, the finished packet                  fab_clk through a reset synchronizer and two flops, so the  once; resets
         counted as cut and the next packet was dropped uncounted.             port and in_packet see each handshake at the same edge;
         s_axis_tready, which fell at once with the pin, missed its            the port is low by the fourth fab_clk edge after the pin
         output delay in that cycle.                                           falls and words taken before it are dropped with their
                                                                               packet.
   D1    The plan balanced the far branch to within the main box's   moderate  The latest-sink budget is the main box's stage budget plus  report-clocks (latest core_clk sink at
         latest sink, but in release 1.2 it ended at 3.793 ns,                 the release's overshoot of the far branch, 3.89 + 0.02 =    ss), derivative sign-off clocks, runs f4a
         0.019 ns after the main box's 3.774 ns, so the budget's               3.91 ns, on an estimate of about 3.85 ns.                   and release5
         base was not the tree's latest sink.
   D2    No rule holds the far branch's sinks within 240 um of x =   moderate  The box's basis is given, with the write side at the FIFO   clock tree stage log (far box and levels)
         1,700 um. Leaves spread over the output region (762 um)               RAM's port-0 pins, within 300 um of its west edge, and the  and report-clocks in run f4a
         would need two more H-tree levels, about 0.42 ns.                     read registers at the partial-sum RAMs' dout0 pins, up to
                                                                               530 um wide. The levels that the script adds for a wider
                                                                               box and their cost are given, and stay within the
                                                                               latest-sink budget.
   D3    The core_clk skew budget of 0.40 ns had no basis, although  moderate  It is stated as the balance's target, the 0.342 ns that     report-clocks (skew at ss, tt and ff),
         the far branch alone must lose about 0.42 ns.                         the balance left in release 1.2 (run release2) plus 0.06    derivative sign-off clocks, runs f4a and
                                                                               ns for the far branch's earlier arrival and its nodes       release5
                                                                               beside the output FIFO RAM. The limit of 0.6 ns is judged
                                                                               after routing.
   D4    Level 1's wire read 375 um in the table and 376 um in the   minor     Level 1 is 375 um in both, level 2's line is 0.32 ns, the   stage delays of the latest path in run f4a
         text. Level 2's 26 um more wire costs about 0.016 ns                  change is 0.052 ns and the main box's budget 3.89 ns. The
         through the clkinv_4 on the latest path, not the 0.006 ns             wire capacitance used is stated as the largest that the
         given for all levels.                                                 release's level loads give.
   D5    The combiner region stands 280 to 290 um from both          serious   None in the layout. The flow moves a register on a dout     floorplan check (read_registers, direct
         partial-sum RAMs' port-0 edges, so read registers held in             net to the macro's halo only where no repeater stands       loads only); distances and the three
         it break the 100 um rule of section Memories.                         between, and every read register of the partial-sum RAMs    layouts f4b1 to f4b3 in the run record
                                                                               and of the output FIFO RAM's port 1 stays 500 to 1,160 um   Four-finger derivative. A listed miss
                                                                               from its pins. Strips at the pins put core_clk at 4.08 to
                                                                               4.18 ns at global route in three layouts, so the rule is
                                                                               not met and the specification says so.
   D6    Four fingers at one delay offer 60 results in one symbol,   serious   The combiner's rule is given (one read-modify-write every   aligned_fingers (0, 32, 64 and 96 chips,
         up to four of them for one word in a run, and the plan                two cycles, readout first, results in turn, and forwarding  then after a core reset all four fingers
         gave no port budget, grant order or forwarding rule.                  from the add stage for any run on one word). The            at one delay), workload
                                                                               derivative needs 152 of 336 port cycles a symbol at either
                                                                               spread, and the last result taken about 145 cycles after
                                                                               the load (177 with a readout between).
   D7    A FINGER packet with argument 4 is counted two cycles       moderate  The count timing is the RTL's and stays. The fab_rst_n row  resets (fab reset inside a FINGER packet),
         after its header, while the fab_rst_n row said that a                 now says that the decoder waits for a header again, that    malformed. No case resets the fabric after
         packet partly decoded is dropped with no effect and not               coefficient words already decoded keep their effect, and    a malformed header, which is a listed miss
         whether the decoder leaves its dropping state.                        that a packet already found malformed stays counted.
   D8    Arguments 3, 4, 0x0101 and 0xFFFF worked through the plan   minor     none: the specification and the interface agree on every    smoke (finger 3 written, finger 4
         give no fault, but no test was named for them.                        case.                                                       malformed, word 5), malformed (arguments 4
                                                                                                                                           and 0x0100). Arguments 0x0101 and 0xFFFF
                                                                                                                                           have no case
   D9    The plan gave no static drop figure, logic power or strap   minor     The strap width, the source of the logic power and an       derivative sign-off ir (worst rail), runs
         width.                                                                estimate of about 6 mV, scaled from release 1.2's 4.97 mV,  f4a and release5
                                                                               are given.
   D10   Four warnings of no via between met4 and met5 on VSS at     moderate  none: sign-off's grid check finds every supply pin on its   derivative sign-off grid (7 of 7 items)
         the north delay RAMs' corners, where a VSS strap runs 1.78            net and each net in one piece, fed from outside, and the    and ir, runs f4a and release5. Release
         um inside their bottom edge, may leave a strap or a macro             drop stays at 0.33%.                                        1.2's floorplan log was not read for the
         pin unconnected.                                                                                                                  same warnings
   D11   By the direction rule only the three fab_clk to core_clk    minor     The stitch puts a lockup latch at every join between two    check-scan-shift (all eight chains),
         joins need a latch, yet the plan listed four, and the                 domains' rising-edge flops, so chain 0's core_clk to        report-hold and report-handover (chain
         scan_clk arrivals at the three switches on the larger die             mod_clk join has one too, four in all as in release 1.2.    joins, shift tree means) in run f4a
         were not budgeted.                                                    The shift balance brings the trees' mean shift insertions
                                                                               within 0.1 ns at the clock tree stage.
   D12   The plan gave no hold-buffer share for the derivative.      minor     Release 1.2's 6.00% (run release2) and the shift balance    report-hold and report-handover (share of
                                                                               are given as its basis, and the share is a run figure.      the cell area), runs f4a and release5
   D13   The die is 6,921 um2 under the goal, and about 12,250 um2   minor     The headroom is stated, and a later synthesis that grows    floorplan check (outline, utilization),
         more of cells would take one more row and a die over it.              past it misses the goal.                                    derivative sign-off goals (die area)
   D14   The delay RAMs' tops (408.38 um) seemed off the 6.9 um      minor     The rule is stated as the script applies it, within 0.5 um  floorplan check (macro_rows, fifo_ram)
         grid, and the odd RAM's lift broke the rule of a south row            of the offset and moved by less than one row. Release
         flush with the core bottom.                                           1.2's south row is placed the same way.
   D15   The modulator and filter regions abut against the stated    minor     The modulator and filter regions abut as in release 1.2,    none: no check reads the regions. The
         10 um, and two region edges lay outside the core.                     the others stand at least 10 um apart, and the table's      global placement log gives each region's
                                                                               edges are rounded to the core's (10.12 and 2,770.58 um).    box (run f4a)
   D16   The fab_clk budget came from the clock report and the       minor     Each table names its extraction, the fab_clk budget is      report-clocks (fab_clk latest sink at ss),
         others from the flow's extraction, mod_clk read 2.033 ns              also given for a reading 0.15 ns later (2.91 ns, 3.39 ns    run f4a
         in one table and 2.021 ns in another, and 1,380 um had no             with one more level), and 1,380 um is derived from release
         source.                                                               1.2's floorplan.
   D17   The plan had no verification, sign-off configuration or     moderate  The derivative's RTL is release 1.2's hand-written files    the four-finger bench cases in make ci,
         place in CI, and its build-time copy of the RTL seemed to             with NUM_FINGERS = 4 and the top renamed, one source. Its   equivalence of the placed netlist,
         break the rule of one hand-written design.                            placed netlist is proven against that copy, the model's     derivative sign-off (lock, design, bench,
                                                                               four-finger cases run in make ci, and it has a sign-off     slack, goals), release5
                                                                               configuration of its own with the die area goal. Release
                                                                               1.2's mutant runs are not repeated.
   P1    A new gate's clock pin leads its registers by the gate and  serious   The enable budget is stated as the period less the          sign-off slack (clock gating setup), run
         the leaf (0.90 ns on core_clk's latest path in run                    uncertainty, the gate and its leaf and the gate's setup.    record Power recovery (enable slack)
         release2), so an enable has about 10.6 ns less the gate's             Sign-off's setup check times every gate's enable at ss
         setup where it had 11.5 ns as a multiplexer select, and               with OCV in func, and the run record gives the worst
         the plan counted only the leaf and named no check.                    enable slack of the new gates.
   P2    The bank table put the decoder's error count behind a gate  serious   The error count has a gate of its own, open on an error or  status_counters and malformed cases on the
         that opens on packet words and headers, which would miss              on the read of status word 3, as the RTL has it. The table  revision's RTL and netlist (sign-off bench
         its clear when status word 3 is read.                                 lists it on its own row.                                    and gatesim)
   P3    The plan gave the reset term of the gates a wrong reason    moderate  The term is the domain's synchronized reset, so it changes  four-state reset simulation on the
         (an asynchronous reset needs no edge), did not say where              only with the clock, and it serves simulation from a        revision's netlists (check-reset-x), sign-
         the term comes from, and did not require a synchronous                random start with reset held from time zero, where no       off gatesim from random starts
         clear in the enable.                                                  reset edge occurs. Every synchronous clear (the combiner's
                                                                               start_clear, the decoder's status read) is part of its
                                                                               gate's enable.
   P4    The plan gave no stage table for the revision's trees,      moderate  The run record gives each tree's latest sink stage by       sign-off clocks check, the clock report at
         claimed the insertion unchanged sink by sink, stated                  stage at ss, with the gates in place and the leaf sizes     ss, tt and ff, run record Power recovery
         leaves of 40 sinks where the 0.09 pF cap binds near 28,               the revision chose. The leaf rule is stated with its load
         and gave fab_clk's own tree no budget.                                cap first. fab_clk's tree is measured, not derived.
   P5    A port whose gate closes after an access rests with that    moderate  Each gate also opens on the cycle after an access, so the   every case of the locked bench on the
         access registered (csb low) while its clock is held low,              port registers its deselect before its clock stops, as it   revision's RTL, sign-off gatesim and power
         for about 21 cycles on a delay RAM, a state that the                  did on every idle edge in release 1.2. This costs about     (run release7)              
         typical Liberty does not describe.                                    0.5 mW of the SRAM saving.
   P6    12.4 mW of the planned saving rests on the SRAMs' typical-  moderate  The SRAM saving is marked as an estimate on that view,      sign-off power (macro class in the run
         only Liberty, and without it the plan reaches about 86 mW.            with the planned total with and without it. The limits'     record)
                                                                               5.0 mW for each macro is unchanged.
   P7    The hold repair saving covered the scan inputs only, gave   moderate  The revision's count and share are measured by endpoint     hold report at ss, tt and ff in both
         no buffer count, and took the shift margin from the tt gap            kind, the D-pin ends are part of the same loss analysis,    modes, run record Power recovery
         alone.                                                                and each margin is the worst loss at any corner.
   P8    Several figures named no run.                               moderate  Every figure names its run (power12 for release 1.2's       the run records Power of release 1.2 and
                                                                               power, lptree and lphold for the trials on release 1.1's    Power recovery
                                                                               netlist, lp1 to lp3 and release7 for the revision) or is 
                                                                               marked as a plan estimate.
   P9    The measures table planned 6 to 8 mW for the banks against  minor     The measures table gives 5.9 mW, and the text names the     run record Power recovery (saving by unit)
         the bank table's 5.86 mW, and said that the enable                    banks that keep their conditions.
         multiplexers go, which holds only where a bank keeps no
         condition behind its gate.
   P10   The power conditions gave mod_clk at 58.3 MHz with no       minor     The figure is the bench's modulator rate in the workload    sign-off power (activity of the workload)
         source, against the 61.44 MHz of the clock table.                     case, which sign-off's activity shows. Sign-off runs the
                                                                               clock with the most registers at its period and lets the
                                                                               others run slower.
   P11   The plan did not say that the goal and its figures are for  minor     The section states both. Power in GSM is not measured,      none: GSM power is not measured
         the UMTS workload, nor what each measure does in GSM.                 since the locked bench's workload is UMTS.
   P12   The plan gave no area, test or outline cost, did not say    moderate  The section gives the cells added and removed, the outline  floorplan check, utilization report,
         why the half-band filters were left, and did not state the            rule's result for the revision's synthesis, the half-band   equivalence steps, scan shift and capture
         equivalence scope.                                                    filters' existing gates, shift and capture through the new  simulations
                                                                               gates, and what the equivalence tool proves.
   P13   The plan placed the gates between a leaf and its            minor     A new gate stands between a tap and its leaf buffer, as     clock tree stage log (tap, gate, leaf)
         registers, which section Clocks rejects.                              the existing gates do.
   ====  ==========================================================  ========  ==========================================================  ==========================================

The readers' own estimates, which are not measurements, found these sound:
utilization of 45.3% at the planned sizes, the accumulator loop at about
7.7 ns of 11.84 ns at ss, the SRAM half-cycle read with about 4.3 ns of slack,
shift-mode delay matching within about 0.2 ns across corners, and static IR
drop near 12 mV of 54 mV with 1.6 um met5 straps every 100 um.

For the derivative the reader's estimates found sound the outline's area and
utilization (44.74%), the chain lengths and load time of the scan chains, and
a static drop of about 12 mV or less against 3%.

For the low-power revision the reader's estimates found sound the goal's
arithmetic (9.47 mW of the 62.47 mW that the measures can reach), the SRAM
ports' figures against the macro power of run power12, the bank widths and
savings per bit, the hold margins' sums, shift through the new gates with
their test enables on scan_en, loads on the first cycle after a reset, and
hold at the gates' enables, which are launched after the gates' clock.
