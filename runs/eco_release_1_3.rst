Release 1.3 ECO: first layouts of NBR_SKIP from spares
======================================================

Release 1.3 adds ``NBR_SKIP`` (Interface, Neighbor skip) as a metal-only ECO on the release
1.2 top: every 1.2 cell keeps its master and place, and the new logic is made of the top's spare
cells by changing pin connections only. The ECO script is flow/srp_top_eco/eco_edits.tcl, run
by flow/srp_top_eco/eco.tcl on a copy of the 1.2 top's final database (``make srp_top_eco``).
The layouts below are working builds on the 1.2 databases rebuilt from main, with the RTL patch
of 23078fe. e13-1 and e13-2 ran earlier drafts of the script, which differ from the committed one
in the steps that the table names, and e13-3 is the script of 9612cd8. None of them is signed
off, and the ECO is not closed. This record says where it stands
and why.

The patch
---------

The script builds each function from the nearest free spare of the kind it needs, taking a
register's QN where it serves and spending an inverter only where neither polarity of a signal
exists yet. AND functions are mapped as the cheapest tree of NANDs and NORs, and XOR and XNOR as
an AOI22 or a NOR with an AOI21. The twelve new registers (four skip requests and four 2-bit
neighbor command counts) are spare flops, which stay on their scan chains.

Spares used by function, for the first layouts (e13-3, from eco_spares.csv of the ECO stage,
kind and count):

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
   * - decode of 0x003 (``reg_valid`` and the address, node 0)
     - 6 NAND2, 5 NOR2
   * - read-back of 0x003 into the read data register, bits 11:0
     - 12 AOI21, 12 INV, 7 BUF (``access_3`` buffered every 40 um)
   * - neighbor command (from the decision register) and the 2-bit counts, four partitions
     - 4 NAND2, 16 NOR2, 16 INV, 8 AOI22, 8 flops
   * - skip request: bit, count match and the request register, four partitions
     - 8 NAND2, 8 NOR2, 5 INV, 8 AOI22, 4 flops
   * - waiting bit and the skip taken
     - 4 NAND2, 8 NOR2, 2 INV
   * - the fill pass seeing full-or-request
     - 6 NAND2, 4 NOR2, 8 INV
   * - ``pass_nbr``, ``u`` and the slot's wait cleared by a skip
     - 4 NAND2, 10 NOR2, 16 INV over the three
   * - copy of partition 1's ``fill_wait`` (every net of its output has wire on M6 and above)
     - 1 flop

