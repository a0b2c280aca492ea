srp_part: second and third whole sign-off runs
==============================================

The first whole run (runs/srp_part_signoff_1.rst) left gate simulation open: every run stopped
at 1 ns on the top's cache assertions, whose reset registers start at one in a gate-level run.
The RTL fix (commits 29bbb4e and ca3802e) keeps the assertions off until reset has acted. The
top's assertions read the reset pin, and the partition's and the ring node's wait for eight
cycles of released reset. The layout was not changed, since assertions are not synthesized.

The second run (``signoff run signoff/srp_part.toml -j 6``) passed gate simulation on both
netlists from three random starts and from all ones, and failed only because the pending row
had nothing left under it. With the row removed, the third run (``--record``) gave:

.. code-block:: text

   PASS  gatesim      18 of 18 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS srp_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +33.7
     - +29.9
   * - func, TT
     - +105.7
     - +19.9
   * - func, FF
     - +144.0
     - +8.9
   * - shift, SS
     - +720.0
     - +29.9
   * - shift, FF
     - +926.7
     - +8.9

Other figures of the run: 13,629 synthesized cells, 3,307 um2 of cells, 56.3% utilization
(cells, taps and macros over the core after the tree and repair), clock latency 293 ps with
18 ps of skew, 40.1 mW on the workload, 0.22% static drop against the partition's 0.8%, no
router violation, and 13,407 DRC markers, all in rules that stock blocks also break.
