Release 1.1 ECO: the stall give-up on the 1.0 top
=================================================

Release 1.1 adds the stall row to the pass scheduler (Interface, Decisions). It is made as an
ECO on the final database of the 1.0 top (``make srp_top_eco``, flow/srp_top_eco/), from the
RTL patch eco/rtl.patch. Every run below starts from the same 1.0 database and the same logic
edits, and differs only in where the new cells go and how they are repaired and routed. The
slack figures are the router's own on extracted parasitics at the slow corner after its last
repair, except where a sign-off run is named.

The logic edits
---------------

The patched RTL synthesizes with the 1.0 settings to 31,554 cells and 8,425 registers (1.0:
31,033 and 8,360). The equivalence check of the 1.0 against the patched synthesized netlist
(``make srp_top_eco-diff``), with the 65 new registers padded into the 1.0 netlist so the rest
pair by name, compared all 20,038 points and found 98 that differ: the 65 new registers and 33
changed ones (``dec_code[1]``, ``pass_count``, ``nbr_used``, ``limit_reached`` and ``accepts``
of each partition, and bit 4 of the ring node's read data). Their fan-in cones in the patched
netlist hold 789 cells, which ``eco_netlist.py`` and ``eco_edits.tcl`` copy into the database
by register name. The old cones' 171 gates drive nothing once the D pins take the new cones and
are removed. The 64 ``last_weight`` flops and ``STALL_STOP`` are scan flops from the start. The
weight copies go into chains 0, 1 and 2 (22, 21 and 21) in nearest-neighbour runs behind the
nearest chain flop, and ``STALL_STOP`` into chain 1 behind ``PASS_LIMIT``, which gives 2773 flops
on each of the three chains.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - Run
     - Placement and repair
     - Setup, ps
     - Finding
   * - eco-1
     - Cones at the weight registers in the channel between the east partitions, as the change
       plan puts them; each cell at the mean of the cells it is wired to
     - -1094 (timed afterwards from the database)
     - Wires of single-fanout nets 1 um apart carried 6 to 12 fF. The incremental global route
       saw the loaded wires fill the gcells past the adjusted capacity (GRT-1276, 12,505
       tracks over) and sent the new nets round free tracks, with 806 tracks of overflow left.
       The router's in-session slack figures of this and the next run were read on
       parasitics estimated from the placement and are not used.
   * - eco-2
     - Cones pulled only by cells west of the east partitions (x < 236 um), beside the
       codeword registers in the spine
     - -546
     - The 16 weight bits of each partition now cross 140 um of channel on one repair buffer,
       420 ps before the first compare gate. 1,115 tracks of overflow.
   * - eco-3
     - As eco-1, with the incremental route counting every track (layer adjustment 0)
     - -699
     - Overflow fell to 56 tracks. The path is now threshold (spine), compare (east), and the
       codeword registers (spine) again, with the compare's tail spread along the channel.
   * - eco-4 (A)
     - As eco-3, with slew, load and setup repair of the new cells at placement (1.0 cells
       and nets held)
     - -115
     - The placed repair reached -44 ps, and routing through the channel took the rest.
   * - eco-5 (B)
     - As eco-2, with the track count of eco-3 and the repair of eco-4
     - +6.0, hold +8.7
     - Closes. Sign-off's frozen check found nine 1.0 cells moved by one site (0.054 to 0.108
       um), all by the repairs' own legalization.
   * - eco-6
     - As eco-5, with the 1.0 cells locked through every step
     - -36, hold -1.2
     - Locked through the router's session, the repairs had no room and ten nets were left
       open (RCX-0570); not kept.
   * - eco-7
     - As eco-5, with the 1.0 cells locked around the repair on extracted parasitics
     - +5.8, hold +8.7
     - The ECO of clean-2. Five 1.0 cells still move by one site, in the repair at
       placement, and sign-off's frozen check failed on them.
   * - eco-8
     - As eco-7, with the 1.0 cells also locked around the repair at placement
     - -10.4, hold -1.0
     - One net left open; not kept.
   * - eco-9
     - As eco-7, with the five cells put back after the repair at placement and the new cells
       legalized round them
     - -38.7, hold +1.5
     - 28 nets left open; not kept.
   * - eco-10
     - As eco-7, and after its last repair the 1.0 cells that stand off their places go back,
       the new cells that they overlap are legalized round them with every 1.0 cell locked, and
       the nets of both are routed and repaired once more
     - +5.8, hold +8.7
     - The ECO of release 1.1. No 1.0 cell moves.
   * - eco-11
     - As eco-10, with the new leaves on a copy of the branch buffer above them, hung from
       that buffer's input net, and the copy's net under the trunk's wide rule
     - -103 after one round
     - 162 routing violations after the first route; not converging, stopped.
   * - eco-12
     - As eco-11, the copy's net without the wide rule
     - none
     - The first route had not ended after 20 minutes, with over 100 violations; stopped.
   * - eco-13
     - As eco-12, with the copy placed among the leaves it drives
     - +5.9, hold +8.7
     - Closes, but moves the clock of 855 1.0 registers by 9 to 18 ps (see below); not kept.
   * - eco-14
     - eco-10's layout, with the branch net above the new leaves of partitions 0, 2 and 3
       routed again on its own
     - +5.8, hold +8.7
     - The router tapered 207 um of its wire and the shift below grew to 21 ps; not kept.

