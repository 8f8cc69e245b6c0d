unzha_rake interface
====================

This is everything seen at the ports of unzha_rake. The arithmetic and timing
rules that give the output values are in the unzha_rake block specification,
sections Arithmetic and Resets and test. NUM_FINGERS is 3 in unzha_rake. The
four-finger derivative unzha_rake_f4 has the same ports and behaviour with
NUM_FINGERS = 4, and section Four-finger derivative gives what that changes.

Ports
-----

.. table:: Ports

   ===========================  =====  =====  =====  ======================================================
   Port                         Dir.   Width  Edge   Timing
   ===========================  =====  =====  =====  ======================================================
   mod_clk                      in     1      west   clock
   mod_data_i, mod_data_q       in     4      west   changes 1.0 ns to 7.3 ns after mod_clk rises at the pin
   fab_clk                      in     1      east   clock
   s_axis_tdata                 in     32     east   input delay 8.0 ns (fab_clk)
   s_axis_tvalid, s_axis_tlast  in     1      east   input delay 8.0 ns
   s_axis_tready                out    1      east   output delay 9.0 ns
   m_axis_tdata                 out    32     east   output delay 9.0 ns
   m_axis_tvalid, m_axis_tlast  out    1      east   output delay 9.0 ns
   m_axis_tready                in     1      east   input delay 8.0 ns
   core_clk                     in     1      south  clock, at the west end
   core_rst_n                   in     1      south  asynchronous, active low
   mod_rst_n                    in     1      south  asynchronous, active low
   fab_rst_n                    in     1      south  asynchronous, active low
   scan_clk                     in     1      south  clock, shift only
   scan_en, test_mode           in     1      south  static in each mode
   scan_in                      in     8      south  scan_clk, shift only
   scan_out                     out    8      south  scan_clk, shift only
   ===========================  =====  =====  =====  ======================================================

The modulator samples are signed 4-bit values. The east budgets count from
the mean clock arrival at the port registers, and the modulator budget counts
from mod_clk at the pin. Both streams follow AXI4-Stream: a word moves on a
rising edge of fab_clk where tvalid and tready are both high. There is no
tkeep or tuser, and every word is whole.

Configuration packets
---------------------

A configuration packet on s_axis is a header word followed by L payload
words, with s_axis_tlast on its last word (the header itself when L is 0).

.. table:: Header word

   =====  ========  ======================================
   Bits   Field     Meaning
   =====  ========  ======================================
   31:24  opcode    see the table below
   23:16  length    L, payload words that follow
   15:0   argument  finger index, or the status tag
   =====  ========  ======================================

.. table:: Opcodes

   ======  ============  ===  ==========================  ==================================================
   Opcode  Name          L    Argument                    Payload
   ======  ============  ===  ==========================  ==================================================
   0x01    MODE          1    ignored                     bit 24 GSM (1) or UMTS (0), bits 19:16 gain shift g,
                                                          bits 15:1 code enables (bit c for code c)
   0x02    FRAME_OFFSET  1    ignored                     bits 15:0 reference chip index, below 38,400
   0x03    FINGER        2    finger, below NUM_FINGERS   word 1: bit 31 enable, bits 10:0 delay in quarter
                                                          chips. word 2: bits 12:0 scrambling code number
   0x04    COEFFICIENTS  32   ignored                     word k (1 to 32): bits 11:0 coefficient C[k-1]
   0x05    STATUS        0    tag                         none, a status reply follows
   ======  ============  ===  ==========================  ==================================================

Payload bits not listed are ignored. MODE, FRAME_OFFSET, FINGER and STATUS
act when the decoder takes their last word, the one with tlast. COEFFICIENTS
writes each coefficient when the decoder takes its word, and the FIR uses it
from its next output.

A word reaches the decoder through the configuration FIFO. Its write pointer
passes two core_clk flops and then the read side's not-empty flag, and the
first core_clk edge after the handshake on s_axis can miss the pointer when it
comes too soon after that fab_clk edge. The decoder therefore takes the word
at the latest on the fifth core_clk edge after the handshake, at every phase
of the two clocks, and on the fourth when the first edge catches the pointer.
MODE's fields change and a STATUS request's reply starts on that edge. The
writes of FRAME_OFFSET, FINGER and COEFFICIENTS reach the chip timer, the
finger and the FIR one edge later, at the latest on the sixth. While a status
reply waits, the decoder takes no word. It takes the first word behind the
reply on the edge after the one at which the reply's last word is taken for
the output FIFO, and then one word on each edge while words wait.

