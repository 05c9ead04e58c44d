.. ------------------------------------------------------------------------
.. project_checks.rst
.. The project's own checks and their bad inputs
.. ------------------------------------------------------------------------

Project checks
==============

The sign-off command does not trace scan chains, simulate with four-state
values, time both levels flat, or measure the SLVT share and the clamps'
loads. The project's scripts below stand in for those, and each was run once
on a bad input made at run time under build/tests or build/power_sim with
``make test-NAME``. Each target fails if its check passes the bad input.

Bad-input runs
--------------

The table lists the bad input of each check and the line that the check
printed on it (runs of 26 December, with the commits of this record's
changes; the last three rows come from ``make test-clock-budget``,
``make test-power-cycle-reload`` and ``make test-eco-apply``).

=====================  ==========================================  ===============================================
Check                  Bad input                                   Line printed
=====================  ==========================================  ===============================================
``scan-sim``           one flop skipped, one link tied low, one    ``chain 0: length 242, stitched as 243``;
                       SI left open (partition netlist copies)     ``scan_out does not follow scan_in at any
                                                                   length``; ``551 unknown values at scan_out``
``reset-sim``          RTL copy with the reset of the BIST done    ``X-FOUND mbist_done = x in clk cycle 1 after
                       flag removed                                reset release (4.00 ns)``
``power-cycle-sim``    one mask clamp's enable tied off            ``clamp outputs ... while isolated``
``clamp-check``        a second load on ``edit_mask[3]``, and      both rows FAIL
                       ``bist_fail[1]`` moved to a buffer
``slvt-share``         every third partition cell swapped to SLVT  ``wme_edit ... 33.71% FAIL``
``flat-timing``        partition parasitics scaled tenfold         ``negative slack: setup, hold, u_edit setup,
                                                                   u_edit hold`` (setup -3542.7 ps)
``clock-report``       partition SPEF cut short                    ``STA-1670 ... syntax error``, ``FAIL, no
                                                                   result``
``check-floorplan``    one pin moved to the wrong edge             ``FAIL pins/sides: ... beat_valid on bottom,
                                                                   expected left``
clock budgets          partition budgets below its own figures     ``FAIL wme_edit func_on SS: clk register skew
                       (skew 5 ps, window 5 ps, slew 15 ps)        11.7 ps, budget 5 ps``
power-cycle reload     payload not reloaded after power-up         ``after power-up, edit check, sample 5 beat
                                                                   67``
``eco_apply``          a swap from BUFx2 to BUFx12                 ``hold10913 would change its footprint``
=====================  ==========================================  ===============================================

The ``clamp-check`` and ``power-cycle-sim`` rows were repeated on the
routed top (``make test-clamp-check``, ``make test-power-cycle-sim``, both
passed). Both checks also failed, as they must, while a repaired database
that they were pointed at was missing (``does not exist``,
``FAIL no netlist``).
