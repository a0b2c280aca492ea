Release 1.2 baseline: the figures of releases 1.0 and 1.1
==========================================================

Release 1.2 is built again from the RTL at both levels, and its goals are set against the
signed-off layouts of releases 1.0 and 1.1. Every figure below comes from the clean run clean-4 of
commit d9d33d5 (run record "Clean sign-off runs of release 1.1", section "clean-4: the release 1.1
record"), which gave SIGNOFF PASS on ``srp_part``, the 1.0 ``srp_top`` and the 1.1
``srp_top_eco``. Release 1.1 changed the top alone, so the partition has one column.

Sign-off figures are read from each configuration's report of that run. The hold-buffer tables
and the decision outputs' slack were run again on copies of clean-4's final databases with
``make reference-1.0`` (``REFERENCE_BUILD`` set to clean-4's build folder), and on the 1.1 top
with ``make hold-table-srp_top`` and ``make decision-slack``. Where clean-4 ran the same check
itself, the figures agree: the 1.0 top's table (2,078 buffers) and the 1.1 top's (2,320) row for
row, and the worst decision output of each partition (119.4, 116.4, 114.1 and 116.4 ps in 1.0,
45.9, 53.5, 25.5 and 107.4 ps in 1.1, from ``make compare-eco-clocks``). The 1.0 figures that the
goal checks read are committed in runs/reference_1_0, each file naming its generator and the run.

Hold buffers by group
---------------------

``flow/common/hold_table.tcl`` groups the hold buffers of a stage by where the worst hold path
through the first buffer of each chain starts and ends. A scan hop is a path from a register to
another register's scan input. The partition's groups are its own, with its LLR buffer macros in
place of the banks. The bound is the 1.2 goal: at most a fifth of 1.0's scan hops, and every other
group at most 1.0's count and a tenth, rounded down.

.. list-table:: Partition, 6_final
   :header-rows: 1

   * - Start to end
     - 1.0
     - Bound for 1.2
   * - register to a register's scan input (scan hops)
     - 1,921
     - 384
   * - register to macro input
     - 395
     - 434
   * - input port to register
     - 345
     - 379
   * - register to register
     - 81
     - 89
   * - scan port to a register's scan input
     - 8
     - 8
   * - scan port to register
     - 2
     - 2
   * - Total
     - 2,752
     -

.. list-table:: Top, 6_final
   :header-rows: 1

   * - Start to end
     - 1.0
     - 1.1
     - Bound for 1.2
   * - top register to a register's scan input (scan hops)
     - 1,004
     - 1,089
     - 200
   * - input port to top register
     - 761
     - 855
     - 837
   * - top register to top register
     - 180
     - 237
     - 198
   * - top register to bank input
     - 120
     - 125
     - 132
   * - scan port to partition input
     - 7
     - 7
     - 7
   * - scan port to top register
     - 4
     - 5
     - 4
   * - scan port to a register's scan input
     - 2
     - 2
     - 2
   * - Total
     - 2,078
     - 2,320
     -

The partition holds more hold buffers than the top, and 70% of them sit on scan hops. The 1.1
top fails four of the 1.2 bounds (``make check-hold-goals-srp_top`` on its table).

Power, area and timing
----------------------

Power is the sign-off figure at the workload (25,031 ns of the sustained run), by group as the
report gives it: clock tree, registers, logic and macros. At the top the banks and the four
partitions are counted as macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - srp_part 1.0
     - srp_top 1.0
     - srp_top 1.1
   * - Clock tree power
     - 1.29 mW
     - 4.35 mW
     - 4.40 mW
   * - Register power
     - 2.07 mW
     - 8.27 mW
     - 8.34 mW
   * - Logic power
     - 0.38 mW
     - 2.89 mW
     - 2.92 mW
   * - Macro power
     - 36.40 mW
     - 209.00 mW
     - 209.00 mW
   * - Total power
     - 40.14 mW
     - 224.51 mW
     - 224.66 mW
   * - Cell area
     - 3,306.09 um2
     - 6,114.53 um2
     - 6,221.24 um2
   * - Placed cells
     - 18,676
     - 41,527
     - 42,583
   * - Setup slack, sign-off, func at SS
     - +25.2 ps
     - +39.3 ps
     - +9.1 ps
   * - Hold slack, sign-off, at SS and FF
     - +24.9, +8.8 ps
     - +24.5, +8.7 ps
     - +24.5, +8.7 ps
   * - Flat setup, func at SS (own check)
     -
     - +36.4 ps
     - +4.2 ps
   * - Flat hold, func at SS and FF (own check)
     -
     - +24.4, +8.7 ps
     - +24.4, +8.7 ps
   * - ``clk`` reference arrival at SS (hand-off)
     - 308.7 ps
     - 488.5 ps
     - 489.9 ps
   * - ``ring_clk`` reference arrival at SS (hand-off)
     - 118.9 ps
     - 270.9 ps
     - 271.6 ps

The 1.2 goals on these figures are: at the top, power at the workload below 224.66 mW and cell
area below 6,221.24 um2; in the partition, power at most 40.4 mW and cell area at most 3,306.09
um2 and the spares' own area; flat setup at least +26.4 ps (1.0's less 10 ps); the top's ``clk``
reference arrival within 5 ps of 488.5 ps. The reference arrival is the mean clock arrival at SS
at the reference register of the port delays, as the hand-off writes it. The sign-off report's own
``clk`` arrival figure at SS reads 489.2 ps for the 1.0 top and 490.5 ps for the 1.1 top, and is
not the one the hand-off check holds.

Decision outputs
----------------

``make decision-slack`` times the top flat with its four partitions at SS in mode func, with the
port delays counted from the top register nearest the mean clock arrival, as flat timing does.
The goal is each output's 1.0 slack less 20 ps.

.. list-table:: Setup slack of the decision outputs at SS (ps)
   :header-rows: 1

   * - Output
     - 1.0
     - 1.1
     - Bound for 1.2
   * - ``dec0_code[0]``, ``dec0_code[1]``, ``dec0_valid``
     - 122.3, 119.4, 157.4
     - 111.6, 45.9, 156.9
     - 102.3, 99.4, 137.4
   * - ``dec1_code[0]``, ``dec1_code[1]``, ``dec1_valid``
     - 116.4, 120.2, 120.8
     - 76.3, 53.5, 69.8
     - 96.4, 100.2, 100.8
   * - ``dec2_code[0]``, ``dec2_code[1]``, ``dec2_valid``
     - 114.1, 118.9, 147.2
     - 44.0, 104.0, 25.5
     - 94.1, 98.9, 127.2
   * - ``dec3_code[0]``, ``dec3_code[1]``, ``dec3_valid``
     - 116.4, 117.1, 123.6
     - 108.2, 107.4, 111.6
     - 96.4, 97.1, 103.6

Six of the twelve outputs of the 1.1 top, and its flat setup, miss the 1.2 goals
(``make check-decision-goals`` on the 1.1 layout). The sign-off's own rows for these outputs,
which time the top with the partitions' views, read 164.8 to 210.1 ps for 1.0; the goal is held
on the flat figure, which is the one the 1.0 and 1.1 records give.

Checks and what is open
-----------------------

``make handoff-check`` passed on a copy of clean-4's 1.0 views and on 1.0 views that ``make
handoff`` wrote again from copies of clean-4's final databases, which matched the first copy
byte for byte. It failed on every planted case of ``make handoff-check-cases``, the two changed
reference files among them, and ``make check-cases-goals`` failed the hold and decision goal
checks on each of their planted inputs. None of these checks has run on a 1.2 layout yet.
