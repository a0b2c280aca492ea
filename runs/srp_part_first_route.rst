srp_part: macro spacing and the first route
===========================================

The partition was taken on from the tree through global and detailed routing
(``make srp_part-report-route``), from the RTL of commit 60e2889. The first route left 10
violations, all between macros: the flipped north row stood 0.024 um above the south row, and
columns B and C stood 0.020 um apart, where their M4 obstructions, being wide metal, want
0.072 um (the M4 spacing table). Eight were M4 spacing and two corner spacing, at
y = 43.104 to 43.128 um and at x = 46.312 to 46.332 um.

The macro placement now keeps 0.072 um between the rows and between the back-to-back columns.
The north row still stands half an M4 pitch off the south row's track grid, so that its flipped
pins fall on tracks, and the pin group still fits beside the lane array (86.22 to 161.39 um on a
162.43 um edge). The floorplan check now wants a middle gap of 0.072 to 0.15 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Routed
   * - Setup WNS, slow corner
     - +88 ps
     - +49 ps
     - +63 ps
   * - Hold WNS, fast corner
     - 
     - +10 ps
     - +8.6 ps
   * - Global-route overflow (tracks)
     - 21
     - 80
     - 
   * - Router violations
     - 
     - 
     - 0 (10 before the spacing fix)
   * - Cells (no taps or fill)
     - 15,671
     - 18,292
     - 19,288
   * - clk latency and skew
     - 
     - 326 to 338 ps, 12.5 ps
     - 

Placed and tree timing use placement parasitics; routed timing uses parasitics extracted by the
router's own rules, at both corners with the SDC's 5% derates and 33 ps of setup uncertainty.
Placed hold is not meaningful before the tree. Not run: the final stage (fill, GDS), the sign-off
command's own extraction and timing, IR drop and the decks.