Three ways of keeping the last five 1.0 cells in place during the repairs (eco-6, eco-8 and
eco-9) each cost the repair its room and left nets open. The five moves were all local: a
repair buffer or an upsized cone gate one site wider than the gap next to it (load_slew20194, a
BUFx3, in a gap of five sites beside remap16594, for example). eco-10 lets the repair at
placement have that room and puts the 1.0 cells back at the end, with only the new cells
moving round them (``restore.tcl``). In eco-10 that took three new cells, by 0.05 to 2.8 um,
and the route of their nets cost 2.3 ps of setup, which the last repair round won back::

    eco: 5 1.0 cells stand off their 1.0 places
    eco: new cell load_slew20194 moves from 312282 173880 to 312552 172800
    eco: routed the changed nets: overflow 0.0 edges 0 violations 0 setup 3.535 hold 8.673
    [INFO RCX-0911] Round 1 kept: setup slack 5.806, total 0.000, hold slack 8.673

The whole sign-off run of eco-10 in the development folder (``--out build/signoff_eco_dev``)
passed frozen with no pending row and measured 1,227 cells added, 171 removed, 0 moved and
3,106 nets rerouted, within the goals; setup +9.1 ps and hold +8.7 ps as in eco-7. The clean
run clean-4 built the same layout, byte for byte, and its sign-off of the ECO configuration
passed with the same figures (runs/clean_signoff_1_1.rst).

The change plan puts the new logic at the east edge, where the weight and decision registers
are. That channel, 12 um high between the east partitions, could not take it: eco-1, eco-3 and
eco-4 placed the cones there and missed by 115 ps at best. The cones now sit in the spine beside
the pass count, neighbor flag, limit and accept registers that most of them feed, and the
``last_weight`` copies with them. Each partition's new flops hang from a leaf buffer of their
own, a copy of the pass count's leaf on that leaf's parent, so that no 1.0 leaf gains a load
(review finding E3). The weight registers' leaf and the syndrome port registers on it are
untouched, but the new flops are matched to the spine's leaf rather than to the weight
registers' one.

Sign-off of eco-7
-----------------

This section is the record of eco-7, the ECO of clean-2.

A whole sign-off run of the ECO configuration on the layout of eco-7 (the run that wrote its row
of runs/signoff.csv) passed 27 checks: setup +9.1 ps and hold +8.7 ps, DRC and LVS, equivalence
of the final netlist with the resynthesized patched RTL, the bench and gate-level runs, coverage
and the mutants. The frozen check stayed open on the five moved cells, and the goal on cells
moved failed on them (both in signoff/pending). Its levels check failed only because the
partition's GDS in that build folder had not been judged by a partition run of its own. The
frozen figures were: 1,189 cells added, 171 removed, 0 resized, 5 moved and 3,031 nets
rerouted. The figures of record are the clean run's (runs/releases.rst, Release 1.1).

