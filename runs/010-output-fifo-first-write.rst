Output FIFO: first write after a short core reset
=================================================

The crossing simulation of the output FIFO (check-output-fifo-crossing and
check-output-fifo-first-write, design review S6 and S8) gives each
synchronized bit its own random sampling time within 5 ns of every edge and
resets the core and fab domains in mid-packet and during a publication. Its
run with a writer that decides in the first cycle after a reset failed on
seeds 1 to 3 at commit 416a251::

   164359.787 ns packet 513 word 0 was not written, though wr_free had room and
   no reset may drop it (last core reset 3.788 ns wide, ended 38.714 ns before)

A core reset pulse shorter than a clock cycle drops the output FIFO's reset
synchronizer at once, but the free count was a plain register. It kept the
room it showed before the reset until the clear (two core cycles after the
synchronized release) had already begun, so a writer that took that room in
the first cycle after the pin rose lost its first word, and the packet was
committed without its header. Every failure across 10 seeds followed a pulse
of 1.7 to 11 ns. At the top level the stream arbiter is held in reset two
cycles longer and its first word lands one cycle after the clear ends, so the
block did not fail, but with no margin.

The free count now resets with the core reset synchronizer, so it reads zero
from the start of a core reset until the clear behind it has ended (commit
a3122ad).

.. table:: Crossing simulation before and after

   ====================================  ==================  ================
   Run                                   416a251             after the change
   ====================================  ==================  ================
   check-output-fifo-crossing, 16 seeds  16 pass             16 pass
   check-output-fifo-first-write         seeds 1 to 3 fail   3 of 3 pass
   bench case resets                     pass                pass
   ====================================  ==================  ================

The broken variants (a binary read pointer, a synchronizer replaced by a wire)
still fail in check-output-fifo-crossing-broken. Three mutants of the output
FIFO probed by hand outside the repository survive the simulation (the third
fab-clear stage removed, fab_ready set without first seeing the fab clear, the
free count not forced to zero while the core side is held); none of them
changes what legal traffic sees, and none has a test that kills it yet.
