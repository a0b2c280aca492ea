Release 1.2: clean runs
=======================

Each clean run below is ``make signoff`` on a fresh clone of main with an empty build folder and
an empty home folder, on this machine (15 cores, 48 GB), followed by ``make handoff`` and ``make
handoff-check`` in the same clone. Logs stayed on the machine; the excerpts here are copied from
them.

clean-7 (1f15ac5)
-----------------

SIGNOFF PASS on ``srp_part``. ``srp_top`` passed every check but ``record``: setup +99.8 ps
against the recorded +20.8 ps (tolerance 22.2 ps); hold +0.2 ps. ``make check-clocks`` failed at
SS on insertion (558.1 ps, bound 556), skew (122.3 ps, bound 111) and the pairs across
u_part_nw's pins (70.4 ps, bound 56). The cause and the change that followed are in the run
record "Release 1.2: both levels rebuilt with spares, chains by clock leaf and the stall logic in
rtl/", section "The top's clock: a trunk of the partitions' own" (r12-t-M2 and r12-t-N).

clean-9 (cd9d45e)
-----------------

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: failed: own-checks

Every own check passed but the hold goals of both levels (below). ``signoff run --release`` then
passed on both levels in the same clone (same verdict lines). ``make handoff-check`` failed on
the top's pins and pin order (1,386 of 1,667 signal pins elsewhere than in release 1.0); the
partition's views, the port delays, the budgets and the top's ``clk`` reference (487.7 ps at SS
against 488.5 ps, limit 5 ps) passed. So clean-9 is not the release: 1fa915e places the top's
pins from release 1.0's abstract.

Figures of clean-9, against release 1.0 (clean-4) and the 1.1 top (clean-4), from the sign-off
reports, ``make own-checks`` and runs/revision_1_2_baseline.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 top
     - 1.2, clean-9
   * - Partition: power (clock tree, registers, logic, macros)
     - 40.14 mW (1.29, 2.07, 0.38, 36.40)
     - unchanged
     - 40.12 mW (1.25, 2.10, 0.37, 36.40)
   * - Top: power, partitions counted as macros
     - 224.51 mW (4.35, 8.27, 2.89, 209.00)
     - 224.66 mW (4.40, 8.34, 2.92, 209.00)
     - 224.62 mW (4.39, 8.41, 2.90, 208.92)
   * - Cell area, partition and top
     - 3,306.09 and 6,114.53 um2
     - 6,221.24 um2 (top)
     - 3,219.9 and 6,165.9 um2
   * - Placed cells, partition and top
     - 18,676 and 41,527
     - 42,583 (top)
     - 17,355 and 41,334
   * - Spares, partition and top
     - none
     - none
     - 190 (1.09%) and 410 (0.99%)
   * - Hold buffers, partition and top
     - 2,752 and 2,078
     - 2,320 (top)
     - 1,367 and 1,043
   * - Scan-hop hold buffers, partition and top
     - 1,921 and 1,004
     -
     - 146 and 48
   * - Leaf changes onto a later leaf without a lockup (more than 5 ps), partition and top
     - 127 and 205
     -
     - 1 and 1, with 19 and 25 lockups
   * - Setup and hold at sign-off, partition
     - +25.2 and +8.8 ps
     - unchanged
     - +26.5 and +10.8 ps
   * - Setup and hold at sign-off, top
     - +39.3 and +8.7 ps
     - +9.1 and +8.7 ps
     - +73.5 and +6.2 ps
   * - Flat setup at SS, hold at FF, both modes
     - +36.4 and +8.7 ps
     - +4.2 and +8.7 ps
     - +68.6 and +8.9 ps
   * - Decision outputs' setup slack, flat
     - 114 to 157 ps
     - 25 ps and more
     - 155.8 ps and more, each within its goal
   * - ``clk`` reference arrival at SS (hand-off views)
     - 488.5 ps
     - 489.9 ps
     - 487.7 ps

Hold goals by group (``make check-hold-goals-srp_part`` and ``-srp_top``), buffers against
release 1.0 and the bound (1.0's and a tenth, or a fifth of 1.0's on scan hops):