A packet is malformed when its opcode is unknown, its length is not the one
in the table, tlast comes before word L, tlast is missing on word L, or its
finger index or frame offset is out of range. A malformed packet is discarded
and the error count rises by one. Only coefficient words that arrived at or
before word 32 of a COEFFICIENTS packet with a good header keep their effect.
Where tlast is missing on word L, every word up to the next tlast belongs to
the discarded packet.

The finger index of a FINGER packet is the whole 16-bit argument, checked
against NUM_FINGERS at the header word, so an argument of 0x0101 does not
select finger 1. A FINGER packet whose argument is NUM_FINGERS or more (3 to
65,535 in unzha_rake) is malformed even when its length and tlast are right.
It writes no finger, and every word up to its tlast is taken and dropped.
The error count rises by one, once for the packet, and no reply is sent.

After the core reset the block is in UMTS, with g = 0, no code enabled, every
finger off with delay 0 and code 0, every coefficient 0 and no frame offset
pending.

Output packets
--------------

An output packet on m_axis is a header word and L payload words, and
m_axis_tlast is high on the last word. Packets are whole. m_axis_tvalid never
falls before its handshake unless fab_rst_n is low.

.. table:: Output header word

   =====  ========  =====================================================
   Bits   Field     Meaning
   =====  ========  =====================================================
   31:28  type      1 symbols, 2 GSM samples, 3 status reply
   27:24  reads     status reply: reads of the counts before this reply's
                    since the core reset, modulo 16, else 0
   23:16  length    L: 15, 16 or 5
   15:8   sequence  symbols and samples: count of packets of that type
                    formed since the core reset, dropped ones included
   7:0    index     symbols: period index j in bits 5:0, else 0
   15:0   tag       status reply: the request's argument
   =====  ========  =====================================================

A symbol packet carries the 15 combined symbols of period j, codes 1 to 15 in
order, with I in bits 31:16 and Q in bits 15:0 (specification, Combiner).
Symbol packets leave in order of j. A code that was not enabled gives 0.

A GSM sample packet carries 16 consecutive FIR outputs after the gain cut,
I in bits 31:16 and Q in bits 15:0. Packet k carries the outputs 16k to
16k+15 counted from the first output after the core reset, or after the last
change to GSM.

.. table:: Status reply words

   ====  =====================================================================
   Word  Contents
   ====  =====================================================================
   1     bit 24 GSM, bits 19:16 g, bits 15:1 code enables (as written)
   2     bits 31:16 reference frame count F, bits 15:0 reference chip index r
         of the latest chip
   3     mean power E >> 8 of the last complete block of 256 FIR outputs
   4     bits 31:16 dropped packets, bits 15:0 malformed configuration
         packets, both counted since the previous reply read them, or since
         the core reset, and held at 0xFFFF
   5     bits 31:28 NUM_FINGERS, bits 2i+1:2i state of finger i (0 off,
         1 waiting, 2 running) for i below NUM_FINGERS, the other bits 0
   ====  =====================================================================

Each word is formed, and so read, in the cycle in which the word before it is
taken for the output FIFO (the header for word 1). The words of one reply
therefore come from different cycles, and word 5 can show a finger running
while word 2 still gives the chip before its frame start.

Status counters
---------------

The two counts of word 4 are read in the cycle in which word 4 is formed, as
section Output packets gives for every word of a reply. This is after
the STATUS request has been decoded and once the reply has room in the output
FIFO. Both counters restart from the events of that cycle, so each reply
carries the events since the previous reply's read, or since the core reset.
A counter that reaches 0xFFFF holds there until it is read.

Every event is counted once, in the reply whose read follows it. A malformed
packet that ends on s_axis before the STATUS request is counted in that reply,
because the decoder takes packets in order and counts each one two cycles
after the word that makes it malformed, which is at the latest its last word.
A malformed packet after the request is counted in the next reply, since the
decoder takes no configuration word while a reply waits. A symbol or sample
packet that is dropped before the reply is written into the output FIFO is
counted in it, and one dropped after it in the next reply. No drop is decided
while a reply is being written, and no malformed packet is decoded then, so no
event falls in the cycle of the read. An event in that cycle would be counted
in the next reply.

