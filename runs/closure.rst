Closure of the top: drop, M7 width, clock slew, hold buffers and budgets
=========================================================================

The top failed sign-off in run top-6 on its static drop (2.93% VDD, 3.00% VSS against 2.2%), on
124 DRC markers of M7's width rule and on clock slew at TT (60.4 ps on 5 pins). It also carried
about 14,000 hold buffers, and the top's side of two sense-stream budgets missed by 8 and 26 ps
in flat timing. Both levels were rebuilt from the RTL of ca3802e on a new machine, and each fix
below was judged on the routed top before the clean run (runs/clean_signoff.rst). The layouts
build in about two minutes a level at eight threads, so each try was taken through routing.

Drop
----

A sign-off drop run on the first routed top of this series (run top-7, ``--only ir`` in its own
output folder) read 3.05% on VDD. Its voltage map shows where the current enters: the analysis gives each
partition's whole power (40 mW) to one node on each of its M5 supply pin straps, at the straps'
middle row (y = 87.670 and 262.102 um), and from there the current runs along the 0.12 um strap
to the nearest M6 strap of the top, 2.3 and 3.1 um away::

    M5,52.0870,259.0150,M5,52.1160,262.1020,1.259e-03
    M5,52.0870,264.4150,M5,52.1160,262.1020,1.587e-03

At 0.463 ohm a square, 2.3 um of 0.12 um M5 is 8.9 ohm, which at 1.6 mA is 14 mV of the 21.
The top's grid elsewhere read about 0.2%. Two changes address that run of M5:

- The top's M6 straps move to a 5.451 um pitch at offset 2.059, so that a VSS and a VDD strap lie
  0.336 um either side of both middle rows, which are 174.432 um (32 pitches) apart.
- The partition's M5 supply straps are 0.216 um wide instead of 0.12, the next width the rules
  allow, which shortens the same run in resistance by 1.8. The partition still routes with no
  violation and its own drop is 0.19%.

The top's M7 straps went back to 0.544 um in the same step (M7.W.2 allows 0.64 um).

A drop probe (flow/srp_top/ir_probe.tcl, ``make srp_top-ir-probe``) runs the same analysis in
OpenROAD from the DEF, with the kit's resistances, the macros at their estimated powers and the
bump points under the pads. It reads lower than sign-off, since it takes the cells' power
without the workload's activity, but ranks the grids the same way.

.. list-table::
   :header-rows: 1

   * - Grid
     - Probe VDD / VSS
     - Sign-off VDD / VSS
   * - top-6 grid (M6 every 5.4 um, 0.12 um partition straps)
     - 2.62% / 2.62%
     - 3.05% / not run
   * - M6 pitch 5.451 um
     - 1.22% / 0.91%
     - not run
   * - and 0.216 um partition straps
     - 0.87% / 0.85%
     - 1.26% / 1.41% (run top-8)

Review finding R10 asked for the drop fed at single points as well as at the pads. On the final
grid the probe reads the same at one point a pad (49 VDD and 42 VSS points) as at the points
under the pads (735 and 420): 0.87% and 0.85%. The worst node is the partitions' feed row in
both, and the source points are far enough from it that their number no longer counts.

DRC
---

With the M7 straps at 0.544 um, M7.W.2 passed. The first whole run on the new grid (top-8) failed
on crossings (the resets had no entry for shift mode, where scan_en is now timed) and on 2,432
markers of M4.W.3 (an M4 shape 0.096 um tall under 0.481 um wide)::

    FAIL  drc          3 of 4 items passed, 1273 s
            fail rule/M4.W.3: 2027 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (336.77, 185.18) in srp_top ...
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128

Every marker lies on one of the partitions' LLR buffer SRAMs: they are the M4 pads of the
partition's V4 vias on the SRAMs' 0.096 um supply stripes. Sign-off of the partition takes the
SRAMs as their LEF pins, so the pads merge with the stripes there and pass. At the top the
partition comes in as a GDS whose SRAM cells are empty, and the pads stand alone. One row of
cuts (``-max_rows 1``) left the pad 0.096 um tall and was taken back. The partition's GDS now
carries the SRAMs' supply pin shapes in their cells (flow/common/macro_pins.py), as their own
layout would.

Drawn with their signal pins too, the next run (top-9) failed on 188 markers of M4.S.2 (40 nm
horizontal spacing)::

    fail rule/M4.S.2: 188 of 'Min. horizontal spacing between M4 : 40nm' at (320.26, 241.55)
    in srp_top, (320.29, 241.55) in srp_top, (320.26, 249.95) in srp_top and 185 more

The kit's SRAM abstracts put each signal pin 24 nm from the end of a supply stripe. Once the
stripe is layout and the router's wire lies on the pin, the pair is the design's own and is
judged. Leaving the signal pins out changed nothing, and stopping the stripes 0.5 um short of
their ends brought back 180 M4.W.3 markers at the partition straps that cross within 0.4 um of a
stripe's end. The stripes now stop 24 nm short of each end, 48 nm from the pins, and a DRC run of
the top on that GDS (``--only drc``, the same 238 windows) passed with no judged marker.

