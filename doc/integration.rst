Integration
===========

The chip places ``srp_top`` once, as a hard block of 340 by 350 um. It contains
four instances of the hardened partition ``srp_part`` (101.52 by 162.43 um
each), the eight ``fakeram_256x128`` banks of the aggressor cache and the top's
own logic. From the chip it needs its signal ports, two clocks, two resets,
scan access and power from bumps over the block. The function and floorplan are
in Specification, and everything seen at the ports and registers is in
Interface. This page gives what the chip must provide around the block and what
it receives from us.

Instances
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - ``part_id``
     - Placed
     - Orientation
     - Ring node
     - Channels
     - LLR port
     - Scan ports
   * - ``u_part_nw``
     - 0
     - north-west
     - R0
     - 1
     - 0, 1
     - 0
     - 4 to 7
   * - ``u_part_sw``
     - 1
     - south-west
     - R0
     - 2
     - 2, 3
     - 1
     - 8 to 11
   * - ``u_part_ne``
     - 2
     - north-east
     - MY
     - 3
     - 4, 5
     - 2
     - 12 to 15
   * - ``u_part_se``
     - 3
     - south-east
     - MY
     - 4
     - 6, 7
     - 3
     - 16 to 19

The east pair is mirrored about the vertical axis, so every partition's pin
edge faces the spine. All four placements use one partition layout, one pin
order and one set of port budgets. The ring visits the partitions in the order
``u_part_nw``, ``u_part_sw``, ``u_part_se``, ``u_part_ne``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Source
     - Reaches
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - the chip's core clock
     - the core registers of both levels and the 40 macros
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring host's clock
     - the ring nodes and the ring side of each crossing

Both clocks have 33 ps of setup and 8 ps of hold uncertainty. The block holds
no PLL, divider or clock multiplexer, only clock gates inside. It treats
``ring_clk`` as asynchronous to ``clk``, so the chip may take it from any
source, including a division of the core clock. Either clock may run slower
than its rated frequency. Where the ring may be reset, ``clk`` must run at no
less than a third of ``ring_clk``'s frequency (Interface, Ring reset and
Resets). Otherwise the clocks may run at any ratio. Note that ``ring_in`` and
``ring_out`` are timed to ``ring_clk`` at the block's pin, so the ring host must
run on that clock, or on its phase at the boundary.

Port delays count from the clock at the block's registers (the register nearest
their mean arrival), not from the ``clk`` pin. At SS the top's tree reaches its
port registers 496 to 507 ps after the ``clk`` pin, and the partitions' clock
pins 201 to 211 ps after it, to which each partition's own tree adds 226 to
268 ps (runs/top_signoff_1.rst). The chip must therefore bring the clock to our pin
about 500 ps ahead of its own registers at the far end of each port, or take
the difference out of its side of the budget. The tree built since top-6 also
buffers each partition's clock pin until the partition's registers are in step
with the top's registers on its ports (Specification, Clock tree), so the
clock reaches the partitions' pins at other times than these. ``make
check-clocks`` measures the insertion delay of the final tree against its bound
of half the period.

Release 1.2 builds the top's ``clk`` tree otherwise (Specification, Clock tree):
the partitions' clock pins get chains of inverters of their own from the
``clk`` pin, and the root of the top's register tree is delayed so that the
mean arrival at the top's registers, from which the port delays count, stays at
release 1.0's 488.5 ps at SS. The registers of the four copies come 475.6 to
485.0 ps after the ``clk`` pin on average at SS, against 487.5 ps for the top's
own (flat, ``make check-clocks`` on the clean run clean-11). ``make handoff-check`` holds the
reference within 5 ps of release 1.0's. From that commit the top's pins are
placed from release 1.0's hand-off abstract, shape for shape
(``flow/srp_top/pins.tcl``). ``ring_clk`` is built as before; the mean arrival
at the top's ring registers is 306.0 ps at SS (clean-11), 35 ps later than in
release 1.0,
which no budget counts, since every ring path has 4 ns.

Release 1.3 changes no clock: its ECO keeps the 1.2 top's tree, which the frozen
check holds. Its hand-off views give the ``clk`` reference at 487.9 ps at SS
against release 1.0's 488.5 ps, and ``ring_clk``'s at 306.4 ps against 270.9 ps
(``make handoff-check`` on the clean run clean-12). The register from which the
port delays count is another than in 1.2, since the top's mean arrival moved by
0.3 ps; the decision outputs' slack depends on it (the run record of the release
1.3 ECO).

Release 1.4 changes no clock net either. Its hand-off views give the ``clk``
reference at 487.6 ps at SS against 488.5 ps, and ``ring_clk``'s at 306.1 ps
(``make handoff-check`` on the clean run clean-13), and no 1.2 register is
clocked more than 0.36 ps off its 1.2 arrival. As in 1.3, the register nearest
the mean is another than in 1.2 (``g_part[2].u_llr_part_skid.place_data[1][39]``
for ``last_weight[11]``, which is now 0.3 ps later), so the decision outputs
have 26.7 to 30.0 ps less slack from the hand-off's reference than 1.2 had, and
at least 186 ps (runs/clean_signoff_1_4.rst).

Release 1.5 builds the tree as release 1.2 does, on its own layout. The estimate at the tree
is aimed 7.5 ps above 488.5 ps, since routing took 10.1 ps off it on the first 1.5 top, and a
partition's clock pin gets no delay buffer that would leave the partition more than 10 ps behind
its port registers at SS. Its hand-off views give the ``clk`` reference at 487.9 ps at SS
against 488.5 ps, and ``ring_clk``'s at 341.7 ps against 270.9 ps, 70.8 ps later than in
release 1.0 (``make handoff-check`` on the clean run clean-14).