::

    srp_part: 1367 against 2752
    input port -> register                          345    379    373  ok
    register -> macro input                         395    434    496  FAIL
    register -> register                             81     89    344  FAIL
    register -> register scan input                1921    384    146  ok (a fifth of 1.0's)
    scan port -> register                             2      2      6  FAIL
    scan port -> register scan input                  8      8      2  ok
    srp_top: 1043 against 2078
    input port -> scan port                           0      0      6  FAIL
    input port -> top register                      761    837    484  ok
    partition output -> top register                  0      0    305  FAIL
    scan port -> partition input                      7      7      4  ok
    scan port -> register scan input                  2      2      1  ok
    scan port -> top register                         4      4      5  FAIL
    top register -> bank input                      120    132    168  FAIL
    top register -> register scan input            1004    200     48  ok (a fifth of 1.0's)
    top register -> top register                    180    198     22  ok

clean-10 (1fa915e)
------------------

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL srp_top (not signed off): 27 passed; failed: crossings, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top of 1fa915e, with its pins placed from release 1.0's abstract, is not signed off:

- ``crossings``: the first stage of the core reset's synchronizer
  (``u_reset.u_core_sync.stage1``) feeds a lockup latch of scan chain 2 besides its second stage,
  in both modes. The chain order by clock leaf put a leaf change through a lockup right after
  it; the stitch by leaf keeps a first stage off a chain's end but not off the end of a leaf.
- ``goals``: power at the workload 224.73 mW, above the goal of 224.65 mW (1.1's 224.66 mW).
  clean-9's top, with the pins of the pin placer, had 224.62 mW.
- The scan flush fails on the top's ``clk`` chains: 2,781, 2,782 and 2,782 flops against the
  2,786, 2,787 and 2,787 of Interface, Scan. The missing 15 flops are spare flops: the spare
  script placed 26 groups at the top instead of 41 (``spares: 26 groups`` in the placement log,
  and the spare check failed at 0.63% of the placed cells, against 0.80% to 1.25%). The cause,
  read later in the placement log: with every pin placed, the flow skipped its placement
  without the pins, so the spares were placed among cells that had no places yet, and the
  script did not stop when it placed fewer groups than SPARE_GROUPS (both mended in 6aed811;
  runs/release_1_2.rst, section "After the pins").

``record`` passed (setup +67.6 ps, hold +1.8 ps, 6,145.0 um2), and so did every other check of
sign-off. Flat timing gave setup +67.8 ps at SS and hold +1.1 ps at FF in both modes, and the
clock bounds were met at SS and FF. ``make handoff-check`` then passed on both levels: every
pin, the pin order, the port delays and the budgets equal release 1.0's, and the top's ``clk``
reference arrival is 485.9 ps at SS (-2.6 ps, limit 5 ps). ``signoff run --release`` was not
run on clean-10.

clean-11 (8784773), the release
-------------------------------

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: failed: own-checks

Both levels signed off, goals included (top: power 224.61 mW against at most 224.65 mW, cell
area 6,131.7 um2 below 6,221.24 um2; partition 40.12 mW against at most 40.4 mW). The
partition's figures equal clean-10's (its layout is the same, bit for bit), and the top's equal
those of the working build r12-t-R2 that renewed the record (runs/release_1_2.rst). Every own
check passed but the hold goals of both levels: the scan flush through every chain of both
levels and flat (``clk`` chains of 1,782 and of 2,786, 2,787 and 2,787 flops), the spare check
(190 spares, 1.09%, and 410, 1.01%), the scan order (8 hops at the top and 1 in the partition
onto a leaf more than 5 ps later without a lockup, at most ten a chain at the final layout), flat timing (setup
+47.8 ps at SS, hold +24.9 ps at SS and +9.0 ps at FF in both modes), the budgets in all four
placements, the clock bounds (``clk`` skew 60.1 ps and insertion 504.2 ps at SS; 50.9 and
285.4 ps at FF), SLVT (1.06% flat), the decision goals (213.6 ps and more on every output),
the four-state reset run, the pin-level bench checks, the drop probes and the proof on ``u``.

Hold goals by group, as the three-attempt rule leaves them listed (buffers: 1.0, bound, now):

::

    srp_part: 1367 against 2752
    input port -> register                          345    379    373  ok
    register -> macro input                         395    434    496  FAIL
    register -> register                             81     89    344  FAIL
    register -> register scan input                1921    384    146  ok (a fifth of 1.0's)
    scan port -> register                             2      2      6  FAIL
    scan port -> register scan input                  8      8      2  ok
    srp_top: 833 against 2078
    input port -> scan port                           0      0      3  FAIL
    input port -> top register                      761    837    520  ok
    partition output -> top register                  0      0    120  FAIL
    scan port -> partition input                      7      7      4  ok
    scan port -> register scan input                  2      2      0  ok
    scan port -> top register                         4      4      3  ok
    top register -> bank input                      120    132    136  FAIL
    top register -> register scan input            1004    200     35  ok (a fifth of 1.0's)
    top register -> top register                    180    198     12  ok

In the same clone, ``signoff run --release`` gave on the partition:

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and on the top:

::

    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with ``record`` passing 19 of 19 figures against runs/signoff.csv. ``make handoff`` wrote the views of both levels and ``make
handoff-check`` passed: every view loads, and the pins, pin order, port delays and budgets of
both levels equal release 1.0's; the top's ``clk`` reference arrival is 487.5 ps at SS against
488.5 ps (-1.0 ps, limit 5 ps), its ``ring_clk`` reference 306.0 against 270.9 ps (not held).

Figures of release 1.2 (clean-11), against release 1.0 and the 1.1 top (both clean-4):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 top
     - 1.2, clean-11
   * - Partition: power (clock tree, registers, logic, macros)
     - 40.14 mW (1.29, 2.07, 0.38, 36.40)
     - unchanged
     - 40.12 mW (1.25, 2.10, 0.37, 36.40)
   * - Top: power, partitions counted as macros (clock tree, registers, logic, macros)
     - 224.51 mW (4.35, 8.27, 2.89, 209.00)
     - 224.66 mW (4.40, 8.34, 2.92, 209.00)
     - 224.61 mW (4.39, 8.42, 2.87, 208.93)
   * - Cell area, partition and top
     - 3,306.09 and 6,114.53 um2
     - 6,221.24 um2 (top)
     - 3,219.9 and 6,131.7 um2
   * - Placed cells, partition and top
     - 18,676 and 41,527
     - 42,583 (top)
     - 17,355 and 40,686
   * - Spares, partition and top
     - none
     - none
     - 190 (1.09%) and 410 (1.01%)
   * - Hold buffers, partition and top
     - 2,752 and 2,078
     - 2,320 (top)
     - 1,367 and 833
   * - Scan-hop hold buffers, partition and top
     - 1,921 and 1,004
     -
     - 146 and 35
   * - Leaf changes onto a later leaf without a lockup (more than 5 ps), partition and top
     - 127 and 205
     -
     - 1 and 8, with 19 and 26 lockups
   * - Setup and hold at sign-off, partition
     - +25.2 and +8.8 ps
     - unchanged
     - +26.5 and +10.8 ps
   * - Setup and hold at sign-off, top
     - +39.3 and +8.7 ps
     - +9.1 and +8.7 ps
     - +48.9 and +8.8 ps
   * - Flat setup at SS, hold at FF, both modes
     - +36.4 and +8.7 ps
     - +4.2 and +8.7 ps
     - +47.8 and +9.0 ps
   * - Decision outputs' setup slack, flat
     - 114 to 157 ps
     - 25 ps and more
     - 213.6 ps and more, each within its goal
   * - ``clk`` reference arrival at SS (hand-off views)
     - 488.5 ps
     - 489.9 ps
     - 487.5 ps

The routed top is runs/clean_top_routed_1_2.png, drawn from clean-11's final DEF by ``make
srp_top-picture``.
