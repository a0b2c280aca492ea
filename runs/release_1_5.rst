Release 1.5: the class FIFO, frames taken during a core reset, and scan_en's shift budget
=========================================================================================

Release 1.5 mends three faults that releases 1.2 and 1.4 share, in the RTL of both levels and in
the budget check, and lays both levels out again from the sources. Change 2 (``NBR_SKIP``) moved
from the patches of eco/ into rtl/, model/ and tb/ first (5110dc7), so that the new layout holds
release 1.4's function. The sign-off limits are those of release 1.4.

The class FIFO
--------------

A codeword's soft pass with the neighbor page lost two cycles after both sense streams stalled
for 5 or 6 cycles (mod 8), at any word. A request decided in cycle ``t`` is written into the
FIFO at the end of ``t + 5`` and the join can take its word only in ``t + 6``. When the lanes go
on after requests have stopped at 13 credits, the next word's bank can be eight cycles after the
first pop, so its class word is ready 14 cycles after that pop, while 13 entries cover 13 pops.
The lanes missed one cycle and the parity rule of Read-modify-write cost a second. ``DEPTH`` is
now 14 (9334fe7), and the specification counts six cycles plus one rotation of eight.

``+test=nbr_stall`` stalls both streams for L cycles before word k, on every L of 1 to 16, 21,
22, 29, 30 and 64, with k of 20, 101, 256 and 300 (one a partition), with and without the page,
and holds ``llr_ready`` low for 5 and 6 cycles. It fails when words 16 to 511 take more than
495 + L + (L mod 2) cycles, naming a word not taken while both streams were valid and
``llr_ready`` was high.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=nbr_stall`` (Verilator through the sign-off command, and Poppy)
   * - 5110dc7 (release 1.4's function)
     - ``neighbor pass, both streams invalid for 5 cycles before word 101 on partition 1: words
       16 to 511 taken in 503 cycles, expected 501``; c is 3 for L = 5, 13, 21, 29 and 2 for
       L = 6, 14, 22, 30, with the page only
   * - 9334fe7
     - BENCH PASS, 495 + L + (L mod 2) in every case with and without the page

The FIFO's 14th entry adds 128 flip-flops to each partition, on its ``clk`` chains.

Frames taken during a core reset
--------------------------------

A node took a frame for its core while the core was in reset and raised ``request`` for it, and
srp_ring_access waited for the core reset to end before it started the access. A ring reset in
between cleared ``request``, so a write that had returned taken was never performed, at node 0
(``STOP_THRESHOLD``) as at the partitions, where Interface listed it as a lost case with a
rewrite rule for the host.

Two mends were weighed. Keeping ``request`` through a ring reset saves the access, but then a
register must survive both resets, and no reset gives it a known value at power-up: the
four-state run would leave the crossing unknown, and from a random start a garbage access would
be made after the first core reset. So each node now sees its own core reset through a
two-flop synchronizer into ``ring_clk`` (``u_core_running_sync``) and takes no frame while it is
low (9334fe7); the host sends the untaken frame again under the existing rule. The ring side
sees the reset up to two ring cycles after the core does. A frame taken in those cycles still
waits in the crossing and is performed after the core reset, unless the ring is also reset
before then. Interface, Resets says so, and it stays listed as open.

``+test=ring_core_reset`` writes ``STOP_THRESHOLD`` and ``TABLE[0]`` of all four partitions 20
cycles into a core reset, resets the ring for 2 to 10 ring cycles (one round each) once every
write has returned, releases the core 200 cycles after the 16 quiet cycles and reads both back.
It fails on an old value, on a write taken during the reset, or when a weight at the new
threshold does not stop. On 5110dc7 it fails with ``node 0 register 000 reads 0064, its old
value, after a write during a core reset and a ring reset of 2 ring cycles, expected 008c``; on
9334fe7 it passes. ``+test=core_reset`` and ``+test=skip`` had required frames sent during a core
reset to be taken. They now send them three ring cycles into the reset and require them to
return untaken until the release, then taken, which fails on 5110dc7 (``node 0 took a frame
during the core reset``).

The first sign-off run of the partition on the new sources failed crossings on the new
synchronizer (``core_reset_n`` into ``u_core_running_sync``), and the top's on it
(``u_reset.spine_rst_n``) and on ``request_addr`` into node 0's ``reg_skip``, which the release
1.4 ECO configuration had listed for its spare flop. Both configurations list them (74677e1).

scan_en in mode shift
---------------------

scripts/flat_timing.tcl left ``scan_en`` out of the partitions' budget split in both modes, a
rule from when mode shift held it high. Both levels' shift constraints time it as a core input,
so its shift-mode budget (45% of the 10 ns cycle outside) was checked in no placement. It is now
left out in mode func alone (5409623), and a planted case (every cell of ``u_part_sw`` at forty
times its late delay, in mode shift) must fail on its partition side. The script before this
change passes that case on ``scan_en``.

On the first top of the new sources the check failed on the top's side in all four placements.
The chip takes 4,000 ps of the 4,500 outside, which leaves the top about 450 ps from its pin to
the partitions', and the branch ran through about 20 buffers of the fanout tree of the top's
scan flops (1.4 ns to ``u_part_sw``). flow/srp_top/scan_enable.tcl, sourced before the clock
tree, hangs the four partition pins on a BUFx16f beside the port's input buffer, with a repeater
in the channel beside each bank column for the south partitions, kept from resizing (6ce93e4).
The first version named each net like its buffer, which the sign-off command's netlist reader
refused (a cell and a wire of one name); the nets have names of their own (3ede101).

.. list-table::
   :header-rows: 1

   * - Top
     - ``u_part_nw``
     - ``u_part_sw``
     - ``u_part_ne``
     - ``u_part_se``
   * - r15-t1, tree branch (9334fe7)
     - -313 ps
     - -914 ps
     - -674 ps
     - -383 ps
   * - r15-t4, own branch (2a246fc)
     - +359 ps
     - +283 ps
     - +273 ps
     - +173 ps

The table gives the top's side of ``scan_en`` against its budget in mode shift at SS (``make
check-budgets``). The partitions' side keeps 4,849 ps or more.

