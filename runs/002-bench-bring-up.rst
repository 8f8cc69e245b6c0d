First bench runs on the whole RTL
=================================

The first runs of the bench on the complete RTL passed only the smoke case.
Every symbol case failed on its first packet, the GSM case on its first sample
packet and the malformed case on the error count.

Chip strobes too close
----------------------

Chip strobes came 18 core cycles apart in 407 of 650 gaps of the workload
(28 or 30 in the others, 22 on average). The FIR computes up to three outputs
in a frame of 16 cycles and gives them out two cycles apart, so four outputs
can lie within 18 cycles. The finger's slot schedule runs to cycle 19, so the
next strobe cut the pilot update short, and the pilot sums were never cleared
(X in the four-state simulator, wrong weights in the two-state one).

The channel filter now paces its outputs: one leaves at least 5 cycles after
the one before it and 16 cycles after the third before it. Consecutive chip
strobes are then at least 21 cycles apart, which the schedule needs, and the
filter still gives 3 outputs in 16 cycles, 3% above the nominal chip rate.
After the fix the workload, fast_modulator, aligned_fingers, backpressure,
frame_offset and gain_levels cases passed word for word.

Other faults
------------

.. table:: Faults found and fixed

   ====================  ==============================================  ============================================
   Case                  Seen                                            Fix
   ====================  ==============================================  ============================================
   gsm                   first sample packet numbered 1                  the sequence count rises after the packet
   malformed             offsets 0x9600 and 0xffff accepted              a frame offset of 38,400 or more is malformed
   resets                a mod reset 8 samples after the last kept       the case leaves 16 samples for the front
                         entry lost that entry in the front end          end's latency
   resets                a status reply sent twice                       the bench took tready after the edge and sent
                                                                         the request again; it now takes the
                                                                         handshake as sampled at the edge
   finger_start,         a finger started during traffic read as not     7-bit symbol and readout indices (design
   delay_change          passed with a 64-period window                  review S7)
   ====================  ==============================================  ============================================

.. table:: Cases passing (Verilator)

   =======================  ======  =====
   Run                      Before  After
   =======================  ======  =====
   ten sign-off bench runs  1       10
   finger_start             0       1
   delay_change             0       1
   =======================  ======  =====

finger_start and delay_change each simulate a whole 38,400-chip frame (about
40 s each in Verilator), so they are not among sign-off's bench runs, which
must stay under 40 s together. ``make sim-all`` runs them with the rest.