Drops are the symbol and sample packets that find too little room when they
are formed. While fab_rst_n is low, and until the output FIFO's clear has
passed, the FIFO offers no room, so packets formed then are dropped and
counted. The fall of fab_rst_n reaches the core side through a reset
synchronizer, so a packet formed in the first four core cycles after it may
still be written and sent. A packet that the core is writing when fab_rst_n falls is dropped
without being counted, as is the tail of a configuration packet that a core
reset cut (it is not a malformed packet).

Header bits 27:24 of a status reply give the number of reads made before the
reply's own, since the core reset, modulo 16. The count steps at every read,
so consecutive replies differ by one. A reply that is lost after its read
takes its counts with it, and leaves a gap in this count. It can be lost only
while it is written into the output FIFO, waits in it or is sent, through
fab_rst_n, or between its read and its commit through core_rst_n. A reply is
received only when its word with m_axis_tlast arrives. Firmware compares
each received reply's count with that of the last received reply: a gap of n
means that n replies read their counts and were lost, so the counts of those
intervals are unknown. A request that is lost before its read (in the
configuration FIFO at a fab reset, or swallowed by a malformed packet) leaves
no gap, and its interval is carried by the next reply. With fewer than 16
requests outstanding, every gap is exact. A core reset returns both counters
and the read count to 0.

Release 1.1 counts both since the core reset, wraps at 16 bits and sends 0 in
header bits 27:24. Release 1.2 makes the change above as an ECO on release
1.1's layout.

Output FIFO and back-pressure
-----------------------------

The output FIFO holds 512 words. A packet is written whole before any of it
can leave, and the packet being written when a reset strikes is dropped
whole. A symbol or sample packet is written only if the free space is at
least its own size plus 6 words, which are kept for one status reply.
Otherwise it is dropped and the drop count rises. A status reply waits for 6
free words. While it waits, the decoder takes no more configuration words and
s_axis_tready is low, so replies are never dropped. A reply follows the packet
that is being written when its request is decoded.

Resets
------

Each reset pin asserts its domain's reset at once and releases it two cycles
of the domain's clock after the pin rises. No port accepts a transfer while
the logic behind it is in reset.

In another domain a pin acts in step with that domain's clock. The sample
FIFO's read side, the configuration FIFO's read side and the decoder's packet
parser are cleared by mod_rst_n or fab_rst_n from the second or third core_clk
edge after the pin falls until the fourth or fifth edge after it rises, and
the configuration FIFO's write side is cleared by core_rst_n in the same way
on fab_clk. The same clear takes s_axis_tready low. Counting the first
fab_clk edge at which core_rst_n is low as the first, s_axis_tready is low at
the fourth edge at the latest (the third, or the fourth when the
synchronizer's first flop misses the pin's fall), and stays low while the pin
is low. Words taken at the edges before it are dropped with the packet they
belong to: they are emptied from the configuration FIFO by the clear, and the
rest of their packet is accepted and dropped up to its tlast, uncounted. A
packet is cut when its tlast is taken at or after the first of those edges;
after a packet whose tlast was taken before the pin fell nothing is dropped,
and the next packet is decoded from its header. s_axis_tready rises again no
earlier than the fifth fab_clk edge after core_rst_n rises. The sample FIFO's
write side, which nothing else in mod_clk reads, is cleared by core_rst_n at
once. core_rst_n must be held low for at least four fab_clk cycles, with fab_clk
running, so that the configuration FIFO's write side is cleared before its
read side leaves the reset.

