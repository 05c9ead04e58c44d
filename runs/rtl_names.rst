.. ------------------------------------------------------------------------
.. rtl_names.rst
.. Register names of unpacked arrays through synthesis
.. ------------------------------------------------------------------------

Register names through synthesis
================================

The first whole sign-off of the top failed its ``rtl`` check::

    outputs 6 of 60 differ, registers 2,516 of 7,558 differ, macro inputs 4 of 1,077 differ
    289 RTL and 245 netlist registers without partner

``equiv`` against the synthesized netlist passed, and so did the bench on
the final netlist.

Cause
-----

The front end reads some unpacked register arrays (``stage4_bound``,
``sample_bound_q``, ``slot_block_q``, ``busy_left_q``, ``plan_*_q`` and
others) as memories. Where every word of an array is written together, the
memory passes merged the array into one wide word before it became flops,
and the flops were numbered across that word. The netlist's
``u_ingress/stage4_bound[0][16]`` takes its D input from ``stage3_bound1[0]``,
which is RTL ``stage4_bound[1][0]``, while the check paired it with RTL
``stage4_bound[0][16]``, a constant zero. Every register downstream of a
wrong pair was then unmatched. The six ``hrdata`` bits, the key RAMs'
``ce_in`` and ``u_edit/beat_valid`` and ``beat_first`` sat behind such
registers. They are legal merges: ``hrdata[22..30]`` are buffers of one
flop, since those bits of the ID word are all 1 and the status and register
words are zero there, and ``beat_valid`` and ``beat_first`` share their D
input and reset with ``stage3_valid`` and ``stage3_first``.

Fix
---

``flow/scripts/synth_canonicalize.tcl`` maps every register array to flops,
one word at a time, before the memory passes, and ``flow/scripts/synth.tcl``
splits nets and names each single-bit flop after its Q wire before
``dfflibmap``. 448 of the 7,747 flop names changed, the flop count did not,
and no constraint names any of them. The partition's netlist is byte for
byte the same as before.

Results
-------

Both checks ran on the floorplan database of a synthesis with the new
scripts (build/rtlnames, RTL of 0650815), since ``rtl`` reads a layout
database.

========================  ===================================  ===================================
Figure                    First top run (routed, c2b7280)      New synthesis (floorplan)
========================  ===================================  ===================================
rtl verdict               FAIL, 3 of 6 items                   PASS, 6 of 6 items
Outputs proved            54 of 60                             60 of 60
Registers proved          5,042 of 7,558                       7,832 of 7,832
Macro inputs proved       1,073 of 1,077                       1,077 of 1,077
Registers without partner 289 and 245                          0
equiv verdict             PASS                                 PASS, 7,747 of 7,747 registers
Synthesized cells         91,202                               91,008
========================  ===================================  ===================================

The routed top of the closure run is judged in runs/closure_top.rst.