A first clean run on that GDS was stopped after the partition's sign-off, which failed LVS on
836 open nets (``wd_in[11]`` of an LLR buffer macro "with no placed shape does not reach" its
driver): once a macro's cell holds shapes, sign-off traces its pins in that layout instead of
its LEF. Every pin is now drawn, the supply stripes still 24 nm short, and the partition's LVS
and DRC passed again (``--only lvs,drc``).

Clock tree and hold buffers
---------------------------

``make srp_top-hold-table`` (flow/common/hold_table.tcl) groups the hold buffers of a stage by
the start and end of their paths, with the capture and launch clock arrivals at FF. On the first
tree of this series, with the hold margin of 30 ps that top-6 used, it read:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Buffers at the tree stage
     - Capture minus launch (ps, FF)
   * - top register to a register's scan input
     - 7,608
     - 3.2
   * - top register to bank input
     - 1,004
     - 49.5
   * - input port to top register
     - 692
     - 38.6
   * - partition output to top register
     - 187
     - 148.3 at the partition's pin (about 25 after its own latency)
   * - others
     - 17
     -

Repair stopped at its limit of 9,508 buffers, with 8,469 ends below margin. The scan hops are
clocked within 3 ps of each other, so the margin itself put four buffers on most of them. The
changes, each judged on the routed top:

- The margin after the tree is 10 ps, from the measured difference between the flow and
  sign-off (routed hold 0.6 ps better than sign-off's on the partition, 0.3 ps worse on the
  top) and flat timing's 4 to 6 ps.
- After global routing the repair padded every end that met hold narrowly: 1,381 buffers for 180
  ends, most of them 30 ps over once routed. Its margin is now just under 0 there (302 buffers),
  and the ECO stage after detailed routing (tools/eco.tcl) repairs on extracted parasitics to
  6 ps of hold and 5 ps of setup. On the final top it took hold from -2.4 to +8.7 ps with
  390 buffers, and setup from 36.6 to 36.5 ps.
- Banks are hung two levels ahead of their nearest leaf through a buffer of their own. On the
  leaf they came 50 ps after the registers that feed them, which with their 50 ps hold time
  cost about four buffers an input; one level up they still came 28 ps late.
- Each partition's clock pin takes buffers until its registers are within a few ps of the top's
  port registers at FF (flow/srp_top/partition_clocks.tcl). With the views written with their
  parasitics (below), the tree already places them within 4 to 26 ps, and two of the four take
  one buffer.

Hold buffers of the final top (``make srp_top-hold-table`` on 6_final):

.. list-table::
   :header-rows: 1

   * - Start to end
     - Buffers
     - Capture minus launch (ps, FF)
     - Cause
   * - top register to a register's scan input
     - 1,004
     - 19.7
     - chain hops between leaves about 20 ps apart, and the scan input's hold time
   * - input port to top register
     - 761
     - 41.5
     - the limits' minimum input delay of 0 from the mean arrival, with the edge registers on
       leaves about 40 ps after the mean
   * - top register to top register
     - 180
     - 30.5
     - skew between leaves
   * - top register to bank input
     - 120
     - -6.2
     - the banks' 50 ps hold time
   * - scan ports to registers and partition inputs
     - 13
     -
     - the limits' minimum input delay of 0

That is 2,078 hold buffers where top-6 had about 14,000 (9,465 at the tree and 4,492 after global
routing). Hanging the input registers one level up the tree was also tried: it took only 64
registers, left the count within run-to-run spread and cost 37 ps of setup, so it was dropped.

Clock slew
----------

The tree is built with a slew aim of 70 ps at SS (the builder aims at 4/5 of it), and a
``--only slack,clocks,electrical`` run on the routed top passed clock slew at every corner. The
south-east leaf that reached 60.4 ps in top-6 was not examined, since that layout was not kept.

Timing views
------------

The partition's timing views were written from an extraction that never reached the timer, so
the top was built and signed off against views without wires. Their median clock to output at
SS was 345.8 ps against 433.4 ps with the parasitics, and the clock latency in them was short by
as much. The views are now timed with the routed parasitics (``extract_parasitics -for_timing``).

Budgets
-------

On the first routed top of this series, ``make check-budgets`` failed on the top's side of the
sense streams of the south partitions, by 58 ps (``u_part_sw/sense0_data[12]``) and 48 ps
(``u_part_se/sense1_data[9]``), while the partition's side kept 244 to 250 ps. The top's side
starts at the skid slice's read pointer, which selects every data bit, and crosses up to 100 um
to the south partitions. The split moved once for all four placements: the sense streams get 55%
outside (611 ps) and 467 ps inside. After the partition was signed off again:

.. list-table::
   :header-rows: 1

   * - Sense group, slack against the budget (ps)
     - u_part_nw
     - u_part_sw
     - u_part_ne
     - u_part_se
   * - 45% outside, partition / top side
     - +244 / +85
     - +245 / -58
     - +250 / +79
     - +244 / -48
   * - 55% outside, partition / top side
     - +187 / +130
     - +187 / +157
     - +185 / +93
     - +189 / +136

Every other group passes in every placement, ``agg_data`` from the farthest bank included. Flat
timing now counts the top's port delays from the register that the top alone uses (the top
registers' mean), where the partitions' registers used to move that mean.

Not run
-------

No try of a slice placed closer to the south partitions was made, since the split has the
margin in all four placements.
