Clean sign-off run clean-1
==========================

``make signoff`` ran once on a fresh clone of commit 2a12fbb (RTL ca3802e), with build/ a link
to an empty folder. It synthesized and laid out both levels to GDS at eight threads, ran the
sign-off command on the partition and then on the top, and then the own checks on the final
layouts. It took 48 minutes (16:10 to 16:59), and it reproduced the recorded figures of runs part-7 and top-9
exactly, so the record check passed on both levels. ``make handoff``, ``make handoff-check`` and
``make handoff-check-cases`` followed in the same clone, and then ``signoff run --release`` on
each level.

.. image:: clean_top_routed.png
   :width: 400

The routed top (above) and partition (clean_srp_part_routed.png) of this run, drawn from their
final DEF by ``make srp_top-picture`` and ``make srp_part-picture``.

Verdicts
--------

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Lock reads N/A in the clone, which has no locked originals beside it; ``signoff lock`` in the
working tree passed on the same files (LOCK PASS, 0 of 2 locked files missing or changed).
Antenna is N/A because the kit has no antenna rules.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - srp_part
     - srp_top
   * - Setup slack at SS, func / shift
     - +25.2 / +731.3 ps
     - +39.3 / +896.3 ps
   * - Hold slack at SS / FF
     - +24.9 / +8.8 ps
     - +24.5 / +8.7 ps
   * - Static drop, worst rail
     - 0.19%
     - 1.41% (VSS; VDD 1.26%)
   * - Power at TT, workload
     - 40.1 mW
     - 224.5 mW
   * - Cells: synthesized / placed
     - 13,630 / 18,676
     - 31,021 / 41,527
   * - Utilization
     - 56.3%
     - 72.5%
   * - Clock slew, worst
     - 32.1 ps
     - 33.3 ps
   * - Die
     - 101.52 x 162.43 um (16,490 um2)
     - 340 x 350 um (119,000 um2)
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0

Own checks on the final layouts
-------------------------------

Every own check passed, each after its bad-input case where it has one::

    scan_flush: PASS, 4 chains
    scan_flush: PASS, 20 chains
    flat assembly (srp_top + 4 x srp_part): 116231 cells, RVT 111067, LVT 3270, SLVT 1894,
      SLVT share 1.63% (limit 32%): PASS
    check-bench-bound: every run passed
    RESULT func SS setup WNS 36.4 ps TNS 0.0 ps
    RESULT func SS hold WNS 24.4 ps TNS 0.0 ps
    RESULT func FF hold WNS 8.7 ps TNS 0.0 ps
    RESULT shift SS setup WNS 882.2 ps TNS 0.0 ps
    RESULT shift FF hold WNS 8.7 ps TNS 0.0 ps
    flat budgets func SS: passed
    flat budgets shift SS: passed
    CLOCK clk SS registers 29602 insertion min 435.9 mean 492.3 max 519.4 ps (at most 556),
      skew 83.4 ps (at most 111)
    CLOCK clk FF registers 29602 insertion min 240.9 mean 279.0 max 292.6 ps (at most 556),
      skew 51.8 ps (at most 111)
    Hold buffers at 6_final: 2078, in 1317 chains

The drop probe of review finding R10 read the same with one source point a pad as with the points
under the pads::

    IR probe: VDD fed at 49 points     Percentage drop  : 0.87 %
    IR probe: VSS fed at 42 points     Percentage drop  : 0.85 %
    IR probe: VDD fed at 735 points    Percentage drop  : 0.87 %
    IR probe: VSS fed at 420 points    Percentage drop  : 0.85 %

The probe takes the cells' power without the workload's activity, so it reads below sign-off's
1.26% and 1.41%; the worst node is the partitions' feed row in both.

The sense budgets keep +185 to +189 ps on the partition's side and +93 to +157 ps on the top's,
and every other group passes in all four placements (runs/closure.rst).

Hold buffers
------------

The top holds 2,078 hold buffers, 5.0% of its 41,527 placed cells, against about 14,000 of 53,146
in top-6. Their groups and causes are in runs/closure.rst.

Hand-off
--------

``make handoff`` wrote, for each level, the GDS, the LEF abstract, Liberty at SS, TT and FF, the
netlist, the SPEF of the kit's one RC corner and the SDC of both modes, with the pin orders, the
partition's budget table, the latency record and SHA256SUMS, into build/handoff (views stay out
of git). ``make handoff-check`` read every view back, and ``make handoff-check-cases`` failed on
each of its four damaged views::

    handoff-check srp_part: every view loads
    handoff-check srp_top: every view loads
    FAIL pin pass_done is in srp_part.lef, not in srp_part_SS.lib
    FAIL .../spef_empty/srp_part: srp_part_rc0.spef is empty
    handoff-check-cases: the check failed on every damaged view

Release
-------

``signoff run --release`` (the release bars, nothing open) ran on each level in the same clone,
in its own output folder, and passed::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 is the tag ``v1.0`` on 2a12fbb, the commit that this run built.

Not run or weak
---------------

- DRC ran on 238 of the top's 1,190 windows and 38 of the partition's 187, which the sign-off
  command draws. The same windows of the top failed M4.W.3 and then M4.S.2 in runs top-8 and
  top-9 (runs/closure.rst).
- The top's east channel between the two east partitions is near its routing capacity: a
  partition layout placed afresh (only its grid's via rows changed) moved the top's placement
  enough that global routing overflowed there (1.1% of the die over capacity), and was taken
  back. The clean run's layout routes with no violation.
- The macros' power is the kit's estimate (2 and 3.5 mW), and the drop rests on it.
- The mutant check still lists the SRAM idle-enable mutant (15) as a survivor, since its bench may
  judge only the ports; the pin-level run (``make bench-bound``) kills it (tb/README.rst).
