Clean sign-off runs of release 1.1
==================================

Release 1.1 is signed off by clean-4 below, and clean-5 repeated it with the checks added
since. clean-2 and clean-3 came before it and are kept as they ran.

clean-4: the release 1.1 record
-------------------------------

``make signoff`` ran on a fresh clone of commit d9d33d5, with build/ a link to an empty folder
on a machine with no earlier build, and an empty home folder. It ran uninterrupted from 02:40
to 04:15 (95 minutes): the partition and its sign-off up to 02:46, the 1.0 top and its sign-off
up to 03:13, the ECO and its sign-off up to 03:49, then ``make own-checks`` and
``make own-checks-eco``. Its last line::

    signoff: both levels, the release 1.1 ECO and the own checks passed

The ECO's final DEF is byte for byte the one of run eco-10 (runs/eco_release_1_1.rst), built in
the development folder from the same scripts.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS srp_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

signoff/pending is empty. Excerpt of the ECO's run (check, items, seconds from its start at
``-j 8``)::

    PASS  frozen       6 of 6 items passed, 149 s
    PASS  rtl          6 of 6 items passed, 252 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  bench        16 of 16 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  ir           2 of 2 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1718 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Figures of the ECO in clean-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off figures come from each configuration's report of clean-4; the own checks' from
``make own-checks`` (1.0) and ``make own-checks-eco`` (1.1) in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - srp_top 1.0
     - srp_top_eco 1.1
   * - Setup / hold slack, sign-off (func SS / FF)
     - +39.3 / +8.7 ps
     - +9.1 / +8.7 ps
   * - Flat setup at SS, hold at SS and FF (own check)
     - +36.4, +24.4, +8.7 ps
     - +4.2, +24.4, +8.7 ps
   * - Clock skew and insertion on ``clk`` at SS (own check)
     - 83.4 / 519.4 ps
     - 82.5 / 519.5 ps
   * - Mean ``clk`` arrival of the top's registers at SS (the port delays' reference)
     - 488.5 ps
     - 489.9 ps
   * - Syndrome and decision registers' clock, largest move at SS / FF (``compare-eco-clocks``)
     -
     - +1.5 / +0.7 ps
   * - Decision outputs' setup slack at SS, partitions 0 to 3
     - 119.4, 116.4, 114.1, 116.4 ps
     - 45.9, 53.5, 25.5, 107.4 ps
   * - Static drop, worst rail (sign-off)
     - 1.41%
     - 1.41%
   * - Power at the workload, with the partitions
     - 224.5 mW
     - 224.7 mW
   * - Placed cells at the top
     - 41,527
     - 42,583
   * - Hold buffers at the top (own check)
     - 2,078
     - 2,320
   * - SLVT share, flat (own check)
     - 1.63%
     - 1.82%
   * - Chains 0 to 3 of the top (own check, every chain flushed)
     - 2751, 2751, 2752, 106
     - 2773, 2773, 2773, 106
   * - Cells added, removed, resized, moved; nets rerouted (frozen)
     -
     - 1,227, 171, 0, 0; 3,106
   * - Bench (ECO configuration)
     -
     - 12 runs pass on the RTL, the patched synthesized netlist and the final netlist;
       coverage 100% of lines and branches; mutants 96.7% and 100% in control logic;
       ``stall_passes_saved`` 72

Release runs and hand-off of clean-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran in the same clone on the layouts of clean-4, each with its own
``--out`` and six jobs, side by side with the later steps of the run. All three passed the
release bars::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS srp_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

DRC ran on 38 of the partition's 187 windows and on 238 of the top's 1,190, in both top runs.
``make handoff`` then passed in the clone, and ``make handoff-check`` read every view of both
levels and of the 1.1 top back and failed on one item only, as in clean-2::

    handoff-check srp_top_1.1: every view loads
    FAIL build/handoff/srp_top_1.1: srp_top_func_references.txt: the clk reference arrives at 489.9 ps, against 488.5 ps
    FAIL build/handoff/srp_top_1.1: srp_top_shift_references.txt: the clk reference arrives at 489.9 ps, against 488.5 ps

Its cause, the branch clock net that the ECO routes again, is in the ECO's record
(runs/eco_release_1_1.rst), and the integration notes say what it means for a chip. The mutant
checks of the partition and of both tops each list one survivor, which the pin-level checks
catch (tb/README.rst).

clean-5: the checks added after the release
-------------------------------------------

``make signoff`` ran again on a fresh clone of 7f99e9a, which adds to d9d33d5 only checks and
records: the planted fault for the partition's mutant survivor (``tb_table_select_held`` in
``check-cases-bench``), the proof on the stall row's term ``u`` (``make prove-eco-nbr-used``, in
``make own-checks-eco`` and ``make ci``), the renewed sign-off record of the ECO and the notes. It
ran from 05:14 to 06:59 (105 minutes), beside a run of the CI script in another clone, and gave
the same verdicts and figures as clean-4, with an ECO DEF byte for byte the same::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS srp_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    check-cases-bench: every planted fault was found
    check-cases-eco: every planted fault was found
    prove-eco-nbr-used: without u the scheduler differs only on dec_code outside a decision
    signoff: both levels, the release 1.1 ECO and the own checks passed

