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

The ECO
-------

The ECO is flow/srp_top_eco/eco.tcl, run by ``make srp_top_eco`` on a copy of the 1.2 top's
final database. It removes the fillers, holds every clock net, builds the change
(flow/srp_top_eco/eco_edits.tcl), places it (flow/srp_top_eco/eco_place.tcl), adds the spare
groups (flow/srp_top_eco/spare_groups.tcl), repairs, routes, repairs again and lays the fillers
back. The router's own steps are in tools/.

The edits keep release 1.3's structure by function: the decode of 0x003 and its register, the
read-back, and for each scheduler the neighbor command, the 2-bit count, the request, the skip
taken, the fill pass and the clears of ``pass_nbr``, ``u`` and the slot's wait. Each gate is now
a new cell (``eco_<function>_<n>``), placed at the mean of the middles of its nets' other pins
over eight rounds and legalized with every 1.2 cell locked. The thirteen new registers are the
1.2 spare flip-flops nearest their logic (``eco_spares.csv``), as in 1.3. The layers that the
edits must not touch are now M8, M9 and their vias, so the detours of 1.3 round wires on M6 and
M7 are gone.

Every 1.2 net that the change reads is a tap. At placement, its driver's slowest arc is timed
with and without the new loads, and the tap gets a ``BUFx2`` at the 1.2 pin nearest to the new
loads unless the loads add under 5 ps (``eco_taps.txt``). Of 98 taps, 87 were buffered. The
worst unbuffered ones gained 88.9 ps (``scan_chain0_2721``, the QN of a spare flop that the
change takes, 62.1 to 151.0 ps), and with the buffer the driver took 66.4 ps. The eleven left
unbuffered gain 0.5 to 4.6 ps, among them the four ``dec*_valid`` outputs.

The repairs at placement (``repair_design`` and ``repair_timing -setup`` with 20 ps of margin)
and on extracted parasitics (``repair_routed_timing``, 5 ps of setup and 6 ps of hold margin)
see every 1.2 cell and every 1.2 net that the change leaves alone as dont_touch, so they size
and buffer only new cells and nets. After each repair the script compares every 1.2 cell with
its 1.2 place and orientation and would put back any that moved, legalize the new cells round
it and route and repair again (B8). No run needed it: every stage reported 0 cells off their
places.

Runs
----

Every run is on the 1.2 databases of the clean run clean-12's sources (the same as 8784773),
built in the working tree, with the patched RTL synthesized by ``make srp_top_eco-synth``. An
ECO run takes about a minute on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - What changed
     - Result
   * - e14-1
     - draft of d98c636
     - stop after the repair at placement, no spare groups
     - 152 change cells, 98 taps and 87 tap buffers, setup +21.4 ps and hold +9.1 ps at
       placement. The repair had taken 59 of the tap buffers out again, so tap buffers are
       dont_touch from e14-2 on.
   * - e14-2
     - draft of d98c636
     - routed, no spare groups
     - routed with 0 violations and 2 gcell edges over capacity, setup +50.3 ps and hold
       +9.0 ps on the router's extraction, 240 cells added
   * - e14-3
     - d98c636
     - 15 added spare groups
     - whole sign-off run: every check passed but record, whose row still held 1.3's figures.
       435 cells added, 0 removed, resized or moved, 403 nets rerouted (1.25 for each patch
       net), setup +50.2 ps, hold +8.8 ps, 224.611 mW at the workload. The repairs had used 37
       cells of the flow's dont-use list (``*xp*``), since the ECO's session had not set it.
   * - e14-4
     - d98c636
     - e14-3 again in another folder
     - the same DEF (md5 ebae0cd5...), so the ECO repeats at four threads
   * - e14-5
     - 07c90b8
     - the dont-use list set for the repairs
     - frozen, slack, electrical and goals passed: 420 cells added (94 change cells after the
       repair, 87 tap buffers, 195 spare cells, 44 from the repair), none of the dont-use list,
       393 nets rerouted (1.22 for each patch net), setup +50.2 ps, hold +8.8 ps. The record row
       was renewed from it (``--only frozen,slack,electrical,goals --record``).

The repair replaced 58 of the 152 change cells with 44 of its own (restructured and resized
gates), which the equivalence check of sign-off proves against the patched RTL. Of e14-3's own checks, run on a copy of its layout, all passed but the hold goals by group,
which release 1.2 misses in the same groups of the top (runs/clean_signoff_1_2.rst). In the
clean run the ECO's counts in those groups equal 1.2's.

The clean run clean-13 of 07c90b8 repeated e14-5's layout exactly and gave SIGNOFF PASS on all
three configurations, with every goal met (runs/clean_signoff_1_4.rst, which also holds the
before-and-after table against 1.2 and 1.3).

1.2 paths through the tapped drivers
------------------------------------

``make eco-tap-paths`` times, on the 1.2 top and on the ECO's (top timing with the partitions'
views and each layout's own SPEF), the worst path through each tapped 1.2 driver that touches
no new cell and no spare flop that the change takes, so that the figure is that of 1.2's own
paths. On e14-5's layout, which the clean run repeats, 61 drivers have such paths. The largest
loss is 18.2 ps, on paths that still have 728.4 ps of slack, and the tightest are the decision
outputs:

::

    net         driver                                                slack 1.2  ECO     change (ps)
    _02667_     u_regs.u_ring_node.u_access.reg_wdata[10]$_DFFE_PP_/QN   746.6   728.4   -18.2
    _02668_     u_regs.u_ring_node.u_access.reg_wdata[11]$_DFFE_PP_/QN   765.3   747.4   -17.9
    net4871     rebuffer4887/Y                                           230.6   213.3   -17.3
    dec0_valid  output595/Y                                               70.5    68.7    -1.8
    dec2_valid  output601/Y                                               79.2    77.5    -1.7
    dec3_valid  output604/Y                                               95.2    93.0    -2.2
    dec1_valid  output598/Y                                              102.7    99.1    -3.6
