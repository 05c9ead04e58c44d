.. ------------------------------------------------------------------------
.. start_spacing.rst
.. Bench test of the 8-cycle start spacing
.. ------------------------------------------------------------------------

Bench test of the 8-cycle start spacing
=======================================

A sample that starts fewer than 8 cycles after the previous sample start
is never processed (Specification, section 3.2). In ``wme_ingress`` the
register ``start_gap_q`` counts the cycles since the last sample start,
and a start is a candidate only once it has reached 7 in the cycle
before. This record gives the bench test of that rule and what it catches.
The RTL is unchanged.

1. The test
-----------

Step 14 of ``test=chain`` (``close_starts`` in ``tb/gen_vectors.py``, also
built alone as ``python3 tb/gen_vectors.py close_starts``) uses two
contexts that the run has not used before, 62 and 63. Context 62 is armed
and its heads polled valid. Context 63 is never armed. Three times, after
24 idle cycles, a sample of context 63 of 2, 7 and then 8 beats is
followed at once, one beat a cycle, by an 8-beat sample of context 62.
Context 62's map has 10 clear bytes ahead of 6 protected bytes. Those 6
bytes lie in the head, which a cold start always serves.

* At 2 and 7 cycles the sample of context 62 must pass as received.
  After the drain, CONTEXT_STATUS must show both heads valid and no
  refresh owed, since nothing was written back.
* At 8 cycles it must start cold and leave decrypted and re-encrypted
  (``must_process``).
* Each start's CONTEXT_STATUS counts are checked after the drain, and
  context 63's unprocessed count at the end.

The generator stops if either context was used before, if an idle cycle
comes between the two samples, or if the model gives a start another
outcome than the one above. ``make model-test`` makes each of these
checks fail once on a bad input: a used context, heads not polled, and
beats two cycles apart.

2. Results
----------

Each fault was applied by hand to a copy of the sources outside the
repository, and ``signoff run signoff/babol_wme.toml --only bench`` was run
on that copy, on 2026-12-31.

===========================================  ================================================================
Sources                                      Result
===========================================  ================================================================
RTL of 543e3f9, the 12 runs                  bench 16 of 16 items
``wme_ingress.sv`` line 205,                 ``test=chain`` fails: output beat of sample 535 beat 5 context
``if (!rst_n)`` to ``if (!(!rst_n))``        62, input add8, actual 10ff, expected unprocessed (start at 2
(12 runs)                                    cycles); the other 11 runs pass, as they did on the bench before
                                             this test
Same fault, ``close_starts`` alone           fails at the start at 2 cycles, sample 1 beat 5
``wme_ingress.sv`` line 192, ``4'd7`` to     fails at the start at 7 cycles: sample 3 beat 5 processed,
``4'd6``, ``close_starts`` alone             expected unprocessed
``wme_ingress.sv`` line 192, the term        fails at the start at 8 cycles: sample 5 beat 5 passed as
``|| start_gap_q == 4'd7`` removed,          received (0140), expected dc25
``close_starts`` alone
===========================================  ================================================================

Under the fault at line 205 the counter is held at 8 whenever ``rst_n``
is high, so every start but the one in the cycle right after another
start is a candidate. With the bench before this test, the fault passed
all 12 runs.

The two faults at line 192 were run with ``close_starts`` alone, not with
the whole bench.

3. Function sign-off with the new bench
---------------------------------------

``make signoff-function SIGNOFF_JOBS=8`` (``signoff run --only
lock,design,bench,mutants,coverage -j 8 --out build/signoff/function``) on
the sources of 543e3f9 (the same vectors, written before the commit), 17:14
to 17:17 UTC on 2026-12-31:

==============================  ===========================================
Item                            Result
==============================  ===========================================
lock, design                    PASS
bench                           16 of 16 items, 33 s; chain 84,188 cycles
coverage                        98.48 % of lines, 97.83 % of branches
mutants                         28 of 30 (93.3 %), 20 of 20 in control
==============================  ===========================================

The draw is the same as before. The same two mutants survive: the reset
of ``ended_q`` in ``wme_ksbuf`` and ``plan_next_q`` of lane 1 stuck at 0
(README, Status). The fault at line 205 is not in the command's draw.

Not run with the new vectors: gatesim, which repeats the bench on the
netlist after scan insertion and on the final netlist. Those netlists
were not on this machine, and the RTL and layout are unchanged. The
layout's sign-off figures in the README come from the bench before this
test.
