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
     - The ECO of release 1.1. Five 1.0 cells still move by one site, in the repair at
       placement: sign-off's frozen check fails on them (signoff/pending).
   * - eco-8
     - As eco-7, with the 1.0 cells also locked around the repair at placement
     - -10.4, hold -1.0
     - One net left open; not kept.
   * - eco-9
     - As eco-7, with the five cells put back after the repair at placement and the new cells
       legalized round them
     - -38.7, hold +1.5
     - 28 nets left open; not kept.

Three different ways of keeping the last five 1.0 cells in place (eco-6, eco-8 and eco-9) each
cost the repair its room and left nets open, so the miss stands in signoff/pending with its
figure: five cells one site (0.054 um) from their 1.0 places, hold17992, hold18004, hold19855,
rebuffer10756 and remap16594.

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

A whole sign-off run of the ECO configuration on the layout of eco-7 (the run that wrote its row
of runs/signoff.csv) passed 27 checks: setup +9.1 ps and hold +8.7 ps, DRC and LVS, equivalence
of the final netlist with the resynthesized patched RTL, the bench and gate-level runs, coverage
and the mutants. The frozen check stayed open on the five moved cells, and the goal on cells
moved failed on them (both in signoff/pending). Its levels check failed only because the
partition's GDS in that build folder had not been judged by a partition run of its own. The
frozen figures were: 1,189 cells added, 171 removed, 0 resized, 5 moved and 3,031 nets
rerouted. The figures of record are the clean run's (README.rst).

.. figure:: eco_channel.png

   The channel between the east partitions and the spine (x 100 to 340 um, y 130 to 220 um) of
   the ECO of eco-7, drawn from its DEF by ``make srp_top_eco-picture``. The cones sit in the
   spine below and between the bank columns, the weight and decision registers at the east end
   of the channel.

What is not checked here
------------------------

The change plan asks for the congestion map to be read after the new cells are placed. The
overflow figures above come from the router's log; no congestion picture of the ECO was drawn.
The goals on cells added, removed and moved and nets rerouted in the ECO's sign-off
configuration were set after the first sign-off run of the ECO (eco-5), not before it.
