srp_part: first synthesis and placement
=======================================

The partition was synthesized at ``LANES = 64`` from the RTL of commit 46f66c4 and taken through
floorplan, grid, scan swap, first global placement and stitch, global placement, repair and
legalization (``make srp_part-ci``). Placed timing is at the slow corner with ideal clocks,
placement parasitics, 5% derates and 33 ps of setup uncertainty.

Cell count
----------

Synthesis gave 13,780 cells, 5,401 of them registers and 8 the LLR buffer macros, in
2,332 um2 of cells. The plan's estimate was 24,000 cells and 3,400 um2, so the partition is
smaller than planned, and 64 lanes is already the largest setting. Its size was corrected, not
padded. The scan swap adds 394 um2 (SDFH against DFFHQN), so the floorplan holds 2,726 um2 of
cells and 5,618 um2 of macros. The top's synthesis log, read at the same time, gave 27,910 cells
with 8,243 registers, the partitions and banks counted as boxes.

Size
----

The pins set the height: 523 pins at every third M4 track (0.144 um) need 75.2 um beside the
lane array, above the 84 um macro block. At 1:1.6 the smallest die that holds them is
101.52 x 162.43 um, with a core of 99.79 x 160.11 um. That is 53.0% utilization at the floorplan,
so the plan's 103 x 165 um became 101.52 x 162.43 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run
   * - Cells after synthesis
     - 24,000
     - 13,780
   * - Cell area at the floorplan (um2)
     - 3,400
     - 2,726
   * - Die (um)
     - 103 x 165
     - 101.52 x 162.43
   * - Utilization at the floorplan
     - 53%
     - 53.0%
   * - Cells after placement (no taps)
     - 
     - 15,624 (2,987 um2)
   * - Setup WNS / TNS, slow corner
     - 
     - +112 ps / 0
   * - Hold WNS, ideal clocks
     - 
     - +0.5 ps
   * - Global route overflow
     - 
     - 64 tracks on 62 gcell edges

Findings
--------

The worst setup paths end at the LLR output slice (``u_llr_buffer.u_llr_slice.out_data``, +112 ps)
and at the macros' chip enables (+125 ps); none needs an RTL change at this stage.

The first run put a soft placement blockage over the strip east of the macro block. The
timing-driven placer and the port buffers still put cells there, so the strip now has a hard
blockage and no rows. The taps that the rows there had stood under the blockage and stopped
legalization (DPL-0033), so the tap step removes those rows.

The overflow sits at the north mouth of the east read-modify-write channel, on M3, where the
placer packed the channel's logic against the opening (the tightest area is 109% of what
detailed routing can fill, and 0.5% of the die is above 100%). It is left for the routing run.

The placer also left the north-west quarter nearly empty and pulled the lane logic towards the
pins, so the read data of the south macro row travels up to 60 um to its registers. Timing
does not suffer yet.

Not run: clock tree, routing, extraction. Hold is not meaningful before the tree.
