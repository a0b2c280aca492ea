Flat timing and budgets on the routed levels
============================================

This run reads both levels at their final stage: the top's netlist with four
copies of the partition, the top's own SPEF, and the partition's own SPEF for
each copy by its instance path. Every instance links, and every loaded net is
annotated, tie-cell nets included. Clocks are propagated in both levels. The
SRAMs have typical views only, so the figures are estimates for those paths.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - func, SS
     - **-5.0** / -9.5 ps
     - +28.4 / 0 ps
   * - func, FF
     - not reported
     - +2.1 / 0 ps
   * - shift, SS
     - +871.6 / 0 ps
     - +28.4 / 0 ps
   * - shift, FF
     - not reported
     - +2.1 / 0 ps

Setup fails at SS in functional mode on five endpoints, all of them weight
registers of the scheduler fed from the east-edge ``syn*_weight`` pins
(``g_part[2].u_sched.weight[0]`` at -5.0 ps, then ``g_part[0]`` and
``g_part[3]`` at -2.0 to 0 ps). The path is the pin, the port buffer and six
hold buffers into the register, 246 ps after the 722 ps input delay:

.. code-block:: text

    507.5  507.5   clock network delay (propagated)
    722.0 1229.5 v input external delay
     17.7 1247.2 v syn2_weight[0] (in)
     ...
   1475.6          data arrival time
    408.3 1519.3   clock network delay (propagated)
                -5.0   slack (VIOLATED)

The input delay counts from the register that the SDC takes as nearest the mean
clock arrival. Flat, that mean takes in the partitions' registers, which are
clocked 39 to 47 ps after the top's own (mean clk arrival 437.2 ps at the top,
476.0 to 484.3 ps in the copies). The SDC chose
``u_part_ne/u_lanes_high.join_class[41]`` at 470.3 ps, 33 ps later than the
top's own mean, and the weight register is clocked early, at 408 ps. Timed
alone, the top would count from its own mean, 33 ps earlier, so we expect this
miss only flat (the top alone was not timed here). It is left for the owners of the top's clock tree and
constraints: either the top's registers are balanced to the partitions'
insertion delay, or the six hold buffers on each weight bit are reduced.

The worst hold at FF is +2.1 ps, at a scan input of ``u_part_nw``
(``u_llr_buffer.u_llr_slice.place_data[1][111]/SI``), reached from the top's
``scan_in[6]`` pin. The worst path through each copy's pins:

.. list-table::
   :header-rows: 1

   * - Copy
     - Setup, func SS
     - Hold, func FF
   * - ``u_part_nw``
     - +298 ps, a scan flop to ``scan_out[4]``
     - +2 ps, ``scan_in[6]`` to a scan input
   * - ``u_part_sw``
     - +236 ps, ``scan_in[9]`` to a scan input
     - +41 ps, ``agg_data[115]``
   * - ``u_part_ne``
     - +287 ps, ``scan_in[13]`` to a scan input
     - +43 ps, ``scan_in[12]`` to a scan input
   * - ``u_part_se``
     - +131 ps, ``scan_in[18]`` to a scan input
     - +28 ps, ``agg_data[51]``

Budgets
-------

Worst slack against the budget in functional mode at SS, partition side / top
side, in ps. The partition side has the period less the outside share and the
33 ps uncertainty, and the top's side the outside share. The boundary net's
wire counts to the top, and each side counts from its own level's mean clock
arrival.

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
     - +244 / **-8**
     - +249 / +69
     - +247 / +4
     - +233 / **-26**
   * - aggressor
     - 578 / 500
     - +344 / +238
     - +345 / +251
     - +349 / +158
     - +349 / +254
   * - pass
     - 578 / 500
     - +352 / +212
     - +358 / +320
     - +348 / +208
     - +361 / +291
   * - llr
     - 578 / 500
     - +176 / +227
     - +168 / +186
     - +172 / +231
     - +170 / +213
   * - reset
     - 578 / 500
     - +399 / +289
     - +402 / +278
     - +400 / +288
     - +404 / +287
   * - ring
     - 2,967 / 7,000
     - +2,632 / +6,528
     - +2,629 / +6,498
     - +2,628 / +6,598
     - +2,623 / +6,432
   * - ring reset
     - 5,467 / 4,500
     - +5,355 / +4,233
     - +5,349 / +4,277
     - +5,361 / +4,275
     - +5,359 / +4,316
   * - scan (clk)
     - 245 / 833
     - +71 / +248
     - +58 / +123
     - +49 / +192
     - +52 / +13
   * - scan (ring_clk)
     - 2,467 / 7,500
     - +2,299 / +3,379
     - +2,280 / +3,269
     - +2,269 / +3,340
     - +2,282 / +3,117

Every group holds in shift mode, with 3,900 ps or more on each side. The check
fails in functional mode on the top's side of two sense streams:
``u_part_nw/sense0_data[23]`` by 8 ps and ``u_part_se/sense0_data[26]`` by
26 ps (it was -14 ps on ``sense0_data[12]`` before routing). Both start at the
read pointer of the top's skid slice for that stream. In
``g_part[3].g_stream[0].u_part_skid`` that register is clocked 39 ps after the
top's mean and drives the 32 data selects through two buffers with fanouts of
33 and 27, 483 ps from its clock to the AO32 select that drives the pin. The
partition's side has 233 ps to spare, so the flat path holds, but the budget
does not. Splitting the read pointer's fanout in the slice, or clocking it no
later than the mean, is the top's fix. The budgets need no change.

No pin went untimed except ``agg_req_addr[2:0]`` of each copy, which the top
does not read, since the bank of a request is given by the rotation.

The aggressor read (design review finding R12) holds from every bank. From
each bank to the partition's select register (edge 2 to 3) the least slack is
+252 ps for ``u_part_nw``, whose farthest bank is bank 7 at 366 um Manhattan
distance from its ``agg_data`` pins, +350 ps for ``u_part_sw``, +209 ps for
``u_part_ne`` and +287 ps for ``u_part_se``. From the select register through
``agg_data`` to the aggressor input register (edge 3 to 4) it is +635 to
+715 ps.

Top floorplan
-------------

``check_top_floorplan.tcl`` passes on the top's final database, with the same
figures as after its tree (0.971 aspect, the partitions 2x2 in R0 and MY,
12.000 um channels, two bank columns of four facing a 50.24 um crossbar
channel, every pin on its edge). 46,247 nets are routed and none of them, nor
any pin, lies above M7. Cells and macros fill 72.6% of the core, and the cells
alone 16.8% of the area that the macros leave.

Checks on bad inputs
--------------------

``make check-cases-timing`` was run again on these inputs and saw every check
fail on its bad input, as before the top was routed.

Not checked
-----------

Setup at FF was not reported, and the budgets were split on setup paths only.
No figure here comes from the sign-off command.
