srp_top: placement to the first whole sign-off run
=================================================

The top was synthesized again from the current RTL (the two-place skid slices) and taken through
placement, the clock tree, routing to M7 and the final stage, with the partition's own views and
routed GDS (written from its routed layout). Three whole sign-off runs followed: run 1 on the first
layout, run 2 on the stronger grid (stopped during DRC once its other checks had been read), and
run 3 on the final layout. Slacks in the table are at SS for setup and FF for hold.

.. image:: top_routed.png
   :width: 400

Placement
---------

Placed freely, the select registers gathered in the crossbar channel 85 to 190 um from their
partition pins, reset stage B sat in the middle of the spine, and the command registers sat at the
spine end of the west channel, 100 um from their pins. Inclusive regions now hold the registers
beside each partition port (sense and LLR slices, request slice, select register and its clock
gate, ``agg_phase``, pass registers, stage B) to a 22 um strip between the partition's pin group
and the bank column, the command slices to the west end of the west channel, and the weight and
decision registers to the east end of the east channel. Partition port paths then use about
100 ps of their 500 ps. A try that also held the edge skids of the streams and LLR ports in the
strips overflowed the trial global route by 11,767 to 70,247 tracks and was dropped. The rows
north and south of the partition stacks are now cut back to the spine, since a blockage left
their end caps under it, which detailed placement refused.

Clock tree
----------

The tree builder reads each partition's clock latency from its view (226 to 268 ps at SS, 120 to
128 ps at FF) and reaches the partition clock pins 201 to 211 ps after the root at SS, against 496
to 507 ps at the top's port registers. Partition and top registers on a partition port are then
within about 30 to 65 ps of each other at SS and 25 to 45 ps at FF, where they would be about
230 ps apart without the allowance. The bank clock pins are taken off before the tree and each
hung on the nearest register leaf through a buffer of its own. Repair aims at 30 ps of hold and
20 ps of setup. At the tree stage hold repair stopped at its buffer limit (9,465 buffers), and
global routing added 4,492 more, which is the largest cost of this layout.

Routing and grid
----------------

The router's repair after global routing put in 22,189 buffers against crosstalk, which no limit
asks for, and overflowed every layer (36,414 tracks). With those cures off it added 28 buffers,
and detailed routing ended with no violations. Run 1 read an IR drop of 8.5% at the partitions,
where the analysis puts each partition's 40 mW on its M5 pin straps at its middle row. M6 and M7
straps every 5.4 um and the widest M8 and M9 straps every 6.25 um brought it to 2.9 to 3.0%, while
the grid away from the partitions reads about 0.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1 (top-5)
     - Final layout (top-6)
   * - Setup WNS, routed / sign-off
     - +34 / +31.7 ps
     - +26 / +28.9 ps
   * - Hold WNS, routed / sign-off
     - +10.5 / +11.3 ps
     - +8.3 / +8.6 ps
   * - Global route overflow
     - 81
     - 49
   * - Cells, cell area
     - 43,537, 6,363 um2
     - 53,146, 7,131 um2
   * - IR drop VDD / VSS
     - 8.49% / 8.29%
     - 2.93% / 3.00%
   * - Sign-off verdict
     - FAIL: gatesim, structure, crossings, ir, levels, record
     - FAIL: ir, drc, clocks

Run 1 also failed on constant ``cmd_op`` outputs of the odd channels and on unlisted crossings
(both now listed in the sign-off configuration), on gate-level runs that stopped on assertions
from a random start (mended in the RTL since), on a stale partition run and on the missing
record row. Run 3, from its report::

    FAIL  ir           fail drop/VDD: 2.9296 % (at most 2.2), 20.5 mV at u_part_nw (52.116, 262.102)
                       fail drop/VSS: 2.9987 % (at most 2.2), 21 mV at u_part_sw (51.924, 87.661)
    FAIL  drc          fail rule/M7.W.2: 124 of 'Max. horizontal width of M7 : 640nm'
    FAIL  clocks       fail slew/func/TT: 60.428 ps (at most 60), 5 of 8360 pins over
    SIGNOFF FAIL srp_top (not signed off): 26 passed; failed: ir, drc, clocks

Open
----

The three failures stand in the pending list. The M7 straps must go back to 0.64 um or less, the
tree needs a tighter slew aim, and the drop needs wider partition supply straps or a wide top M6
pair over each partition's middle row, or bumps closer over the partitions. None of these was run.
Flat timing across both levels was not run here. DRC ran on 238 of 1,190 windows.
