.. ------------------------------------------------------------------------
.. cold_start_mend.rst
.. Cold start on busy lanes and the layout of 06ba132
.. ------------------------------------------------------------------------

Cold start on busy lanes
========================

A 12-beat cold sample with 6 clear bytes ahead, 16 idle cycles after a
processed sample of another context at 705 beats per 1,000 cycles,
passed its beat 11 as received on the RTL of 023e094. The source
contract (Babol-WME Specification, section 4.5) and the lane model serve
it. The RTL was mended in 06ba132 and the bench test added in b10b268.

1. Cause and mend
-----------------

At the end of a short sample both lanes start block 0 of both keys for
a possible successor of the same context, and they are still busy when
the next context's cold start comes 16 idle cycles later. In
``wme_lane_pool`` only the ready lanes took cold blocks in the cold
start's cycle; a busy lane was aborted and took its block in the next
cycle. With both lanes busy, blocks 0 started in cycle 2 and blocks 1 in
cycle 13, one cycle later than section 4.3 and the lane model, too late
for beat 11's content keystream.

Every lane now takes its cold block in the cold start's cycle, busy or
not: lane n takes content 0, local 0, content 1 or local 1 in turn, and
a busy lane is aborted and loaded in the same cycle, which ``wme_lane``
allows. The cycle after the cold start only books the issued blocks into
the keystream buffers. The lane input mux lost its late-fill select.

2. Bench results
----------------

The chain run now holds 144 pairs of samples: a processed sample of 12
or 20 beats, then after exactly 16 idle cycles a sample of another
context of 12 to 47 beats with 6 or 7 clear bytes ahead. Each pair is
checked against the lane model, which aborts both lanes at the second
cold start and serves every beat. The warm-start sweep of the same run
now uses 16 idle cycles at its context changes in place of 20.

``signoff run signoff/babol_wme.toml --only bench`` with the new bench:

=============  ===========================================================  ==========
RTL            Result                                                       Failures
=============  ===========================================================  ==========
023e094        bench 15 of 16; chain: output beat of sample 151 beat 11     171
               context 0 passed as received (warm-start sweep), and beat
               11 of context 23 in every one of the 144 pairs
06ba132        bench 16 of 16                                               0
=============  ===========================================================  ==========

The other eleven runs' vectors are unchanged. The chain run grew from
47,356 to 83,421 cycles; the bench's twelve runs simulate in 8.8 s.
