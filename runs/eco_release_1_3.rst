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

Spares used by function, from eco_spares.csv of the ECO stage (kind and count; distance from
the logic that the gate joins, median 57.1 um, largest 256.9 um):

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

In all 177 gates and 13 flops, against the goal of at most 184 of the 369 spare gates and 20
of the 41 spare flops. The patch changes the pins of 313 nets. The function column of the last
copy flop reads "slot wait p0" in eco_spares.csv, because the script sets the function's name
after it takes the copy; the table above gives what the flop does.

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

The make target (``make srp_top_eco``) gives e13-3 exactly. Its frozen check in the sign-off
command (``signoff run signoff/srp_top_eco.toml --only frozen -D patch_nets=313``):

::

    FAIL  frozen       12 of 16 items passed, 94 s
            fail layer/M6: 365 changes: _00251_ (VIA56 new at 205.116 260.048), ...
            fail layer/M7: 267 changes: _00606_ (VIA67 new at 211.472 140.816), ...
            fail layer/V5: 350 changes: ...
            fail layer/V6: 267 changes: ...

with cells added, removed, resized and moved all 0 and 812 nets rerouted, against at most 344
(313 patch nets and a tenth). Base layers, pins, pin order, outline, ports, clock tree, M8, M9,
V7 to V9 and Pad are unchanged.

Causes
------

Two faults keep the ECO open, and both were read in e13-3's log and layout.

*Timing.* The worst path runs from partition 3's skip request flop (spare_g12_flop) through
spares of groups g38, g04, g06 and g39 and two 1.2 gates to ``nbr_used``'s D, over 4,179 ps. The
spare groups near the spine, where the schedulers, the fill's slot registers and node 0 sit,
hold about 90 spare gates, and the change takes 177. The script takes the nearest free spare
in the order of the partitions, so partition 3's gates come from groups up to 160 um apart
across the die, and each x1 gate there drives 20 to 60 fF at 400 to 800 ps a stage at SS.
The decode of 0x003 came out as a chain nine gates deep, because its tree is chosen for the
fewest inverters, not for depth.

*Frozen layers.* The router's edit session moves the wires of nets near the changed ones to
make way (the router's help says so of wires already in the design), and those nets carry wire
on M6 and M7 over the spine: 365 nets changed on M6, against none allowed.

Next
----

- Assign spares to the functions over the whole change at once, by the wire to the logic each
  joins, with the long paths (request to scheduler state) first, in place of the greedy choice
  in partition order; build the decode as a balanced tree.
- Cut gates where a 1.2 net already carries a term (the 1.2 decode of 0x000 to 0x00B has the
  upper address bits' NOR).
- Route the changed nets with every other wire held: the router's edit session has no such
  mode, so the next attempt routes them in a session that keeps the other nets' wires as
  obstructions.

Nothing here was signed off; ``signoff run`` on the ECO configuration ran only the frozen check
above and the timing check (below, if it finished in this session).
