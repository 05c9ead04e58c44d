.. ------------------------------------------------------------------------
.. sustained_rate.rst
.. Two-lane sustained rate raised to 705 beats a kcycle
.. ------------------------------------------------------------------------

Sustained rate at two lanes
===========================

The workload run of the first whole sign-off gave 640 protected beats per
1,000 cycles, the source contract's rate at LANES = 2, against the goal of
700. The reference model's own schedule reached 711 on 256-beat samples.

Cause
-----

Every counter write-back makes a head refresh of the latest sample's
context owed. The refresh was held back only while the previous cycle had
a beat on the input port. Below full rate a single idle cycle comes every
two or three beats, so once a sample the refresh took one of the two lanes
for 11 cycles in mid-stream. At 640 the spare lane time absorbed it. With
the RTL of ee63ff3 the workload run lost beats at every offered rate from
700 to 711, and so did samples of 1,024 and 2,048 beats (12 beats at 700,
16 at 701), so no minimum sample length in the contract could cure it. The
rule that same-context samples of 128 beats are served in full was not the
limit.

Fix
---

* The refresh of the latest context waits for two idle input cycles in a
  row (one flop, ``beat_before_q``).
* A warm sample start aborts a refresh in flight, as a cold start already
  did. With the first change alone the cenc run still failed: a refresh of
  context 4, started by a commit just before a warm 40-beat sample, held a
  lane until cycle 10 and made local block 1 one cycle late.
* The reference model follows section 4.3 of the specification: no block
  past TLAST, the registered hold-back (now two idle cycles), the abort on
  a warm start, and no refresh in cycles 1 to 3 of a sample start. The
  bench now treats a sample inside the contract that the model says misses
  beats as a generation error, so it expects one outcome.
* The contract at two lanes is 705 protected beats per 1,000 cycles, with
  same-context samples of at least 213 beats (or 96 beats where the length
  is a multiple of 8 beats) served in full (specification, section 4.5).

Results
-------

Figures from ``signoff run signoff/babol_wme.toml --only lock,design,bench``
(build/schedule/signoff, RTL of fc5dc7f) and the model's report
(runs/lane_schedule.rst).

===================================================  ===============  ===============
Figure                                               Before (ee63ff3) After (fc5dc7f)
===================================================  ===============  ===============
Workload run, protected beats per 1,000 cycles       640              705
Workload run, beats passed as received               0                0
Latency, every run                                   12               12
Model, sustained rate on 256-beat samples            711              719
Bench runs passing                                   12 of 12         12 of 12
===================================================  ===============  ===============

The model is not cycle-exact to the RTL. The two agree on every vector of
the bench, which is not a general proof, and the bench's lane model does
not include host commits.