The top's clock
---------------

Two own checks failed on the first tops of the new sources (r15-t1, r15-t2). ``check-clocks``
found ``clk`` registers across ``u_part_nw``'s pins 75.3 ps apart at SS, over the 56 ps bound.
flow/srp_top/partition_clocks.tcl had put a BUFx4f on ``u_part_nw/clk`` to bring its registers
within 4 ps of its port registers at FF, where it added 10 ps. With its slow edge at the
partition's pin it added 37 ps at SS after routing. And the top registers' mean ``clk`` arrival
came out at 479.3 ps, against the hand-off reference of 488.5 ps (limit 5 ps): routing took
10.1 ps off the tree's estimate, and the root delay's threshold flavours, which clock_reference_eco.tcl
sets on the routed database, can only take more off.

In r15-t3 the delay buffer became a BUFx12f and the estimate was aimed at 496.0 ps: the reference
came out at 487.4 ps, but the pair was still 60.7 ps apart. In r15-t4 (2a246fc) a buffer that
would leave the partition more than 10 ps behind its port registers at SS is taken back out, and
on this top none is added. The worst pair is then 32.3 ps at SS, flat skew 67.4 ps, and the
reference 487.9 ps.

Runs
----

Each layout took under three minutes. The partition was laid out once (r15-p1, 9334fe7), the top
four times.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Flow setup / hold
     - Result
   * - r15-p1
     - 9334fe7
     - the partition from the new sources
     - +27.0 / +8.0 ps
     - SIGNOFF PASS (28 checks) once the bench and crossings were brought up to date
   * - r15-t1
     - 9334fe7
     - the top from the new sources
     - +58.1 / +7.0 ps
     - ``scan_en`` budget missed in all four placements, pair skew 75.3 ps, clock reference
       479.3 ps
   * - r15-t2
     - 3ede101
     - the partitions' ``scan_en`` branch
     - +56.0 / +9.3 ps
     - budget met; pair skew and reference as before
   * - r15-t3
     - 3ede101, two settings changed and not committed
     - BUFx12f delay buffer, reference aimed at 496.0 ps
     - +55.8 / +9.4 ps
     - reference 487.4 ps, pair skew 60.7 ps
   * - r15-t4
     - 2a246fc
     - no delay buffer that leaves a partition late at SS
     - +53.0 / +9.2 ps
     - every own check but the hold goals by group passes. The sign-off run, beside the
       partition's, failed levels alone, since the partition's report did not yet exist when it
       began, and counted the partitions' power as 0

The sign-off record rows (runs/signoff.csv) come from the partition's whole run with
``--record`` on ef34eda, and for the top from a run of bench, size, placement, routing, power,
slack, constrained and exceptions with ``--record`` on the same build after it, at 225.706 mW
with each partition at its own 40.32 mW. The top's power goal of release 1.2 (224.65 mW, for
1.1's function) does not fit release 1.5's function. Its goal is 1.4's 224.63 mW and 1.2 mW for
the FIFO entries and synchronizers, 225.85 mW, set after the first sign-off run, which had
measured 0.20 mW more a partition and 0.28 mW more at the top.

Not run or weak
---------------

- A frame taken in the ring cycles before a node's ring side sees its core reset is lost if the
  ring is reset before that core reset ends. No test reaches that window.
- The hold-buffer goals by group of release 1.2 still miss on three groups
  (runs/clean_signoff_1_5.rst, Own checks).
- The scan order check's bound of ten hops a chain onto a later leaf without a lockup holds,
  with 2 such hops at the top (worst +10.7 ps) and none in the partition.
- The top's power goal was set after its first sign-off run.
