Clean run clean-13: release 1.4
===============================

Commit 07c90b8 was cloned into an empty folder and ``make signoff SIGNOFF_PAIR_JOBS=6`` was run
there with an empty home folder, from 16:14 to 17:55 UTC (101.0 minutes). It built the 1.2
partition and top from rtl/, the release 1.4 ECO on that top, ran the sign-off command on all
three configurations and then the own checks of 1.2 and of the ECO. The 1.2 top's and the ECO's
final DEFs are the same as those of the working runs e14-5 (md5 f8fe75d4... and 60635824...),
so the layout repeats.

Sign-off
--------

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS srp_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had no locked set beside the clone to compare and says so (N/A). It passes in the
working tree. ``signoff run --release`` on the same build, into build/signoff_release, then gave
SIGNOFF PASS on all three (``srp_part`` 28, ``srp_top`` 29 and ``srp_top_eco`` 30 checks).

The ECO's frozen check kept pins, pin order, outline, ports, the clock tree and the layers M8,
M9, V7 to V9 and Pad, and its goals passed:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - clean-13
   * - cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - cells added
     - 500
     - 420
   * - nets rerouted per patch net
     - 3.0
     - 1.22 (393 for 322)
   * - power at the workload
     - 224.70 mW
     - 224.611 mW

Own checks
----------

Every own check of 1.2 passed on the ECO layout but the hold-buffer goals by group, and so did
the ECO's own goals:

- scan flush through all 20 chains at the top and flat (lengths of release 1.2), the four-state
  reset run, the pin-level checks on all runs with the skip checker, SLVT (1.06% flat), the top's
  floorplan (utilization 72.4%) and the scan order by leaf;
- flat timing: setup +46.3 ps at SS, hold +24.9 ps at SS and +9.0 ps at FF in both modes, the
  budgets met in all four placements, ``clk`` skew 60.0 ps and insertion 504.2 ps at SS;
- drop probes 0.87% (VDD) and 0.85% (VSS), fed at points and at the pads;
- spares: all 451 cells of the 41 groups of 1.2 kept, their 369 gates unused, 13 spare flops
  used (eco_spares.csv), 15 added groups with 180 gates, 75 of them x2 or stronger, tied, fixed
  and dont_touch, with no flip-flop, and 180 of them within 50 um of the five anchors, exactly
  the bound;
- clock arrivals: every one of 29,844 registers of 1.2 within 0.36 ps of 1.2 (all in the bin
  -0.5 to +0.5 ps; latest arrival 504.17 against 504.20 ps);
- decision outputs, counted from 1.2's reference register
  ``g_part[0].u_sched.last_weight[11]``: every one within 3.3 ps of 1.2 (worst ``dec1_valid``,
  217.9 against 221.2 ps);
- the hand-off comparison: pins, pin order, port delays and budgets equal 1.0's, and the ``clk``
  reference is 487.6 ps against 488.5 ps;
- each planted case of these checks failed as it should.

The hold-buffer goals fail in the same groups as release 1.2's, with the same counts, since the
ECO may not touch the 1.2 buffers: at the top, input port to scan port (3 against 0), partition
output to top register (120 against 0) and top register to bank input (136 against 132), and in
the partition register to macro input (496 against 434), register to register (344 against 89)
and scan port to register (6 against 2). They stand listed with release 1.2's attempts
(runs/releases.rst, Release 1.2).

Counted from the ECO layout's own reference register, the decision outputs have 186.7 to 198.8
ps, 26.7 to 30.0 ps below 1.2. ``last_weight[11]`` is clocked 0.3 ps later in the ECO (487.9
against 487.6 ps), so ``g_part[2].u_llr_part_skid.place_data[1][39]`` is now the register
nearest the mean, and it shares less of the clock path with the decision registers. The
hand-off carries this reference. The goal measures the change and passes, and the slack that the
hand-off gives stays above 186 ps.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on the same build passed in 1.3 minutes:

::

    handoff-check: srp_top clk reference, mode func: 487.6 against 488.5 ps (-0.9, limit 5)
    handoff-check: srp_top ring_clk reference, mode func: 306.1 against 270.9 ps (+35.2, not held)
    handoff-check: every view of both levels loads, with the ports of release 1.0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (clean-13's ``srp_top``)
     - 1.3 (clean-12)
     - 1.4 (clean-13)
   * - cells added (change, tap buffers, spare cells, repair)
     - 0
     - 0 (172 spare gates and 14 flops rewired)
     - 420 (94, 87, 195, 44)
   * - cells removed, resized, moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 0
     - 305
     - 393
   * - layers changed
     - none
     - M1 to M5, V1 to V4
     - M2 to M7 and their vias (wire length +1,038 um on M2, +890 on M3, +1,250 on M4,
       +375 on M5, +1,035 on M6, +111 on M7)
   * - setup, hold at sign-off (top)
     - +48.9 ps, +8.8 ps
     - -595.4 ps, +8.8 ps
     - +50.2 ps, +8.8 ps
   * - flat setup at SS, hold at FF
     - +47.8 ps, +9.0 ps
     - -676.6 ps flat setup
     - +46.3 ps, +9.0 ps
   * - worst 1.2 path through a tapped driver
     - (reference)
     - not measured
     - -18.2 ps against 1.2, 728.4 ps left (runs/eco_release_1_4.rst)
   * - decision outputs against 1.2, from 1.2's reference
     - 0
     - down to -23.0 ps
     - down to -3.3 ps
   * - decision outputs against 1.2, from the layout's own reference
     - 0
     - -26.4 to -49.4 ps
     - -26.7 to -30.0 ps
   * - largest ``clk`` arrival shift of a 1.2 register
     - 0
     - +4.75 ps
     - +0.36 ps
   * - power at the workload
     - 224.608 mW
     - 224.629 mW
     - 224.611 mW (goal 224.70, estimate +0.083 mW)
   * - ``clk`` and ``ring_clk`` references (flat, SS)
     - 487.6 and 306.0 ps
     - 487.9 and 306.4 ps
     - 487.6 and 306.1 ps
   * - slew and capacitance pins over the limit
     - 0
     - 226 and 8
     - 0

The 1.3 figures of flat setup, decision slack from 1.2's reference and arrival shift come from
the own checks of release 1.4 run on the 1.3 layout of clean-12 while they were written. The
power rose by 0.003 mW, against the 0.083 mW estimated for the goal: the change's nets are short
and the added spare gates only leak.

Not run or weak
---------------

- The bench's mutants at the top, coverage and the skip mutants ran in sign-off and CI, not
  again in the own checks.
- DRC covers about a fifth of the windows, as at every level (runs/clean_signoff.rst).
- The macro power and timing views are estimates.