Release 1.1 stays on d9d33d5, whose design files 7f99e9a does not change. No release run or
hand-off was made from clean-5.

clean-3: cut off
----------------

``make signoff`` on a fresh clone of 71906ad gave SIGNOFF PASS on ``srp_part`` (28 checks) and
``srp_top`` (29 checks) and built the ECO (its DEF the same as eco-10's); the machine was shut
down while the ECO's sign-off ran DRC, so clean-3 has no verdict on the ECO and ran no own
checks. It decided nothing that clean-4 does not repeat.

clean-2
-------

``make signoff`` ran on a fresh clone of commit 5345d75, with build/ a link to an empty folder.
It built both levels of release 1.0 from rtl/ and signed them off, then stopped at the first
step of the ECO: the step that writes the changed registers found no output folder, which the
build folder used for the ECO's development had held. The fix (a668b75, one ``mkdir`` in
tools/eco.mk) was pulled into the same clone, and the steps of ``make signoff`` that had not
run were run from there in its order: ``make srp_top_eco``, the sign-off command on the ECO's
configuration, ``make own-checks`` and ``make own-checks-eco``. While the ECO's sign-off ran, its
row of runs/signoff.csv was renewed in the clone by ``signoff run --only power --record`` and
committed as 56fba86 before the run reached its record check: the row had been written in a
build whose partition run was stale, so its power (64.1 mW) left out the four partitions. The
run is therefore not one uninterrupted ``make signoff``. The 1.0 steps took 36 minutes (21:56 to
22:32), and the rest 31 minutes (22:47 to 23:18).

The ECO's final DEF in the clone is byte for byte the one of run eco-7
(runs/eco_release_1_1.rst), built in the development folder from the same commit's scripts.

Verdicts of clean-2
~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN srp_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, faults

The two open items are the pending rows of signoff/pending::

    OPEN  frozen       5 of 6 items passed
            fail placement: 5 changes: hold17992 (was 311.634 173.88 MX, is 311.58 173.88 MX), ...
    OPEN  goals        7 of 8 items passed
            fail cells_moved: 5 (at most 0)

Every own check passed on the 1.0 layouts (``make own-checks``) and on the ECO layout
(``make own-checks-eco``). ``make handoff`` then passed, and ``make handoff-check`` failed on
one item only (``handoff-check-ports``)::

    FAIL build/handoff/srp_top_1.1: srp_top_func_references.txt: the clk reference arrives at 489.9 ps, against 488.5 ps

Figures of the ECO in clean-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - srp_top 1.0
     - srp_top_eco 1.1
   * - Setup / hold slack, sign-off (func SS / FF)
     - +39.3 / +8.7 ps
     - +9.1 / +8.7 ps
   * - Flat setup at SS, hold at SS and FF (own check)
     - +36.4, +24.4, +8.7 ps
     - +4.0, +24.4, +8.7 ps
   * - Clock skew and insertion on ``clk`` at SS (own check)
     - 83.4 / 519.4 ps
     - 82.5 / 519.5 ps
   * - Decision outputs' setup slack at SS, partitions 0 to 3
     - 119.4, 116.4, 114.1, 116.4 ps
     - 45.7, 52.8, 25.3, 107.2 ps
   * - Static drop, worst rail
     - 1.41%
     - 1.41%
   * - Power at the workload, with the partitions
     - 224.5 mW
     - 224.7 mW
   * - Placed cells at the top
     - 41,527
     - 42,545
   * - Hold buffers at the top (own check)
     - 2,078
     - 2,282
   * - SLVT share, flat (own check)
     - 1.63%
     - 1.82%
   * - Chains 0 to 3 of the top (own check)
     - 2751, 2751, 2752, 106
     - 2773, 2773, 2773, 106
   * - Cells added, removed, moved; nets rerouted (frozen)
     -
     - 1,189, 171, 5; 3,031
   * - Bench (ECO configuration)
     -
     - 12 runs pass, on the RTL, the patched synthesized netlist and the final netlist;
       coverage 100% of lines and branches; mutants 96.7% and 100% in control logic;
       ``stall_passes_saved`` 72

Release runs of clean-2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` in the same clone, at four jobs each for the top and the ECO side by
side:

- ``srp_part``: SIGNOFF PASS, on the partition of 5345d75, which a668b75 and 56fba86 do not
  change.
- ``srp_top`` (1.0): every check that had ended passed (gatesim, mutants, slack, ir and the
  rest), but the run was still in DRC when this record was written, so it has no verdict here.
  Release 1.0's own release run passed in clean-1 on the same layout.
- ``srp_top_eco``: the frozen check failed (``--release`` allows no open item), so the ECO fails
  the release bars whatever its other checks give. The run had not ended when this record was
  written.