.. table:: A reset of one domain alone

   ==========  =================================================================
   Reset       Effect
   ==========  =================================================================
   core_rst_n  Every core register but the output FIFO's write side returns
               to its reset value, the configuration, the status counters and
               the read count included. Both partial-sum RAMs are cleared. The sample and
               configuration FIFOs are emptied. In the output FIFO the packet
               being written is dropped and committed packets are kept and
               sent. A reply cut between its read and its commit is dropped
               with the counts that the reset clears anyway. s_axis_tready is
               low during the reset from the edge given above, and a
               configuration packet cut by it is dropped as given above.
   mod_rst_n   The front decimator returns to its reset value and the sample
               FIFO is emptied. The channel filter can still take the words
               written before the pin fell until the clear reaches the read
               side. The core keeps its state and waits for samples. A
               GSM/UMTS change is made with mod_rst_n low.
   fab_rst_n   Both ports return to their reset values, m_axis_tvalid and
               s_axis_tready are low, and the output FIFO is emptied. The packet
               that the core is writing is dropped. The configuration FIFO is
               emptied and the decoder waits for a header again, so the rest of
               a packet partly decoded is lost and the next packet is decoded
               from its header. Words that reached the configuration FIFO
               before the pin fell can still be decoded until the clear
               reaches the decoder. Coefficient words already decoded keep their
               effect, and a packet already found malformed, at its header or a
               later word, stays counted. A status reply that has read its
               counts and is then dropped or emptied loses them and leaves a gap
               in the read count, and the next reply counts from that read. A
               request that is decoded and waiting reads its counts after the
               reset.
   ==========  =================================================================

Where requests meet
-------------------

.. table:: Outcomes

   ====================================  ===============================================================
   Case                                  Outcome
   ====================================  ===============================================================
   results of several fingers on one     every one is added, in an order that is free, with the same
   partial-sum word                      sum. Up to NUM_FINGERS results for one word can follow each
                                         other in the combiner's pipeline
   an update against the readout of      cannot occur: a period is read only when every counted
   its period                            finger has passed it
   a finger started during traffic       counted from the first period of its frame, so earlier
                                         periods complete without it
   a status reply against symbol         whole packets in commit order; the reply follows the packet
   packets                               being written
   a FINGER write to a running finger    takes effect at the finger's next frame start under its old
                                         settings, after which it restarts (specification, Fingers)
   a FINGER write to a waiting finger    takes effect at once, and the finger waits for its frame
                                         start under the new settings (specification, Fingers)
   a full output FIFO                    symbol and sample packets dropped whole and counted, replies
                                         wait with s_axis_tready low
   coefficients written during traffic   each takes effect at the next FIR output, so outputs near
                                         the write mix old and new values in an order that is free
   a FRAME_OFFSET write while fingers    moves their timing with the reference, so it is written with
   run                                   every finger off
   a MODE change of GSM during traffic   made with mod_rst_n low, as is any change of mod_clk
   a drop or a malformed packet against  counted once, in the reply whose read follows it. Neither
   the read of the status counters       can fall in the cycle of the read, and an event of that
                                         cycle would go to the next reply
   two status replies back to back       the second counts the events between the two reads
   a status reply lost after its read    its counts are lost, and the next received reply's read
                                         count shows the gap
   a counter at 0xFFFF                   holds until read, then restarts from 0
   ====================================  ===============================================================

Four-finger derivative
----------------------

unzha_rake_f4 is release 1.2 with NUM_FINGERS = 4. Its ports, their timing,
the packets, the status counters, the resets and the outcomes above are those
of unzha_rake, and only what depends on the finger count differs.

.. table:: What the finger count changes

   ================================  ==========================  ==========================
   Item                              unzha_rake (release 1.2)    unzha_rake_f4
   ================================  ==========================  ==========================
   NUM_FINGERS                       3                           4
   FINGER argument that is written   0 to 2                      0 to 3
   FINGER argument that makes the    3 to 65,535                 4 to 65,535
   packet malformed
   status reply word 5, bits 31:28   3                           4
   status reply word 5, finger       bits 5:0, fingers 0 to 2,   bits 7:0, fingers 0 to 3,
   states                            bits 27:6 are 0             bits 27:8 are 0
   results for one partial-sum word  3                           4
   in a run, at most
   ================================  ==========================  ==========================

In unzha_rake_f4 a FINGER packet for finger 3 is accepted and takes effect
as one for any other finger, and finger 3 is started, stopped and combined by
the rules of the block specification, sections Fingers and Combiner. A FINGER
packet for finger 4 or above follows the rule for an argument of NUM_FINGERS
or more (section Configuration packets). It writes no finger, its words are
taken and dropped up to its tlast, the malformed count of word 4 rises by
one, and no reply is sent. Such a packet that ends before a STATUS request is
counted in that reply, as section Status counters gives for every malformed
packet.