Release 1.6 builds the tree as release 1.5 does, on its own layout. Its hand-off views give the
``clk`` reference at 489.6 ps at SS against 488.5 ps, and ``ring_clk``'s at 285.6 ps, 14.7 ps later
than in release 1.0 (``make handoff-check`` on the clean run clean-15).

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous inputs, active low.
The top samples each in a two-flop synchronizer on its own clock and passes it
through three more register stages to every register of its domain in both
levels, so all of them leave reset on the same edge and the chip adds no
synchronizer. A change on a reset pin reaches the registers five edges of its
clock later. The kit's scan flops have no asynchronous reset, so every register
is reset synchronously. Each clock must therefore run while its reset is
asserted. ``rst_n`` must stay low for at least eight cycles of ``clk``, and
``ring_rst_n`` for at least two cycles of ``ring_clk``. At power-up both must
be low together for at least 16 cycles of each clock, which clears every
crossing between the two domains.

Either reset may be asserted alone, with the other domain running.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Keeps
   * - core (``rst_n``)
     - the lanes, the LLR pipeline and its buffers, the class FIFO, the
       scheduler, the slot states, the counters and a pending
       ``TABLE_COMMIT``
     - the configuration registers, both tables, the ring and its nodes
   * - ring (``ring_rst_n``)
     - the frames and answers in flight and a read waiting in a crossing
     - every register, a write waiting in a crossing, and all core state,
       which goes on running

During a core reset every ready and valid output of the block is low from the
eighth rising edge of ``clk`` after ``rst_n`` falls. The readies are high again
by the eighth edge after ``rst_n`` rises, and a transfer offered in the first
cycle after the reset is taken once its ready is high. The full lists and the
ring's delays are in Interface, Resets and Ring reset.

Neighbors of the block
----------------------

Core reset
~~~~~~~~~~

The channel sequencers, the read-data fabric and the decoder must be reset with
the block's core reset, and must drop whatever they had queued for it. Words in
flight inside the block are lost at a core reset. A sense word, fill word or
weight that was offered before the reset and is taken after it would be used as
the first word of a new pass or page, and the block cannot tell it from a new
one.

Channel sequencers
~~~~~~~~~~~~~~~~~~

A soft pass command (``cmd_op`` 1, with the pass index in ``cmd_pass``) goes to
both channels of a partition. Each channel then sends the 512 words of that pass
in order, 32 bits a word. The partition takes a word only when both of its
streams hold one, so a stall on one channel stalls its partner. A neighbor read
command (``cmd_op`` 2) goes to the even channel ``2p`` only, and its page comes
back through the read-data fabric on the fill port. The odd channels are only
ever sent ``cmd_op`` 1.

Read-data fabric
~~~~~~~~~~~~~~~~

After a neighbor command on channel ``2p`` the fabric sends the 512 class words
of the neighbor page to slot ``p`` (``fill_addr[10:9]``), in word order, with
``fill_last`` on word 511 only. Pages for different slots may interleave word by
word, and ``fill_ready`` never depends on the slot. A word out of order,
repeated, sent to a slot with no neighbor read outstanding, or with a wrong
``fill_last`` is taken, dropped and counted in ``FILL_DROPS``. The block has no
time-out on a page. Up to release 1.2 a page that is cut short leaves its
partition waiting until the next core reset. From release 1.3 the host can end
that wait with ``NBR_SKIP`` (Interface, Neighbor skip), and then the fabric must
send no further word of the page it gave up. The block cannot tell a late word
of a skipped page from a word of the partition's next page, so the fabric must
drop the rest of a read once it has reported it given up, and the host writes a
skip only for a read that the fabric has reported given up.

Decoder
~~~~~~~

Each LLR port carries 256-bit words with ``llr_last`` on word 511 of a pass, and
``llr_ready`` may drop at any time. The decoder sends a syndrome weight to open
a codeword on an idle partition, or after the last LLR word of a pass. A weight
at any other time is taken, ignored and counted in ``STRAY_WEIGHTS``, and gets
no decision. A weight taken before ``llr_last`` has transferred may be decided
or counted as stray. ``dec_valid`` has no ready and is high for one cycle, so
the decoder must sample it on every edge.

Register ring host
~~~~~~~~~~~~~~~~~~

The host drives ``ring_in`` and reads ``ring_out`` on ``ring_clk``. A word takes
11 ring cycles from ``ring_in`` to ``ring_out``. The host must keep these rules,
which Interface, Host rules and Ring reset give in full:

- At most one frame outstanding for each node, and every frame that returns
  untaken sent again.
- While a read is outstanding, a gap of at least two idle words after every
  eight frames at most.
- A table update writes the 16 table words, waits until each has returned
  taken, then writes ``TABLE_COMMIT``, and writes the table again only once
  ``TABLE_COMMIT`` reads 0. A core reset drops a pending commit, so the host
  writes it again after a core reset that may have met one.
- Only idle words (0x0000) for the first 16 ring cycles after ``ring_rst_n``
  rises.
- From release 1.3, a skip (``NBR_SKIP``) only for a neighbor read that the
  fabric has given up. The host reads ``NBR_SKIP`` and writes back the counts
  it read (bits 11:4) with the bit of each partition to skip set and the other
  bits of 3:0 clear, so the write carries the partition's neighbor command
  count and skips no other waiting partition. A skip cut off by a ring reset
  is sent again, unchanged, only if no core reset has come since and the
  fabric still reports the partition's latest neighbor read as the one it gave
  up.