In all 177 gates and 13 flops there. The release candidate e13-14 takes 172 gates and 14 flops
(the fourteenth holds node 0's decode of 0x003), against the goal of at most 184 of the 369 spare
gates and 20 of the 41 spare flops; runs/eco_spares_1_3.rst lists every one of them by name,
kind, function and distance. It changes the pins of 322 nets.

The ECO's sign-off configuration, signoff/srp_top_eco.toml, was written with its frozen table
and the change plan's goals, and its frozen check run on a stand-in layout (the 1.2 final passed
through the ECO's stages), before e13-1 was routed. The goal on rerouted nets was written as
their ratio to the patch's nets, whose count (322 for e13-14) was filled in from the script's
report afterwards. The goals that the sign-off command has no figure for, the spares used and the
decision outputs, became ``make check-eco-goals``.

Runs
----

Each run is the ECO stage on a copy of the 1.2 final database (6_final.odb of the top, rebuilt
from main in this session).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - e13-1
     - the edits, then the router's edit session with its detailed route held to M5 by the
       router's top layer
     - stopped in detailed routing: the router took every one of the 8,576 nets that have wire
       above M5 to route anew (0th iteration at 197,161 violations)
   * - e13-2
     - new nets held to M2 to M5 by their own layer range, every other net ``dont_touch``
     - 0 violations, but the session took out the fillers (176,464 cells became 49,136) and the
       touched nets were routed over M6 and M7 (264 nets with changed wire on M6 and above).
       Setup -1,373 ps at SS: the decode's last NOR2 drove ``access_3`` to 13 read-back gates
       over 91.9 fF, at a slew of 1,409 ps
   * - e13-3
     - every cell locked in place for the session and given its status back; no touched net with
       wire on M6 and above where the script finds another way (a register's other output, a
       copy flop, the buffer chain ahead of a long wire, an OR gate's output gated instead of its
       input, a NAND's inputs taking the clear); read-back spares set aside beside the read data
       registers before the schedulers take theirs, with ``access_3`` buffered
     - 0 router violations, global overflow 1,187 tracks on 386 edges; setup -2,729.5 ps and hold
       +8.97 ps at the router's own timing; 3 touched nets still carry wire on M6 and above
       (net6052 and net6061 at the ``pass_nbr`` NAND of partitions 2 and 3, net4871 at an OR
       gate of partition 3's fill pass)

At 9612cd8 the make target (``make srp_top_eco``) gave e13-3 exactly. Its frozen check in the
sign-off command (``signoff run signoff/srp_top_eco.toml --only frozen -D patch_nets=313``):

::

    FAIL  frozen       12 of 16 items passed, 94 s
            fail layer/M6: 365 changes: _00251_ (VIA56 new at 205.116 260.048), ...
            fail layer/M7: 267 changes: _00606_ (VIA67 new at 211.472 140.816), ...
            fail layer/V5: 350 changes: ...
            fail layer/V6: 267 changes: ...

with cells added, removed, resized and moved all 0 and 812 nets rerouted, against at most 344
(313 patch nets and a tenth). Base layers, pins, pin order, outline, ports, clock tree, M8, M9,
V7 to V9 and Pad are unchanged.

Runs after e13-3
----------------

e13-3 set the two faults to work on: the router moved other nets' wires, and setup missed by
2.7 ns on spares spread across the die. Each run below is one ECO stage on a copy of the 1.2
final database, with the script of the commit named, or a draft of the next one.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result (router's own timing at SS)
   * - e13-4
     - e13-3's edits, every other net's wire set FIXED for the route
     - 352 router violations left in the spine, setup -3,330 ps: with the old wires fixed, the
       greedy choice's long nets found no room
   * - e13-5
     - spares swapped over the whole change by the wire to the pins each joins (six rounds,
       15,500 um saved), wires fixed
     - 0 violations, global overflow 90, setup -1,775.8 ps; 17 nets changed on M6 and above,
       new nets among them, since their layer range held them only as far as the router could
   * - e13-6
     - as e13-5, only nets with wire on M6 and above fixed
     - 0 violations, setup -1,516.4 ps, 26 nets changed on M6 and above (a net whose wire
       reaches M6 only by a via counted as low; mended in the next script)
   * - e13-7
     - a register's tap taken at the buffered net nearest the reader (a flop's own output counts
       20 um further), 1.2 nets weighing three times in the swaps, unread gates freed, every
       changed net held to M2 to M5, wires fixed
     - setup -1,825.9 ps, 22 nets changed on M6 and above
   * - e13-8
     - the global layer range held to M5 as well
     - setup -2,308.0 ps, 9 nets changed on M6 and above
   * - e13-9
     - the router's top layer at M5, and swaps weighted by setup slack at placement
     - setup -1,227.9 ps; placement estimate -612 ps
   * - e13-10
     - slack weights that only grow from pass to pass (six passes)
     - setup -984.3 ps
   * - e13-11
     - NAND2 and NOR2 with both inputs on one net standing in for inverters, AOI22 for AOI21
     - setup -1,026.6 ps; only net6052 and net6061 changed on M6 and above
   * - e13-12
     - the decode split so that the write's tree is one gate ahead of the request register
       (7d8479f, the make target's result)
     - setup -979.0 ps, hold +8.97 ps, 0 violations; 174 gates and 13 flops, 323 patch nets;
       net6052 and net6061 changed on M6 and above

The make target ``srp_top_eco`` at 7d8479f gives e13-12 exactly. The runs after it were made in a
scratch clone of main, whose build folder links the 1.2 databases of main's.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result (router's own timing at SS)
   * - e13-13
     - node 0's decode of 0x003 kept in a register beside the access's address (``reg_skip``
       in the RTL patch, a spare flop on the D nets of ``reg_addr``), so the request and the
       read-back start from a flop
     - setup -873.0 ps, 0 violations; the sign-off command's equiv check passed on it
   * - e13-14
     - the write of 0x003 driven to the four request registers through a spare buffer
       (6a1e629, the make target's result)
     - setup -676.6 ps, hold +8.96 ps, tns -16.35 ns, 0 violations, global overflow 163;
       172 gates and 14 flops, 322 patch nets; net6052 and net6061 still change on M6 and V5;
       the equiv check passed
   * - e13-15
     - the read-back gates held beside the read data registers, 1.2 nets weighing five times in
       the swaps, one buffer of ``access_3`` for each 120 um
     - setup -1,219.3 ps, 295 router violations left (global overflow 435): the read-back gates
       crowd node 0
   * - e13-16
     - e13-14 with only the nets that have wire on M6 and above fixed
     - setup -665.9 ps, global overflow 298; the 11 ps gained do not pay for the other nets the
       router may then move, so the flow keeps every wire fixed
   * - e13-17
     - a skip takes the scheduler's soft-pass selects (``soft_select`` in the RTL: the pass index
       from the decision, ``pass_nbr`` from ``dec_nbr`` and not the skip), so the ECO ORs the
       skip into the select's source ahead of its buffers and into the NAND's ``dec_nbr`` input,
       and no net with wire on M6 and above changes (runs/eco_soft_select_1_3.patch, against
       6a1e629)
     - no touched net with wire on M6 and above; setup -995.5 ps, tns -59.6 ns: the skip, late
       from its request register, now reaches every issue path of the scheduler through the
       select's buffers. 178 gates and 14 flops

A last trial, e13-18, held the 100 new nets longer than 25 um to M4 and M5, whose wires are
wider than M2's and M3's: setup -885.4 ps, since those nets then took longer ways round the fixed
wires.

The decision outputs of e13-14 lost up to 49.4 ps of slack against 1.2 (below), since the
neighbor command is decoded from the decision registers, whose outputs also drive the decision
ports. e13-19 read those registers beside them and built the decode there: every decision output
but ``dec3_code[1]`` (183.0 against 218.2 ps) came within 20 ps of 1.2's, but setup fell to
-893.9 ps.

A trial that made a net leading to an output port count 100 um further when the script picks
where to read a register (e13-20) rebuilt e13-14's layout exactly. An earlier version of this
record gave the reason as the decision registers not being read on their ports' nets. A query
of e13-14's database, of the six decision registers of partitions 0 and 3, shows that this is
wrong: two of them are read on the net that drives the port's output buffer (``dec0_valid``'s
net583 into output595 and ``dec3_code[1]``'s net591 into output603), and ``dec0_code[0]`` on its
register's QN, ahead of the inverter that drives its port's buffer. For those two the penalty
changed nothing, since the net was the only candidate of the polarity that the decode reads.

e13-21 (draft of 622a446, runs/eco_port_path_1_3.patch) reads no register on a net of an output
port's path at all, so that the decode takes the other polarity or an inverter off the port's
path: 176 gates and 14 flops, 328 patch nets, setup -821.8 ps (tns -16.39 ns), hold +8.95 ps,
0 router violations. Its flat decision slacks (the decision goal's own check, run in the
scratch clone) lie 17.7 to 24.1 ps below 1.2's, two outputs over the 20 ps allowed. The worst
path moved to the read-back (``access_rdata[0]``, -821.8 ps): the swaps placed its gates
differently, five of its six spare gates driving 22 to 42 fF.

e13-22 (draft of e7875de, runs/eco_slew_buffers_1_3.patch) works at the electrical miss: after
the swaps, the touched nets whose loads see the worst slew at placement each get a spare BUFx2
beside their driver, as many as the goal of half the spare gates allows (12; 53 nets were over
320 ps at placement). On a 1.2 net the buffer takes the change's loads alone. 184 gates and 14
flops, 334 patch nets, 0 router violations; setup -700.6 ps (24 ps worse than e13-14), tns -9.66
ns (against -16.35), hold +8.97 ps. On the router's timing at SS the pins over the slew limit
fell from 244 to 235 and the outputs over the capacitance limit from 11 to 9, since a buffer
beside the driver leaves the long wire behind it: a repeater would have to stand near the loads,
and the goal leaves none for the other 41 nets.

*Where the decision outputs lose slack.* The full paths of ``dec0_code[0]`` and ``dec3_valid``,
flat at SS with the decision check's own inputs (1.2, e13-14 and e13-21), show that most of the
loss is not in the data path:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - e13-14
     - e13-21
   * - ``dec0_code[0]`` data arrival
     - 645.0 ps
     - 651.8 ps
     - 651.6 ps
   * - ``dec3_valid`` data arrival
     - 654.2 ps
     - 654.8 ps
     - 654.5 ps
   * - port reference register (``clk``)
     - ``g_part[0].u_sched.last_weight[11]``
     - ``g_part[2].u_llr_part_skid.place_data[0][246]``
     - ``g_part[1].g_llr_cross.u_llr_spine_skid.place_data[0][63]``
   * - its clock arrival, and the top's mean
     - 487.6 ps, 487.6 ps
     - 487.9 ps, 487.9 ps
     - 487.8 ps, 487.8 ps
   * - clock reconvergence credit on both paths
     - 63.6 ps
     - 38.7 ps
     - 46.4 ps
   * - slack ``dec0_code[0]`` / ``dec3_valid``
     - 225.6 / 216.4 ps
     - 192.9 / 189.8 ps
     - 201.5 / 198.6 ps

The port delays count from the top register nearest the mean clock arrival of the top's
registers. That mean moved by 0.2 to 0.3 ps with the ECO, and a register on another branch of
the tree became the nearest. In 1.2 the reference shares the decision registers' clock path
down to ``clkbuf_5_29__f_clk``, and in the ECO only down to ``clkbuf_2_2__f_clk``, so the credit
for the common path falls by 17 to 25 ps on every decision output at once. The data paths lose at
most 6.8 ps (``dec0_code[0]``, whose register's QN carries a decode input in e13-14 and a new
inverter in e13-21). e13-21's better figures come from its reference
register, not from its reading off the port's path. The goal check is left as it stands: the
hand-off's port delays count from the same register as the check, so the loss is what an
integrator sees. The ECO cannot move the reference back, since the clock tree is frozen.

The release candidate is e13-14. e13-17 removes the frozen layers' miss at the cost of 319 ps
and three times the total negative slack, and is kept as a patch.

Sign-off of e13-14
------------------

``signoff run signoff/srp_top_eco.toml -j 6`` on the make target's layout at 6a1e629:

::

    FAIL  frozen       14 of 16 items passed, 134 s
            fail layer/M6: 2 changes: net6052 (VIA56 gone from 244.812 177.872), net6061 (VIA56 gone from 241.164 175.824)
            fail layer/V5: 2 changes: net6052 (VIA56 gone from 244.812 177.872), net6061 (VIA56 gone from 241.164 175.824)
    FAIL  crossings    9 of 11 items passed, 368 s
    FAIL  electrical   1 of 13 items passed, 833 s
            fail slew/func/SS: 226 pins over; worst spare_g04_nor2_1/A 1.053 ns (at most 0.32), ...
            fail capacitance/func/SS: 8 pins over; worst u_reset.core_rst_n[3]$_DFF_P_/QN 68.49 fF (at most 46.08), ...
    FAIL  slack        34 of 36 items passed, 835 s
            fail setup/func/SS: -0.59543 ns (at least 0), g_part[3].u_sched.fill_wait$_DFF_P_/QN to
                 g_part[3].u_sched.nbr_used$_DFFE_PP_/D; 94 of 18940 endpoints miss, by 11.26 ns in all
            fail setup/func/TT: -0.053379 ns (at least 0), ...; 2 of 18940 endpoints miss
    PASS  gatesim      24 of 24 items passed, 2016 s
    PASS  equiv        6 of 6 items passed, 1698 s
    PASS  rtl          6 of 6 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 3187 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail srp_part: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  record       14 of 19 items passed, 0 s
    SIGNOFF FAIL srp_top_eco (not signed off): 25 passed; failed: crossings, frozen, slack, electrical, levels, record; not applicable: antenna, rebuilt, faults

Every other check passed: lock, size, structure, design, placement, grid, LVS, parasitics,
corners, macros, coverage (100% of lines and branches), bench, power, IR drop, clocks,
exceptions, constraints, SDC, routing and mutants. The crossings check missed node 0's new
``reg_skip`` register, which the configuration then named (a qualified crossing like
``reg_addr``'s); ``--only crossings`` passed 11 of 11 after that. ``levels`` and ``record``
failed because the partition's own sign-off had not run in this build folder, so the top had no
partition report to take the partition's figures from (its power among them, so ``power_mw``
read 64.1 mW, the top alone); ``make signoff`` runs the partition first. After ``signoff run
signoff/srp_part.toml`` (SIGNOFF PASS, 29 passed), ``--only power,levels,crossings`` on the
ECO configuration passed all three, with 224.63 mW at the workload. ``record`` still fails on
the figures that differ from the recorded top's (setup among them) and on the release 1.3
figures that runs/signoff.csv has no row for. The goals passed:
no cell added, removed, resized or moved, and 305 nets rerouted for 322 patch nets (0.95, at most
1.1). Gate-level runs of all twelve bench entries, ``skip`` and ``skip_workload`` among them,
passed on the ECO netlist, as did the equivalence with the patched RTL's netlist.

Own checks (``make own-checks-eco``) on the same layout passed but three: flat setup at SS
(-676.6 ps, 94 endpoints), the hold goals by group that release 1.2 lists too (the ECO adds no
hold buffer), and the decision goal of the change plan (``make check-eco-goals``). The scan
flush through all 20 chains, the reset run on the ECO netlist, the pin-level bench checks with
all 15 planted faults found, SLVT (1.06% flat), the top floorplan, the budgets in all four
placements and both modes, clock skew and insertion (64.5 and 483.9 ps at SS), flat hold (+24.8
ps at SS, +9.0 ps at FF), the scan order, the drop probes, the spare check (186 spares used, all
mapped, every spare with its 1.2 master and place) and the hand-off comparison passed. ``make
handoff-eco`` wrote the 1.3 views and ``make handoff-check-eco`` passed on them.

Against release 1.2 (clean-11 for 1.2; e13-14 for 1.3):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 (e13-14)
   * - spares used
     - none
     - 172 gates (53 NOR2, 44 NAND2, 41 INV, 19 AOI22, 9 AOI21, 6 BUF) and 14 flops
   * - nets rerouted (frozen check)
     - 
     - 305, for 322 nets whose pins changed
   * - layers changed (frozen check)
     - 
     - M1 to M5 and V1 to V4, and one VIA56 with its M6 end on each of net6052 and net6061
   * - top setup / hold (sign-off)
     - +48.9 / +8.8 ps
     - -595.4 ps at SS (-53.4 at TT, +204.1 at FF) / +8.8 ps at FF
   * - flat setup / hold (own check)
     - +47.8 ps at SS / +24.9 at SS, +9.0 at FF
     - -676.6 ps at SS / +24.8 at SS, +9.0 at FF
   * - partition setup / hold (sign-off)
     - +26.5 / +10.8 ps
     - the 1.2 partition, unchanged
   * - decision outputs' slack at SS (flat)
     - 213.6 to 225.6 ps
     - 168.8 to 194.1 ps (26.4 to 49.4 ps lost, 20 allowed)
   * - clock reference (hand-off comparison)
     - ``clk`` 487.5 ps, ``ring_clk`` 306.0 ps
     - ``clk`` 487.9 ps (1.0's 488.5), ``ring_clk`` 306.4 ps (1.0's 270.9)
   * - power at the workload, partitions counted
     - 224.61 mW
     - 224.63 mW
   * - hold buffers at the top
     - 833
     - 833

Where it stands
---------------

The clean run clean-12 of 622a446 (runs/clean_signoff_1_3.rst) rebuilt e13-14's layout exactly
and gave the same sign-off figures, now with ``levels``, ``crossings`` and ``record`` passing:
SIGNOFF FAIL on frozen, slack and electrical alone.

*Frozen layers.* With every other net's wire fixed and the router held below M6 (e13-11 to
e13-14), the only wires that change on M6 and above are those of net6052 and net6061, a VIA56
each. They carry the scheduler's soft-pass select of partitions 2 and 3 to the NAND that drives
``pass_nbr``'s D, and that NAND's output runs to the flop on M6 and M7 as well. A skip must clear
``pass_nbr``, and with the select low (every fill pass) the NAND's output is 1 whatever its other
input, so one of the two nets must change its pins. Four ways were tried: the clear at the D pin
behind the buffer chain (the chain's nets reach M6), at the NAND's inputs (e13-3 on), keeping the
nets' old wires while the router adds the new parts (e13-5 to e13-7: the wires were kept, but the
new parts went up to M6), and the skip taken into the soft-pass select's source ahead of its
buffers (e13-17), which leaves both nets alone but costs 319 ps of setup.

*Timing.* Setup misses by 676.6 ps at SS on the router's own timing (e13-14). The change takes 172
spare gates, while the spine holds about 126 spare gates in its 14 groups and about 90 within 50
um of the schedulers and node 0. Every x1 gate that drives 20 to 40 fF of wire takes 200 to 400 ps
at SS. Six attempts, each on a different cause, took the miss from 2,729.5 ps (e13-3) to 676.6 ps:
the assignment by wire over the whole change (e13-5), the taps on 1.2 nets kept short and weighted
(e13-7), the swaps weighted by slack (e13-9, e13-10) with other gate kinds standing in (e13-11),
the decode split (e13-12), and the decode registered with a buffered write (e13-13, e13-14). The
worst paths of e13-14 are partition 3's ``u`` clear behind the gated OR of its fill pass (-676.6
ps), the read-back into ``access_rdata`` (-655 ps, its gates 60 um from node 0), the request
registers' count compare (-470 ps, a 1.2 inverter of ``reg_wdata`` driving 54 fF to the compare)
and the other clears (-250 to -430 ps). The placement estimate is about 300 ps better than the
routed figure: the routes, held below M6 and round the fixed wires, take M2 and M3 and detours.

Next
----

- More spare gates along the spine for a later change (the spare groups near the schedulers
  are nine gates each), and gates of more drive among them.
- A router session that keeps the other nets' wires as obstructions without the overflow that
  fixed wires leave, so that the changed nets take M4 and M5 rather than M2 and M3.
