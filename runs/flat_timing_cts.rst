Flat timing and budgets before the top is routed
================================================

These are the first runs of the flat checks (``make flat-timing check-budgets
check-top-floorplan`` with ``scripts/timing.mk``). The top's own netlist is
linked with four copies of the routed partition, and each copy gets the
partition's SPEF by its instance path. The top has not been routed yet, so its
parasitics are the placement estimate, priced by the kit's extraction rules.
The partition's are the flow's own SPEF of its final database. All figures below rest
on that estimate and on the typical-only SRAM views (10% derate), so they are
estimates.

Run 1 read the top's placed database with ideal clocks in both levels, since
the top had no tree yet. Run 2 read the top after its clock tree step, with
every clock propagated and the budgets counted from the mean register arrival
of each level.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Run 1 (top placed, ideal clocks)
     - Run 2 (top after its tree)
   * - func, SS, setup WNS / TNS
     - -88.2 / -106.4 ps
     - +39.5 / 0 ps
   * - func, SS, hold WNS
     - +32.7 ps
     - +28.4 ps
   * - func, FF, hold WNS / TNS
     - -4.4 / -22.4 ps
     - +1.4 / 0 ps
   * - shift, SS, setup WNS
     - +866.6 ps
     - +865.6 ps
   * - shift, SS, hold WNS
     - +32.7 ps
     - +28.4 ps
   * - shift, FF, hold WNS
     - -4.4 ps
     - +1.4 ps
   * - Unlinked instances, unannotated loaded nets
     - 0, 0
     - 0, 0

In run 1 the hold misses at FF were the fill data into bank 0 and bank 4
(``wd_in``), which the top's hold repair had not yet seen. The endpoints of the
setup miss of run 1 were not kept. In run 2 the worst setup endpoint is the
weight register of ``g_part[1].u_sched`` (+39.5 ps), and the worst hold at FF
is a scan input of ``u_part_nw`` (``u_llr_slice.place_data[1][111]/SI``,
+1.4 ps), on the path from the top's ``scan_in[6]`` pin. Ten tie-cell nets have
no estimate and are counted apart, since they never switch.

The worst path through each partition's pins in run 2:

.. list-table::
   :header-rows: 1

   * - Copy
     - Setup, func SS
     - Hold, func FF
   * - ``u_part_nw``
     - +375 ps, ``scan_in[4]`` to a scan input
     - +1 ps, ``scan_in[6]`` to a scan input
   * - ``u_part_sw``
     - +227 ps, ``scan_in[8]`` to a scan input
     - +45 ps, ``agg_data[115]``
   * - ``u_part_ne``
     - +297 ps, ``scan_in[13]`` to a scan input
     - +35 ps, ``scan_in[12]`` to a scan input
   * - ``u_part_se``
     - +132 ps, ``scan_in[17]`` to a scan input
     - +31 ps, ``agg_data[51]``

Budgets
-------

Each cell gives the worst slack against the budget in run 2, func mode at SS,
as partition side / top side in ps. The partition side has the period less the
outside share and the 33 ps uncertainty, and the top's side the outside share.
The boundary net's wire counts to the top.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (inside / outside)
     - ``u_part_nw``
     - ``u_part_sw``
     - ``u_part_ne``
     - ``u_part_se``
   * - sense
     - 578 / 500
     - +242 / +9
     - +247 / +76
     - +247 / +3
     - +235 / **-14**
   * - aggressor
     - 578 / 500
     - +341 / +242
     - +344 / +246
     - +344 / +172
     - +347 / +253
   * - pass
     - 578 / 500
     - +350 / +215
     - +355 / +312
     - +345 / +206
     - +360 / +285
   * - llr
     - 578 / 500
     - +172 / +224
     - +165 / +184
     - +174 / +222
     - +170 / +199
   * - reset
     - 578 / 500
     - +401 / +286
     - +401 / +272
     - +400 / +283
     - +401 / +279
   * - ring
     - 2,967 / 7,000
     - +2,633 / +6,538
     - +2,630 / +6,484
     - +2,626 / +6,586
     - +2,623 / +6,418
   * - ring reset
     - 5,467 / 4,500
     - +5,355 / +4,232
     - +5,346 / +4,265
     - +5,362 / +4,280
     - +5,359 / +4,322
   * - scan (clk)
     - 245 / 833
     - +71 / +246
     - +60 / +117
     - +50 / +205
     - +50 / +18
   * - scan (ring_clk)
     - 2,467 / 7,500
     - +2,299 / +3,405
     - +2,288 / +3,251
     - +2,260 / +3,344
     - +2,281 / +3,099

Every group holds in shift mode. The check fails in func mode on one port:
the top's side of ``u_part_se/sense0_data[12]`` reaches the partition's input
buffer 514 ps after the top's mean clock arrival, 14 ps over its 500 ps. The
path starts at the read pointer of the top's skid slice
``g_part[3].g_stream[0].u_part_skid``, which is clocked 36 ps after that mean
and drives 32 data selects through two buffers (fanouts 33 and 27) before the
AO32 output select. The sense slices of ``u_part_nw`` and ``u_part_ne`` keep
only 9 and 3 ps. The flat path itself holds with 426 ps, because the
partition's side has 235 ps to spare. The fix belongs to the top's slice
(a split fanout of the read pointer or the slice's clock arrival), not to the
budgets.

The partitions' registers are clocked 40 to 48 ps after the top's (mean clk
arrival 438.3 ps in the top, 478.6 to 486.0 ps in the copies). That skew
between the levels comes on top of each level's own budget, in favour of paths
into a partition and against paths out of it.

The aggressor read (finding R12 of the design review) holds from every bank.
From each bank to the partition's select register (edge 2 to 3) the least
slack is +224 ps for ``u_part_nw`` (bank 7, its farthest at 366 um from its
``agg_data`` pins by Manhattan distance), +332 for ``u_part_sw``, +210 for
``u_part_ne`` and +272 for ``u_part_se``. From the select register through
``agg_data`` to the aggressor input register (edge 3 to 4), it is +651 to
+712 ps.

Top floorplan
-------------

``check_top_floorplan.tcl`` passes on the top's database after its tree: the
die is 340 by 350 um (0.971), the partitions are 2x2 with the west pair R0 and
the east pair MY, both north to south channels are 12.000 um, the banks form
two columns of four facing a 50.24 um crossbar channel, 328 pins are on the
west edge, 1,120 on the east and 219 on the north, and the flow routes signals
to M7. Cells and macros fill 72.4% of the core, and the cells alone 16.4% of
the area that the macros leave.

Checks on bad inputs
--------------------

``make check-cases-timing`` saw each check fail: a missing SPEF, a partition
instance whose module no netlist defines, a partition SPEF without its first
hundred nets (400 loaded nets unannotated), 600 ps of setup uncertainty
(-527.5 ps), a partition copy at twice its late cell delay (budget misses on
the partition side of ``u_part_sw`` only), and a damaged copy of the top's
database (``u_part_ne`` unmirrored, a 22 um channel, ``llr0_valid`` on the
west edge).

Not checked
-----------

The routed top was not yet available, so no figure here uses extracted top
parasitics, and the top's hold repair after routing is not in them. Setup at
FF was not reported. Budget splits are taken on setup paths only.
