Release 1.3: clean run
======================

clean-12 is ``make signoff SIGNOFF_PAIR_JOBS=6`` on a fresh clone of main at 622a446 with an
empty build folder, on this machine (15 cores, 48 GB), in the shell's own environment (the home
folder was not emptied, unlike CI's runs). It builds the release 1.2 partition and top from
rtl/, applies eco/'s patches to a copy of the sources, runs the ECO on the 1.2 top's final
database (``make srp_top_eco``), signs off all three configurations and runs the own checks of
1.2 and of the ECO. It took 80.5 minutes (07:26 to 08:47 UTC), with the partition's sign-off
beside the top's layout and the top's sign-off beside the ECO's. ``make handoff`` and ``make
handoff-check``, then ``signoff run --release`` on each configuration (each with its own
``--out``), followed in the same clone. Logs stayed on the machine; the excerpts here are copied
from them.

Verdicts
--------

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL srp_top_eco (not signed off): 27 passed; failed: frozen, slack, electrical; not applicable: lock, antenna, rebuilt, faults
    signoff: failed: own-checks-eco own-checks srp_top_eco

``lock`` is not applicable in a clone that has no locked limits beside it, as in the clean runs
of release 1.2. The two 1.2 levels equal clean-11's, figure for figure (setup +26.5 and +48.9
ps, hold +10.8 and +8.8 ps, power 40.12 and 224.61 mW), and their final DEFs are the same as
those of the working build. The ECO's layout is e13-14's, its DEF identical to the working
build's, and every figure of its sign-off equals that of the run recorded in
runs/eco_release_1_3.rst: ``record`` passed 24 of 24 items against runs/signoff.csv.

The ECO configuration's failures:

::

    FAIL  frozen       14 of 16 items passed, 152 s
            fail layer/M6: 2 changes: net6052 (VIA56 gone from 244.812 177.872), net6061 (VIA56 gone from 241.164 175.824)
            fail layer/V5: 2 changes: net6052 (VIA56 gone from 244.812 177.872), net6061 (VIA56 gone from 241.164 175.824)
    FAIL  electrical   1 of 13 items passed, 1025 s
            fail slew/func/SS: 226 pins over; worst spare_g04_nor2_1/A 1.053 ns (at most 0.32), ...
            fail capacitance/func/SS: 8 pins over; worst u_reset.core_rst_n[3]$_DFF_P_/QN 68.49 fF (at most 46.08), ...
            fail slew/func/TT: 107 pins over; ...
            fail slew/func/FF: 63 pins over; ...
            (capacitance 8 pins at every corner; the shift mode the same as func)
    FAIL  slack        34 of 36 items passed, 1026 s
            fail setup/func/SS: -0.59543 ns (at least 0), g_part[3].u_sched.fill_wait$_DFF_P_/QN to
                 g_part[3].u_sched.nbr_used$_DFFE_PP_/D; 94 of 18940 endpoints miss, by 11.26 ns in all
            fail setup/func/TT: -0.053379 ns (at least 0), ...; 2 of 18940 endpoints miss

Everything else of the ECO configuration passed, among it gatesim (24 of 24), equiv, rtl,
crossings (12 of 12), DRC, LVS, power (224.63 mW at the workload, partitions counted), IR drop,
clocks, levels, coverage, mutants, goals (9 of 9: no cell added, removed, resized or moved; 305
nets rerouted for 322 patch nets) and record.

Own checks
----------

``make own-checks`` (the 1.2 layouts) failed only on the hold goals of both levels by group,
with the same counts as clean-11 (runs/clean_signoff_1_2.rst).

``make own-checks-eco`` (the ECO layout, with the 1.2 partitions) failed on three:

- flat timing: setup -676.6 ps at SS in func (tns -16.35 ns); hold +24.8 ps at SS and +9.0 ps at
  FF in both modes; shift setup +364.8 ps;
- the hold goals by group, the same three groups and counts as 1.2 (the ECO adds no hold
  buffer);
- the decision goal (``make check-eco-goals``): every decision output 26.4 to 49.4 ps below its
  1.2 slack, where 20 ps is allowed; the spare goals passed (172 of 369 gates, 14 of 41 flops).
  runs/eco_release_1_3.rst, section "Runs", shows that most of the loss is the port reference
  register's clock reconvergence credit.

Every other own check passed on the ECO layout: the scan flush through all 20 chains, flat with
the partitions, and the planted 1.1 chain lengths failing as they should; the four-state reset
run and its planted undriven ``fill_ready`` failing as it should; the pin-level bench checks;
SLVT (1.06% flat); the budgets in all four placements; clock skew and insertion (``clk`` 64.5
and 508.7 ps at SS, 50.9 and 285.5 ps at FF); the top floorplan; the scan order (at most five
hops a chain onto a later leaf without a lockup, ten allowed); the drop probes (0.87% and
0.85%); the spare check (186 spares used, 197 unused gates and 27 unused flops held as in 1.2,
every spare at its 1.2 master and place) with its planted case; and the hand-off comparison.

Hand-off
--------

``make handoff`` now writes release 1.3's views: the ECO's top with the 1.2 partition. ``make
handoff-check`` passed: every view of both levels loads, and the pins, pin order, port delays and
budgets equal release 1.0's.

::

    check srp_part files: 13 files, clock to output SS 444.4 ps, TT 307.9 ps, FF 230.6 ps, 523 pins in order
    check srp_top files: 13 files, clock to output SS 756.5 ps, TT 532.6 ps, FF 405.2 ps, 1667 pins in order
    handoff-check: srp_top clk reference, mode func: 487.9 against 488.5 ps (-0.6, limit 5)
    handoff-check: srp_top ring_clk reference, mode func: 306.4 against 270.9 ps (+35.5, not held)
    handoff-check: every view of both levels loads, with the ports of release 1.0

Each corner's timing view is written in a session of its own, so the fast views carry the fast
clock-to-output, as the lines above show.

Release runs
------------

``signoff run --release`` in the same clone, after ``make signoff``:

::

    SIGNOFF PASS srp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL srp_top_eco (not signed off): 27 passed; failed: frozen, slack, electrical; not applicable: lock, antenna, rebuilt, faults

The ECO's release run failed on the same three checks with the same figures as its run in
``make signoff`` (setup -0.59543 ns at SS, 226 slew and 8 capacitance pins at SS, the two VIA56).

Release 1.3 is therefore not signed off. Its open items, each with the attempts that the
three-attempt rule asks for, are listed in README.rst and runs/eco_release_1_3.rst.

After clean-12, the ECO configuration's frozen, slack and electrical items were listed in
signoff/pending (commit after 8b53264). Runs with ``--only frozen`` and ``--only
slack,electrical`` on the same layout (the working build, whose DEF equals clean-12's) then
reported those checks as OPEN with the same figures. No whole run has been made with the rows.
