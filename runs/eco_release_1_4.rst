Release 1.4 ECO: change 2 in the base layers
=============================================

Release 1.4 makes change 2 (``NBR_SKIP``, Interface, Neighbor skip) as an ECO on the release
1.2 top's final database with new library cells, after release 1.3's metal-only ECO missed setup,
slew, capacitance and frozen (runs/eco_release_1_3.rst). The function is release 1.3's, from
the same patches under eco/.

Configuration and goals
-----------------------

The sign-off configuration signoff/srp_top_eco.toml was retargeted at release 1.4, with its
``[frozen]`` table and goals, on 2026-12-24 at 14:59 UTC, before the first 1.4 layout. Release
1.3's pending rows left signoff/pending with its ECO.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Reason
   * - cells moved, cells resized
     - 0
     - no 1.2 cell moves or changes size
   * - cells removed
     - 0
     - the patch replaces the function of no 1.2 cell (1.3 replaced none). Every changed
       register input takes a new gate in front of its old net, whose driver keeps its other
       loads. Fillers are counted apart.
   * - cells added
     - 500
     - about 175 for the change, 195 for the added spare groups (180 gates, 15 tie cells), the
       rest for tap buffers and repair
   * - nets rerouted per patch net
     - 3.0
     - 322 patch nets, the nets whose pins the same patches changed in release 1.3's edits
       (commit 6a1e629); release 1.1 rerouted 2.3 for each net it touched
   * - power at the workload
     - 224.70 mW
     - 1.2's measured 224.608 mW and the change's own estimate of 0.083 mW (below)

The frozen check keeps pins, pin order, outline, ports and the clock tree, and the layers M8,
M9, V7 to V9 and Pad.

Power estimate
~~~~~~~~~~~~~~

The power goal is derived from the sign-off power reports of the clean run clean-12, where the
1.2 top measured 224.608 mW and the 1.3 ECO 224.629 mW at the workload. 1.3's rise of 0.021 mW
was 0.022 mW of switching, 0.013 mW of combinational internal power and 0.009 mW of clock power
in the used spare flops, with leakage unchanged, since its spares were already placed. For 1.4
we count:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Basis
   * - switching of the change's nets
     - 0.022
     - 1.3's switching rise. 1.4's wires are shorter, and its larger drives have larger input pins.
   * - internal power of the change's gates
     - 0.025
     - 1.3's 0.013 mW for x1 spares, doubled for drives up to x2
   * - the used spare flops
     - 0.009
     - 1.3's clock power rise, the same flops
   * - tap buffers
     - 0.010
     - up to 60 buffers at the activity of the 1.2 nets that they tap
   * - leakage of the added cells
     - 0.017
     - about 500 cells at the top's mean of 34 nW a cell at TT (1.056 mW over 31,335 logic cells)
   * - total
     - 0.083
     -

224.608 + 0.083 = 224.691 mW, so the goal is 224.70 mW.