.. figure:: eco_channel.png

   The channel between the east partitions and the spine (x 100 to 340 um, y 130 to 220 um) of
   the ECO of eco-10 as the clean run clean-4 built it (its final DEF is byte for byte eco-10's),
   drawn from that DEF by ``make srp_top_eco-picture``. The cones sit in the spine below and
   between the bank columns, the weight and decision registers at the east end of the channel.

Congestion at placement
-----------------------

The change plan asks for the channel's congestion map after the new cells are placed and before
routing. The incremental route of the ECO sees the 1.0 wires already in the gcells and reports
only what it adds, so ``make srp_top_eco-congestion`` routes each placement afresh in a scratch
session, with every signal and clock wire taken off and the 1.0 route's layers and adjustment
(0.25), and bins the overflow by region and 10 um tile (flow/srp_top_eco/congestion_map.py). The
three placements are the 1.0 top, the cones in the spine (the ECO's 6_0_repaired database) and
a trial with the cones beside the weight registers in the east channel
(``make srp_top_eco-channel-trial``, the placement of eco-3 and eco-4 run to the same stage).
The whole map is eco_congestion_1_1.txt; these are its summary lines:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow, tracks (edges)
     - East channel
     - Spine
     - Tightest area
   * - 1.0
     - 39 (39)
     - 1
     - 38
     - 104% at (226, 250) um, spine
   * - cones in the spine
     - 22 (22)
     - 1
     - 21
     - 109% at (167, 169) um, spine
   * - cones in the east channel
     - 24 (24)
     - 14
     - 10
     - 114% at (304, 178) um, east channel

With the cones in the channel, 14 tracks overflow in the tiles between x 300 and 320 um, where
the 1.0 layout has one, and the legalizer moved cells up to 22.9 um for want of room
(DPL-9537). The channel cannot take the new logic, and the spine placement adds no overflow to
it. The spine's own overflow is of the same size as 1.0's. The trial missed setup by 44 ps at
placement, against the 1.0-path estimate of -27 ps in the spine placement.

Clock of the branch above the new leaves
----------------------------------------

The new leaves of partitions 0, 2 and 3 hang from clknet_9_4__f_clk, the branch net above the
pass count's leaves, and that of partition 1 from clknet_9_10__f_clk. A branch net whose pins
change is routed again by the ECO, and the router kept the trunk's wide rule on little of
clknet_9_4__f_clk: 330 of its segments are tapered against 121 in 1.0, and its coupling rose
from 2.9 fF to 14.0 fF (flat SPEF of clean-2). The 22 leaves below it are clocked later, so 469
1.0 registers (stream and east skid registers of partitions 1 and 3, and parts of every
scheduler) moved by 14 to 18 ps at SS, against under 5 ps for every other register. The ECO's
repair and sign-off time the design with these clocks, and the syndrome and decision registers
moved by 1.5 ps at most. The mean arrival of the top's registers, from which the port delays
count, moved by 1.4 ps (doc/integration.rst).

eco-11 to eco-14 tried to keep the branch nets as they were, by hanging the leaves from a copy
of the branch buffer, and by routing the branch net again on its own. None kept the 1.0 clock:
the router could not hold the wide rule on a rerouted trunk net in the finished layout, and the
copy moved the shift up the tree to the net that it joined. eco-10 stands as the ECO.

What is not checked here
------------------------

The goals on cells added, removed and moved and nets rerouted in the ECO's sign-off
configuration were set after the first sign-off run of the ECO (eco-5), not before it. The
congestion maps count gcell edges over capacity only; no picture of them was drawn. The clock
shifts above were measured in the router's session on its own extraction (eco-10 to eco-14) and
in flat timing on the clean run's SPEF (eco-7, the layout of clean-2).
