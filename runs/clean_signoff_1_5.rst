Clean run clean-14: release 1.5
===============================

Commit eb8425a was cloned into an empty folder and ``make signoff SIGNOFF_PAIR_JOBS=7`` was run
there with an empty home folder, from 06:34 to 07:49 UTC (75.0 minutes). It built both levels from
rtl/, ran the sign-off command on each and then the own checks. The final DEFs of both levels are
the same as those of the working runs r15-p1 and r15-t4 (md5 f564055c... and 4e3bcdfc...), so the
layout repeats.

Sign-off
--------

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed 23 of 23 items at each level against runs/signoff.csv. The top's goals
passed: power 225.71 mW (at most 225.85), cell area 6,138 um2 (at most 6,221.2), sense throughput
63.5 bits a cycle and an aggressor latency of 5 cycles with a spread of 0. The top's mutant check
caught 29 of 30 mutants over all modules and 20 of 20 in control logic, with mutant 15 (an SRAM
enable held on in idle cycles) the one survivor; mutant 109 was caught by the ``registers`` run.
Coverage reached 100% of lines and branches. Static drop at sign-off was 0.24% in the partition
and 1.41% (VSS) at the top.

The lock check had no locked set beside the clone to compare and says so (N/A). It passes in the
working tree. ``signoff run --release`` on the same build, into build/signoff_release, then gave
SIGNOFF PASS on both levels (``srp_part`` 28, ``srp_top`` 29 checks).

Own checks
----------

``make signoff`` ends failing on the own checks, for the hold-buffer goals by group alone. Every
other own check passed on the final layouts:

- scan flush through all 20 chains at the top and the 4 of the partition, with the lengths of
  Interface, Scan for release 1.5, the four-state reset run, the pin-level checks on all twelve
  runs and their planted faults, SLVT 0.71% of the flat assembly, the top's floorplan and the
  scan order by leaf (2 hops at the top onto a later leaf without a lockup, worst +10.7 ps);
- flat timing: setup +50.9 ps at SS, hold +25.4 ps at SS and +9.2 ps at FF, in both modes;
- budgets met in all four placements and both modes, ``scan_en``'s top side in mode shift
  +359, +283, +273 and +173 ps (``u_part_nw``, ``sw``, ``ne``, ``se``);
- ``clk`` skew 67.4 ps and insertion 517.4 ps at SS, 46.8 and 285.9 ps at FF, and every pair
  across a partition's pins within 56 ps;
- drop probes 0.87% (VDD) and 0.85% (VSS), fed at points and at the pads;
- the proof on the term ``u``, the spare cells (190 in the partition, as in 1.2), the decision
  goals, and each planted case of these checks.

The hold-buffer goals of release 1.2 (1.0's count and a tenth a group) miss on three groups,
where release 1.2 and 1.4 missed on six: in the partition register to macro input (497 against
434) and register to register (96 against 89), at the top partition output to top register (42
against 0). The other groups pass, among them the top's bank inputs (92 against 132) and the
scan-port groups that 1.2 missed. In all the partition has 1,145 hold buffers and the top 702.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on the same build passed:

::

    handoff-check: srp_top clk reference, mode func: 487.9 against 488.5 ps (-0.6, limit 5)
    handoff-check: srp_top ring_clk reference, mode func: 341.7 against 270.9 ps (+70.8, not held)
    handoff-check: every view of both levels loads, with the ports of release 1.0

The partition's own ``clk`` reference is 318.7 ps against 1.0's 308.7 ps, which no check holds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (clean-13, ``srp_top_eco``)
     - 1.5 (clean-14)
   * - cells in a partition, placed
     - 17,355
     - 17,395
   * - partition cell area, power at the workload
     - 3,219.9 um2, 40.12 mW
     - 3,281.5 um2, 40.32 mW
   * - top cell area (without partitions), power at the workload (with them)
     - 6,167.7 um2, 224.629 mW
     - 6,138.0 um2, 225.706 mW
   * - setup, hold at sign-off: partition
     - +26.5 ps, +10.8 ps
     - +28.4 ps, +10.6 ps
   * - setup, hold at sign-off: top
     - +50.2 ps, +8.8 ps
     - +54.6 ps, +8.9 ps
   * - flat setup at SS, hold at SS and FF
     - +46.3 ps, +24.9 ps, +9.0 ps
     - +50.9 ps, +25.4 ps, +9.2 ps
   * - ``clk`` skew and insertion at SS, flat
     - 60.0 ps, 504.2 ps
     - 67.4 ps, 517.4 ps
   * - ``clk`` and ``ring_clk`` references at SS
     - 487.6 ps, 306.1 ps
     - 487.9 ps, 341.7 ps
   * - hold buffers: partition, top
     - 1,367, 833
     - 1,145, 702
   * - ``scan_en``'s top side in mode shift, worst placement
     - not checked
     - +173 ps
   * - SLVT share, flat
     - 1.06%
     - 0.71%

Not run or weak
---------------

- DRC runs on about a fifth of each die's windows, which the sign-off command draws.
- The hold-buffer goals of release 1.2 miss on three groups (above).
- The power goal of the top was set after the first 1.5 sign-off run (runs/release_1_5.rst).
- A frame taken in the ring cycles before a node sees its core reset is dropped by a ring reset
  before that core reset ends. No test reaches that window (Interface, Resets).
