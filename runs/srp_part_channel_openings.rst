srp_part: channel openings and the first clock tree
===================================================

The first placement (see the first placement's record) left 64 tracks of global-route overflow,
and after a first clock tree and hold repair that grew to 386. Nearly all of it lay in and just
above the north opening of the east read-modify-write channel (x 60 to 80 um, y 70 to 90 um), on
M3 and M5. The placer had packed the channel's logic against the opening, through which every wire
of the channel's lanes leaves, so the vertical tracks there ran short.

Two changes were tried. Inclusive regions that kept each channel's read data, sense, class and
write registers (352 a channel) inside it made matters far worse: 18,172 tracks of overflow at
placement, 16.9% of the die above 100%, and 2 ps of setup slack. They were dropped. A soft
placement blockage over the top 12 um of each channel cured the overflow, and that is what the
macro placement script now does. The floorplan check holds both openings to it.

The clock tree is built with a skew limit of 30 ps, since port registers must stay
within 30 ps of the mean arrival. Without it the tree builder spent 170 ps of skew on slack
(latency 203 to 372 ps). The constraints are read again after the tree, so that port budgets
count from the mean arrival, and timing is then repaired with a hold margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Regions
     - Opening blockages
   * - Overflow after placement (tracks)
     - 112
     - 18,172
     - 6
   * - Setup WNS after placement, slow corner
     - +110 ps
     - +2 ps
     - +128 ps
   * - Overflow after the tree and repair
     - 386
     - 21,370
     - 11
   * - Setup WNS after the tree, slow corner
     - +73 ps
     - +6 ps
     - +9 ps
   * - Hold WNS after the tree, fast corner
     - +10 ps
     - +10 ps
     - +10 ps
   * - clk latency and skew
     - 307 to 314 ps, 7 ps
     - 
     - 
   * - Cells after the tree and repair (no taps)
     - 17,895
     - 
     - 18,838

After the tree the worst setup path runs from the ``scan_en`` port to the ring node's scan enables
(+9 ps). It is a crossing from clk to ring_clk under the 1,111 ps bound, and its input delay counts
from the tree's mean arrival (392 ps) while the bound ignores the capture clock. Sign-off holds
``scan_en`` constant in both modes, so the path is timed only in the flow. The worst path inside
clk runs from the working table (``u_registers.entries``) through the correction select and the
saturating adder to ``u_lanes_high.llr`` (+87 ps).

Hold repair added 2,337 buffers (2.1% of area), mostly on the scan chains' SI pins and the port
paths. Not run: routing, extraction, the fast-corner setup and the sign-off command's timing.

Picture
-------

``srp_part_placed.png`` is the placed DEF of this run, drawn by ``make srp_part-picture
PICTURE_PNG=runs/srp_part_placed.png PICTURE_WIDTH=480``. The macro columns fill the south-west,
with the hatched strip east of them and the blocked channel openings above the channels' logic.
The north-west quarter stays nearly empty: the placer pulls the lane array and the output buffer
towards the pins on the east edge.