- Configuration registers and tables have no reset. After power-up the host
  writes ``STOP_THRESHOLD``, ``NBR_THRESHOLD``, ``PASS_LIMIT`` with
  ``STALL_STOP`` in bit 4, the four tables and a commit for each, before the
  decoder sends its first weight.

Scan
----

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` high. Every register
is on a chain, every clock gate is open and every macro's chip enable is held
off, so the macros are neither read nor written during shift and scan does not
test them. A chain never mixes clocks, so the tester shifts chains 3, 7, 11, 15
and 19 with ``ring_clk`` and the others with ``clk``.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - 0 to 2
     - the top's own registers
     - ``clk``
   * - 3
     - the top's own registers
     - ``ring_clk``
   * - ``4 + 4p`` to ``6 + 4p``
     - chains 0 to 2 of partition ``p``
     - ``clk``
   * - ``7 + 4p``
     - chain 3 of partition ``p``
     - ``ring_clk``

The partitions' chains pass between the top's scan pins and the partition pins
with no register of the top's in between.

From release 1.2 each chain is ordered by clock leaf once the tree is built.
The flip-flops of one leaf follow each other, and at a change of leaf the chain
goes on to a leaf that the clock reaches at least 2 ps earlier at FF. Where no
neighbouring leaf allows that, a lockup latch (``scan_lockup_<chain>_<n>``, a
``DLLx1`` open while the clock is low) clocked by the leaf being left takes the
hop. The latches hold no state between shifts and are not counted in the chain
lengths of Interface, Scan. Test patterns must be generated on the release 1.2
netlists, whose chain order no earlier release shares.

Spare cells
-----------

Both levels of release 1.2 carry spare cells for metal-only changes, about 1%
of each level's placed cells. They are placed in groups, each a single row run
of nine gates, one scan flip-flop and a tie cell:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Connection
   * - ``spare_gNN_nand2_0``, ``_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - inputs on the group's tie net, output open
   * - ``spare_gNN_nor2_0``, ``_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - inputs on the group's tie net, output open
   * - ``spare_gNN_inv_0``, ``_inv_1``
     - ``INVx1_ASAP7_75t_R``
     - input on the group's tie net, output open
   * - ``spare_gNN_buf``
     - ``BUFx2_ASAP7_75t_R``
     - input on the group's tie net, output open
   * - ``spare_gNN_aoi21``, ``spare_gNN_aoi22``
     - ``AOI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - inputs on the group's tie net, output open
   * - ``spare_gNN_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - D on the tie net, ``SE`` on ``scan_en``, ``CLK`` on a leaf of ``clk``,
       ``SI`` and ``QN`` in a scan chain
   * - ``spare_gNN_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - drives the net ``spare_gNN_tie_lo``

Gates, tie cells and tie nets are dont_touch and placed fixed. The flip-flops
are ordinary chain members and are clocked by the tree like their neighbours. A
metal-only change finds the spares by name, for example with
``get_cells spare_g*_nand2_*`` in the timer or by the ``spare_g`` prefix of the
database's instances, picks a group near the logic it changes, takes the gate's
inputs off its tie net and wires its output. A spare flip-flop is used by moving
its D (and, if the change needs it, its ``CLK``) and wiring ``QN``; it stays on
its chain, so its ``QN`` keeps the scan input it drives. The partition has 19
groups, eight of them among the control and register cells; the top has 41, 16
among the scheduler and register decode cells. The groups and their places are
listed below, from the final layouts of the clean run clean-11
(runs/clean_signoff_1_2.rst); ``make check-spares-srp_part`` and
``check-spares-srp_top`` write the table of every cell, and
scripts/spare_groups.py wrote these two tables from them. Each group's eleven
cells sit side by side in one row, eastward from the place given. The top's
table also names, in each group, the cells that release 1.4's ECO uses, from
the ECO's map of used spares (eco_spares.csv of ``make srp_top_eco`` at commit
07c90b8, written by ``scripts/spare_groups.py --used``): 13 flip-flops, which
hold the change's new registers, and no gate. Release 1.3's metal-only ECO had
used 174 gates and 13 flip-flops in 30 of the 41 groups (runs/eco_release_1_3.rst).

.. list-table::
   :header-rows: 1

   * - Group
     - West end in ``srp_part`` (x, y um)
   * - ``spare_g00``
     - 82.350, 151.740
   * - ``spare_g01``
     - 65.070, 43.740
   * - ``spare_g02``
     - 75.924, 88.290
   * - ``spare_g03``
     - 96.174, 153.360
   * - ``spare_g04``
     - 63.450, 136.890
   * - ``spare_g05``
     - 58.482, 144.450
   * - ``spare_g06``
     - 88.452, 143.640
   * - ``spare_g07``
     - 75.816, 138.780
   * - ``spare_g08``
     - 29.106, 96.930
   * - ``spare_g09``
     - 23.220, 7.830
   * - ``spare_g10``
     - 24.030, 64.530
   * - ``spare_g11``
     - 40.986, 133.650
   * - ``spare_g12``
     - 68.472, 1.890
   * - ``spare_g13``
     - 38.232, 130.680
   * - ``spare_g14``
     - 45.414, 110.430
   * - ``spare_g15``
     - 95.040, 109.350
   * - ``spare_g16``
     - 29.376, 93.420
   * - ``spare_g17``
     - 71.334, 115.020
   * - ``spare_g18``
     - 45.360, 133.650

.. list-table::
   :header-rows: 1

   * - Group
     - West end in ``srp_top`` (x, y um)
     - Used by release 1.4
   * - ``spare_g00``
     - 231.822, 177.930
     - flop
   * - ``spare_g01``
     - 104.868, 331.290
     - none
   * - ``spare_g02``
     - 17.766, 169.830
     - none
   * - ``spare_g03``
     - 230.742, 332.910
     - none
   * - ``spare_g04``
     - 333.450, 170.910
     - none
   * - ``spare_g05``
     - 117.180, 163.350
     - flop
   * - ``spare_g06``
     - 215.784, 270.810
     - none
   * - ``spare_g07``
     - 177.012, 174.420
     - flop
   * - ``spare_g08``
     - 284.634, 178.200
     - flop
   * - ``spare_g09``
     - 122.526, 302.670
     - none
   * - ``spare_g10``
     - 104.868, 285.660
     - none
   * - ``spare_g11``
     - 218.538, 189.000
     - flop
   * - ``spare_g12``
     - 230.742, 258.390
     - none
   * - ``spare_g13``
     - 313.794, 179.280
     - flop
   * - ``spare_g14``
     - 150.336, 173.880
     - flop
   * - ``spare_g15``
     - 103.788, 177.120
     - flop
   * - ``spare_g16``
     - 222.804, 56.430
     - none
   * - ``spare_g17``
     - 108.972, 76.680
     - none
   * - ``spare_g18``
     - 173.826, 81.810
     - none
   * - ``spare_g19``
     - 230.526, 98.010
     - none
   * - ``spare_g20``
     - 157.680, 251.370
     - none
   * - ``spare_g21``
     - 166.698, 342.090
     - none
   * - ``spare_g22``
     - 119.124, 92.610
     - none
   * - ``spare_g23``
     - 150.552, 83.430
     - none
   * - ``spare_g24``
     - 122.742, 241.650
     - none
   * - ``spare_g25``
     - 163.080, 96.930
     - none
   * - ``spare_g26``
     - 183.492, 296.190
     - none
   * - ``spare_g27``
     - 176.634, 237.870
     - flop
   * - ``spare_g28``
     - 186.300, 81.810
     - none
   * - ``spare_g29``
     - 214.272, 142.020
     - flop
   * - ``spare_g30``
     - 229.014, 54.810
     - none
   * - ``spare_g31``
     - 53.622, 172.260
     - none
   * - ``spare_g32``
     - 108.810, 122.580
     - flop
   * - ``spare_g33``
     - 156.546, 83.160
     - none
   * - ``spare_g34``
     - 229.662, 214.650
     - flop
   * - ``spare_g35``
     - 187.110, 102.600
     - none
   * - ``spare_g36``
     - 170.208, 200.880
     - flop
   * - ``spare_g37``
     - 158.490, 314.280
     - none
   * - ``spare_g38``
     - 214.272, 309.150
     - none
   * - ``spare_g39``
     - 218.052, 71.820
     - none
   * - ``spare_g40``
     - 120.366, 261.090
     - none

Release 1.4 adds 15 groups of spare gates to the top's spine, so that a change
of change 2's size can be made in metal at a later stepping. They follow the
1.2 groups' naming and tie-off but hold no flip-flop, since a new flip-flop
would join a clock net. Each is one row run of a tie cell and twelve gates:
``nand2_0`` and ``nand2_1`` (``NAND2x1``), ``nand2_2`` (``NAND2x2``),
``nor2_0`` and ``nor2_1`` (``NOR2x1``), ``nor2_2`` (``NOR2x2``), ``inv_0``
(``INVx1``), ``inv_1`` (``INVx2``), ``buf`` (``BUFx2``), ``buf_1``
(``BUFx4``), ``aoi21`` and ``aoi22``, all ``_ASAP7_75t_R``. Three groups stand
by each of the four schedulers' ``fill_wait`` registers and node 0's read data
register, and all 180 gates lie within 50 um of one of them (Manhattan, cell
centre to cell centre), against 88 of the 1.2 gates. The table below is from
the ECO's group report (eco_spare_groups.csv of ``make srp_top_eco`` at commit
07c90b8), written by scripts/eco_spare_groups_table.py.

.. list-table::
   :header-rows: 1

   * - Group
     - West end (x, y um)
     - Anchor
     - Gates
     - Farthest gate from its nearest anchor (um)
   * - ``spare_g41``
     - 156.170, 174.960
     - sched0
     - 12
     - 3.8
   * - ``spare_g42``
     - 146.230, 180.630
     - sched1
     - 12
     - 9.8
   * - ``spare_g43``
     - 177.170, 174.960
     - sched2
     - 12
     - 5.1
   * - ``spare_g44``
     - 239.980, 173.610
     - sched3
     - 12
     - 2.6
   * - ``spare_g45``
     - 218.380, 181.170
     - node0
     - 12
     - 7.5
   * - ``spare_g46``
     - 157.570, 178.470
     - sched0
     - 12
     - 6.7
   * - ``spare_g47``
     - 146.230, 182.250
     - sched1
     - 12
     - 11.4
   * - ``spare_g48``
     - 177.010, 177.660
     - sched2
     - 12
     - 7.6
   * - ``spare_g49``
     - 239.980, 173.340
     - sched3
     - 12
     - 2.8
   * - ``spare_g50``
     - 214.430, 174.420
     - node0
     - 12
     - 9.8
   * - ``spare_g51``
     - 156.220, 169.830
     - sched0
     - 12
     - 7.2
   * - ``spare_g52``
     - 146.230, 182.790
     - sched1
     - 12
     - 11.9
   * - ``spare_g53``
     - 178.250, 176.850
     - sched2
     - 12
     - 8.1
   * - ``spare_g54``
     - 243.590, 174.690
     - sched3
     - 12
     - 6.2
   * - ``spare_g55``
     - 218.540, 178.200
     - node0
     - 12
     - 10.1

Port timing
-----------

Port delays are what the chip may use outside the block, on each clock's own
cycle. The block's side is the cycle less the 33 ps of setup uncertainty and
the port delay. The timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input
and 5 fF on each output. In mode ``shift`` every port has 4 ns outside. Hold is
timed with a minimum delay of 0 on every port, counted from the same reference
register, which is the least that the sign-off limits allow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
     - Port delay
     - Block's side
   * - West
     - ``ch{0..7}_*``, ``cmd{0..7}_*``
     - 328
     - ``clk``
     - 444 ps
     - 634 ps
   * - East
     - ``llr{0..3}_*``
     - 1,036
     - ``clk``
     - 500 ps
     - 578 ps
   * - East
     - ``syn{0..3}_*``, ``dec{0..3}_*``
     - 84
     - ``clk``
     - 722 ps
     - 356 ps
   * - North
     - ``fill_*``
     - 142
     - ``clk``
     - 556 ps
     - 522 ps
   * - North
     - ``ring_in``, ``ring_out``
     - 32
     - ``ring_clk``
     - 4 ns
     - 5,967 ps
   * - North
     - ``scan_en`` and the scan ports of chains on ``clk``
     - 31
     - ``clk``
     - 445 ps
     - 633 ps
   * - North
     - scan ports of chains 3, 7, 11, 15 and 19
     - 10
     - ``ring_clk``
     - 4 ns
     - 5,967 ps
   * - North
     - ``rst_n``, ``ring_rst_n``
     - 2
     - asynchronous
     -
     - 1.111 ns and 10 ns to the first synchronizer stage
   * - North
     - ``clk``, ``ring_clk``
     - 2
     -
     -
     -

The south edge has no signal pins. The syndrome interface gets 722 ps outside on each
side because the decoder's syndrome tree finishes late in its cycle and its
iteration control samples early. The block keeps its weight and decision
registers at the east edge to meet the 356 ps that remain.

With these delays the top alone met setup with +28.9 ps at SS and hold with
+8.6 ps at FF in run top-6 (runs/top_signoff_1.rst). Across both levels, flat,
five syndrome weight inputs missed setup by up to 5.0 ps in
runs/flat_timing_routed.rst, which read the top before its last clock tree.
The figures of the signed-off layout are those in the targets table of
README.rst.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition and in the top's slice
beside it, so one set of budgets serves all four placements. Each side counts
from its own level's mean register arrival. Most core ports give the top's side
45% of the period. The sense streams give it 55%, because they leave the top's
two-place skid slices in the spine, whose read pointer fans out to every data
bit, and then cross up to about 100 um to the south partitions. On the routed
top before this split, the top's side of the sense streams took 558 ps of its
500 while the partition's side kept 244 ps to spare. The ring and scan ports
pass from partition to partition with no register of the top's between them, so
two partitions' sides and the wire must fit in one period, and those ports give
the outside the larger share. The budgets are set in
``constraints/srp_part_common.tcl``, judged by ``signoff/srp_part.toml`` and
handed off as ``srp_part_budgets.txt``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Top's side
     - Partition's side
   * - ``sense{0,1}_data``, ``sense*_valid`` (in), ``sense*_ready`` (out)
     - ``clk``
     - 611 ps (55%)
     - 467 ps
   * - ``agg*``, ``pass*``, ``llr*``, ``rst_n``, ``scan_en``
     - ``clk``
     - 500 ps (45%)
     - 578 ps
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 7,000 ps (70%)
     - 2,967 ps
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4,500 ps (45%)
     - 5,467 ps
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 833 ps (75%)
     - 245 ps
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - 7,500 ps (75%)
     - 2,467 ps
   * - ``part_id``
     - none
     - tied at each instance
     - a bound of 1,111 ps, no hold check

``make check-budgets`` times both sides of every partition port in all four
placements at SS, in both modes. In mode ``shift`` the chip takes 4,000 ps of
``scan_en``'s 4,500 ps outside, which leaves the top about 450 ps from its pin
to the partitions'. Their ``scan_en`` pins therefore hang on a branch of their
own, a buffer beside the port's input buffer and a repeater in the channel
beside each bank column, and not on the fanout tree of the top's scan flops
(``flow/srp_top/scan_enable.tcl``). Before the split, runs/flat_timing_routed.rst
recorded the top's side of the sense streams of ``u_part_nw`` and ``u_part_se``
missing by 8 and 26 ps, while the partition's side kept 233 ps or more. On the
layouts built with the split, ahead of the clean run, the check passes on every
partition port, the sense streams with +185 to +189 ps on the partition's side
and +93 to +157 ps on the top's side. The figures of the clean run are in the
targets table of README.rst.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. The top's supply pins are
its M9 straps, and the chip's bumps land on them. Partitions route signals up
to M5 and the top up to M7, so M8 and M9 carry power alone.

The M8 and M9 mesh carries the current across the block and drops through M7
and M6, which run over the whole core, onto three sets of M5 straps:

- Each partition's own M5 straps, which are the partition's supply pins.
- M5 straps over both bank columns, joined down to the banks' M4 supply stripes
  and up to M6. They are needed because the M4 stripes run parallel to M6,
  which therefore never crosses them.
- M5 straps in the spine and channels, which feed the M1 and M2 rails of the
  top's own rows.

Inside a partition the M5 straps feed the M1 and M2 rails of the rows and run on
over the macro columns, where they join the LLR buffer macros' M4 supply
stripes.

Strap widths and pitches are set in ``flow/srp_part/pdn.tcl`` and
``flow/srp_top/pdn.tcl``. The table gives the values in those scripts, and the
scripts hold where the two differ. The pitch is that of each rail.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
     - Joined to
   * - ``srp_part``
     - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - each other, M5
   * - ``srp_part``
     - M5
     - straps, the supply pins
     - 0.216
     - 5.4
     - M2, the macros' M4, the top's M6
   * - ``srp_top``
     - M1, M2
     - rails along the rows of the spine and channels
     - 0.018
     - 0.54
     - each other, M5
   * - ``srp_top``
     - M5
     - straps in the spine and channels
     - 0.12
     - 5.4
     - M2, M6
   * - ``srp_top``
     - M5
     - straps over the bank columns
     - 0.12
     - 2.16
     - the banks' M4, M6
   * - ``srp_top``
     - M6
     - straps over the whole core, offset 2.059
     - 0.576
     - 5.451
     - every M5 strap below, M7
   * - ``srp_top``
     - M7
     - straps over the whole core
     - 0.544
     - 5.4
     - M6, M8
   * - ``srp_top``
     - M8
     - mesh
     - 2.0
     - 6.25
     - M7, M9
   * - ``srp_top``
     - M9
     - mesh, the supply pins
     - 2.0
     - 6.25
     - M8, the bumps

Bump plan
~~~~~~~~~

The bumps of each rail lie on a 50 um grid, each a 16 um square pad. The VDD
bumps start at (25, 25) um from the block's lower left corner, and each VSS bump
sits 25 um east of a VDD bump, which gives 49 VDD and 42 VSS pads on the block.
The drop analysis takes as sources only the points on the M9 straps of the
pad's own rail under each pad, one every 4 um along each strap.
``make srp_top-sources`` writes them from the final layout
(``flow/srp_top/bump_sources.tcl``) into ``signoff/srp_top.toml``. Every drop
figure below rests on this plan, so a chip that places the bumps otherwise must
run the analysis again. The bumps have stayed on this plan, and the top's drop
was brought down in the grid instead (Specification, Power).

IR drop shares
~~~~~~~~~~~~~~

The static drops of the two levels add, so the specification's 3% is shared out.
A partition may take 0.8% from its M5 supply pins to its cells and macros, and
the top 2.2% from the bumps to the partitions' pins and its own cells. Each
level's sign-off configuration holds its own share.

The partition read 0.22% in run part-6 (runs/srp_part_signoff_2.rst). The top
read 8.49% on VDD and 8.29% on VSS in run top-5, and 2.93% and 3.00% in run
top-6 (runs/top_signoff_1.rst), above its share. In both runs the worst node lay
on a partition's middle row, where the analysis feeds in the partition's power.

The drop probe (``make srp_top-ir-probe``, ``flow/srp_top/ir_probe.tcl``)
judges a grid without a sign-off run. It runs OpenROAD's drop analysis on a
layout of the top with the kit's sheet and via resistances, feeds each rail at
the points on its M9 straps under the pads, and draws 40 mW for each partition
and 3.5 mW for each bank, with the top's own cells at their estimated power,
so its figures are estimates. It read the grid changes of Specification, Power
as follows.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - 0.12 um partition straps, M6 at a 5.4 um pitch
     - 2.62%
     - not read
   * - M6 at 5.451 um from 2.059 um, 0.12 um partition straps
     - 1.22%
     - not read
   * - M6 at 5.451 um from 2.059 um, 0.216 um partition straps
     - 0.87%
     - 0.85%

On the layout of the first row the sign-off analysis read 3.05% on VDD.
``make ir-probes`` runs the probe with one source point for each pad and then
with the pad points, which is the comparison that review finding R10 asks for,
and ``make signoff`` runs it among its own checks. Its figures and the sign-off
drop of the final grid come from the clean run and stand in the targets table
of README.rst.

Estimates
---------

These inputs are estimates, and so is every figure that rests on them:

- Macro power is taken as 2 mW for each ``fakeram_256x64`` and 3.5 mW for each
  ``fakeram_256x128``, 92 mW for the 40 macros, in the power tables of both
  sign-off configurations. The drop figures rest on it, and so do the power
  figures of the sign-off runs, 40.1 mW for a partition and 224.5 mW at the top
  in the clean run clean-1, whose logic share comes from a simulated workload.
- The kit gives the macros a typical timing view only, with a 218 ps read. The
  constraints derate them by 10% (0.90 early, 1.10 late) at every corner, so
  every slack through a macro is an estimate, the bank read to the select
  register and the partition's read-modify-write among them.
- The kit has no layout of the macros. The banks stand as empty cells in the
  top's GDS. In the partition's GDS each LLR buffer macro's cell holds its M4
  supply stripes, drawn from the LEF 24 nm short of each end, so that the
  partition's supply vias land on metal at both levels; a real SRAM's GDS
  replaces the cell whole. Their LEF abstracts are the kit's, and the testbench
  and gate-level runs use the project's own models in ``tb/models``.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/srp_part`` and ``build/handoff/srp_top``, and the latency
record (doc/latency.rst) and ``SHA256SUMS`` of every file into
``build/handoff``. It lays out nothing itself, so ``make signoff``, or the
layout stages that it runs, must have built both levels first. The
partition's views are written first, because the top's are timed with them.
The views of an earlier release are written in a checkout of its commit (see
Releases). No run of it is recorded in runs/.

.. list-table::
   :header-rows: 1

   * - View
     - ``build/handoff/srp_part``
     - ``build/handoff/srp_top``
   * - GDS
     - ``srp_part.gds``
     - ``srp_top.gds``, with the partition's layout merged in
   * - LEF abstract
     - ``srp_part.lef``, supply pins on M5
     - ``srp_top.lef``, supply pins on M9
   * - Liberty
     - ``srp_part_SS.lib``, ``srp_part_TT.lib``, ``srp_part_FF.lib``
     - ``srp_top_SS.lib``, ``srp_top_TT.lib``, ``srp_top_FF.lib``
   * - Netlist
     - ``srp_part.v``
     - ``srp_top.v``
   * - SPEF
     - ``srp_part_rc0.spef``
     - ``srp_top_rc0.spef``
   * - SDC
     - ``srp_part_func.sdc``, ``srp_part_shift.sdc``
     - ``srp_top_func.sdc``, ``srp_top_shift.sdc``
   * - Pin order
     - ``srp_part_pin_order.txt``, for R0 and MY
     - ``srp_top_pin_order.txt``, by edge
   * - Port budgets
     - ``srp_part_budgets.txt``
     - ``srp_top_budgets.txt``
   * - Reference arrivals
     - ``srp_part_func_references.txt``, ``srp_part_shift_references.txt``
     - ``srp_top_func_references.txt``, ``srp_top_shift_references.txt``

Each abstract gives the pins, the obstructions of each layer and the supply
pins. The netlists leave out the tap cells, which carry no signal.

The Liberty views are written one corner a session, with the functional
constraints, and timed from the SPEF that the same hand-off wrote. They have no
driving cell on the inputs, since the level above drives those pins with cells
of its own. The top's views are timed with the partition's views of the same
corner. The kit's extraction rules hold a single model, so each level has one
SPEF, and it stands for every RC corner.

The partition's timing views that the top is laid out with
(``flow/common/write_views.tcl``) are timed from the routed parasitics as well.
Before, the extraction never reached the timer, so those views were written
without wires and their clock to output read about 20% fast (a median of
345.8 ps against 433.4 ps at SS).

The SDC files of both modes are written out whole by the timer after it has
read the constraints, so each port delay names its reference register's clock
pin and the files read no other file. The partition's pin order lists each pin
with its direction, layer, edge and offset as placed in R0 and in MY, and the
top's lists the pins edge by edge. The budget table gives each port group's
clock, outside and inside share and least outside delay, read from the written
functional SDC. The port delays count from the clock at a reference register,
the one that the layout's tree reaches nearest the mean arrival, and the
reference files give that register of each clock with its early, late and mean
arrival at SS. The latency record gives the aggressor read (five core cycles
for every bank and placement), the stop decision (one core cycle), the ring
(11 ring cycles) and the core reset's distribution (five core cycles).

``make handoff-check`` loads every view back. Each level's abstract and
Liberty views are read by the timer with their pins compared, the netlist with
the SPEF and each mode's SDC, and the GDS by KLayout against the abstract. It
also holds the corners' clock to output in order and the files to their
checksums, and it fails on a missing, empty or unreadable view.
``make handoff-check-cases`` shows it failing on four damaged copies of the
partition's views (a cut LEF, a Liberty view without one pin, a cut GDS and an
empty SPEF) and on a cut LEF of the release 1.1 top.

Releases
--------

Release 1.0 is the first. Release 1.1 adds the stall give-up of the pass
scheduler (Interface, Decisions), made as an ECO on the release 1.0 top's final
layout, with the partitions of release 1.0, layout and views alike. Release 1.2
has the function of release 1.1 with change 1 in the sources, and both levels
are laid out again from the RTL with the outline, partition placements and
orientations, pins, pin order, port delays and partition budgets of release
1.0. For the chip the changes are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.5
   * - ``PASS_LIMIT`` (node 0, 0x002)
     - bits 3:0
     - bits 4:0, bit 4 ``STALL_STOP``
     - as release 1.1
     - as release 1.1
   * - ``PASS_LIMIT`` after a write of 0xFFF9
     - reads 0x0009
     - reads 0x0019
     - reads 0x0019
     - reads 0x0019
   * - Class FIFO (Interface, Aggressor read)
     - 13 entries
     - 13 entries
     - 13 entries
     - 14 entries
   * - Ring frame for a node whose core is in reset
     - may be taken
     - may be taken
     - may be taken
     - returns untaken (Interface, Resets)
   * - Top's scan chains 0, 1 and 2
     - 2751, 2751 and 2752 flip-flops
     - 2773 flip-flops each
     - those of its own layout (Interface, Scan)
     - those of its own layout (Interface, Scan)
   * - Test patterns
     - release 1.0
     - generated again for release 1.1
     - generated again for release 1.2
     - generated again for release 1.5
   * - Layout
     - both levels
     - the 1.0 partitions, and the 1.0 top with the ECO
     - both levels, built again
     - both levels, built again

``STALL_STOP`` has no reset, like the other configuration bits, so the host
writes it with ``PASS_LIMIT`` after power-up. With it clear the block behaves as
release 1.0, cycle for cycle, in functional mode. A host written for release
1.0 keeps that behavior as long as it writes bit 4 as 0, and one that checks its
writes by reading them back must expect bit 4. Test patterns shift through the
chains of one layout, so those of one release cannot be used on another.

Release 1.2's views are written in a checkout of 8784773. On those of the
clean run clean-11, ``make handoff-check`` passed: pins, pin order, port delays
and budgets equal release 1.0's, and the top's ``clk`` reference is 487.5 ps at
SS against 488.5 ps (runs/clean_signoff_1_2.rst). The reference is set on the
routed database by the threshold flavours of the root delay's buffers, which
step by 2 to 6 ps. It landed 0.8 ps from release 1.0's in clean-9 and 1.0 ps in
clean-11.

Release 1.5's views are written from main, where ``make handoff`` writes both
levels of its own layout. ``make handoff-check`` passed on the views of clean-14:
pins, pin order, port delays and budgets equal release 1.0's (Clocks for the
references).

Release 1.4's views are written in a checkout of 07c90b8, where ``make handoff``
writes the ECO's top with the release 1.2 partition and ``make handoff-1-2``
the 1.2 top's. ``make handoff-check`` passed on the views of clean-13: pins, pin
order, port delays and budgets equal release 1.0's (Clocks for the references).

Release 1.3 is not signed off (runs/releases.rst, Release 1.3). Its views are
written in a checkout of 622a446, where ``make handoff`` writes the ECO's top
with the release 1.2 partition and ``make handoff-1-2`` the 1.2 top's views.
``make handoff-eco`` writes the same 1.3 views into ``build/handoff_eco/views``,
and ``make handoff-check-eco`` reads them back. ``make handoff-check`` passed on
the 1.3 views of clean-12, with the ``clk`` reference at 487.9 ps at SS against
488.5 ps (Clocks).

The rest of this section is about release 1.1, whose views a checkout of its
commit d9d33d5 writes. No pin, port, latency or port budget changes. The top
keeps its outline and every pin, and the constraints are the same files.
``make handoff-check-ports`` at that commit compares the release 1.1 top's
hand-off with release 1.0's: the pins of the
abstract with their shapes, the pin order, the budget table and every port
delay of both modes must be the same, and the clock must reach the reference
register of each clock within 1 ps of its release 1.0 arrival, which is the
resolution of the budgets. A different register may serve as the reference,
since each layout takes the one nearest its own mean. On the ECO layouts of the
clean runs clean-2 and clean-4 every pin, the pin order, the budgets and the port
delays agree, but the core clock reaches its reference 1.4 ps later than in release
1.0 at SS (489.9 against 488.5 ps), so the check fails there and the claim is
open for ``clk``. The cause is one branch of the tree: the ECO hangs three of
the new clock leaves from the branch net above the pass count's leaves, the
router routes that net again, and its coupling grows from 2.9 to 14.0 fF. The
469 registers below it are clocked 14 to 18 ps later, which moves the mean of
the top's registers by 1.4 ps (run record "Release 1.1 ECO: the stall give-up on
the 1.0 top", section "Clock of the branch above the new leaves"). The port budgets
themselves are met in all four placements on the ECO layout
(``make own-checks-eco`` in clean-4).

Inside those budgets the decision outputs are later. The new give-up row lies
on the path to ``dec_code`` and ``dec_valid``, so their setup slack against the
port delays at SS fell from 114 to 119 ps in release 1.0 to 25.5, 45.9, 53.5 and
107.4 ps (partitions 2, 0, 1 and 3; ``make compare-eco-clocks`` at d9d33d5 in
clean-4). Their clock-to-output arcs in the SS Liberty of clean-4's hand-off, read at the
tables' smallest transition and load, are 1.4 to 120.1 ps later than in release
1.0 (``dec2_valid`` from 617.3 to 737.4 ps, ``dec0_code[1]`` from 644.2 to
718.5 ps). The largest clock to output of the whole view at SS went from 755.3 to
760.2 ps (``make handoff-check``). A chip that budgets these outputs as the
specification does is not affected; one that took slack from release 1.0's
arcs beyond the budget must time again with the release 1.1 views.

The views for a release 1.1 chip are these:

.. list-table::
   :header-rows: 1

   * - Views
     - Release
     - Folder
   * - The top's GDS, abstract, Liberty, netlist, SPEF, SDC, pin order, budgets
       and reference arrivals, written from the ECO's final layout at d9d33d5
     - 1.1
     - ``build/handoff/srp_top_1.1``
   * - The partition's views
     - 1.0
     - ``build/handoff/srp_part``
   * - The latency record
     - 1.0, which still holds
     - ``build/handoff``

The file names in ``build/handoff/srp_top_1.1`` are those of release 1.0, and
the cell is ``srp_top`` in both, so a chip takes one folder or the other and
never both. The top's GDS of release 1.1 holds the release 1.0 partition
layout, as the ECO leaves the partitions alone. The release 1.0 top's views stay
in ``build/handoff/srp_top`` for chips that keep release 1.0.
``make handoff-check`` reads the release 1.1 top's views back with the same
checks as the release 1.0 top's, and the cases of ``make handoff-check-cases``
also show ``make handoff-check-ports`` failing on a copy with one pin moved in
the abstract, one in the pin order, a changed budget and a changed port delay.
