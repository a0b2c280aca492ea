Top placement on provisional partition views
============================================

These are the first four runs of ``srp_top`` through global placement. The
partitions come in as a hardened block. Their abstract was written from the
partition's latest layout, and their timing views from the partition's port
budgets (``flow/srp_top/part_views.tcl``), so every partition port is timed
against exactly the share that the partition's constraints leave to the top.
All slacks below are estimates at SS with placement parasitics, ideal clocks
and the functional SDC (``scan_en`` held low). No clock tree, hold repair,
routing or DRC was run.

Synthesis of the top's own logic gave 27,898 cells, 8,243 of them registers,
and about 4,100 um2 (run 3; run 1 had 27,634 cells on the RTL of that time).
That is 64% over the 17,000 cells of the plan and within the 34,000 of the
limits. In run 4 the placed logic takes 5,269 um2 of the 33,581 um2 left free
in the spine and channels (16%).

.. image:: top_placed.png
   :width: 400

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - Setup
     - free placement
     - syndrome registers held at the east end of the east channel
     - as run 2, partition views from its placed layout (101.5 x 162.4 um)
     - as run 3, rows north and south of the partitions closed
   * - Worst clk slack, less the scan paths below
     - +67 ps (``dec2_valid``)
     - +35 ps (``limit_reached``)
     - +61 ps (``limit_reached``)
     - +31 ps (``limit_reached``)
   * - Worst ``syn``/``dec`` port slack
     - +67 ps
     - +124 ps
     - +99 ps
     - +96 ps
   * - Stop decision (threshold to ``limit_reached``)
     - +90 ps
     - +35 ps
     - +61 ps
     - +31 ps
   * - Bank read to select register
     - +376 ps
     - not recorded
     - +420 ps
     - +372 ps
   * - Select register to ``agg_data`` pin
     - +193 ps
     - not recorded
     - +194 ps
     - +174 ps
   * - Scan pins passing straight through (clk)
     - -166 ps
     - not recorded
     - -171 ps
     - -175 ps
   * - Ring from partition to partition (ring_clk)
     - -1,369 ps
     - -1,369 ps
     - -1,369 ps
     - -1,367 ps
   * - Trial global route overflow, tracks
     - 4
     - 4
     - 6
     - 1
   * - Routing use, M2 to M7
     - 14.3%
     - 14.4%
     - 14.1%
     - 13.9%

The table of runs (rows top-1 to top-4) gives the worst slack of all paths,
which is the ring fault described below. All four runs synthesized the RTL of
commit 46f66c4. Runs 1 and 2 read a working tree that still held uncommitted
edits of the ring node, hence their slightly smaller cell count.

The overflow comes from a trial ``global_route`` on the placed database with
the stock 25% layer adjustment. The tightest spot (96 to 98%) is at the pins
of the west bank column next to the channel in runs 1 to 3, and in the crossbar
channel in run 4.

Run 3 placed 486 cells in the 3 um of rows that the smaller partition leaves
north and south of each partition stack, far from anything they drive. Run 4
closes those rows with placement blockages. The stop decision moved by 30 ps
between runs 3 and 4, which is the spread to expect from one placement to the
next on that path.

Syndrome registers
------------------

In run 1 the placer put the decision registers in the crossbar channel, next
to the thresholds, about 150 um from their east-edge pins. The 356 ps that each
side of the syndrome interface has then kept only 67 ps. Run 2 holds the
weight, decision and ready registers in an inclusive region at the east end of
the channel between the east partitions, as the plan draws them. The port
paths gained about 60 to 90 ps, and the stop decision lost about 55 ps, because
its compare now spans the channel. The decision is a 16-bit ripple compare of
eight OA332 stages (about 450 ps) before any wire, and it is an internal path
that repair can still work on, while the port budgets are fixed at the
boundary, so the region stays.

Select registers and request slices
-----------------------------------

The plan draws each partition's request slice and select register beside its
aggressor pins. Placed freely, all four select registers sit in the middle of
the crossbar channel (y 165 to 208 um) and the request slices spread between
there and the pins. Both budgets hold with room (bank read +420 ps, top side of
``agg_data`` +194 ps), so no region is used for them. The latency is set by the
registers, not by where they sit, and stays five cycles.

Budget faults found
-------------------

Two groups of paths fail on the partition views by construction, and placement
cannot mend them:

- The ring runs from partition to partition with no top register between
  (``u_part_nw`` to ``u_part_sw`` to ``u_part_se`` to ``u_part_ne``, which the
  11-cycle ring latency in Interface depends on). The partition's constraints
  give the outside 45% of each ring port, so a partition's ``ring_out`` may take
  5,467 ps inside and the next one's ``ring_in`` another 5,467 ps, more than the
  ring period. The partition's ring ports need an outside share of about 55% or
  more on each side, so that two inside shares and the wire fit in 10 ns.
- ``scan_in[19:4]`` and ``scan_out[19:4]`` pass straight between top pins and
  partition pins. The top's limits give the outside 40% of the period, the
  partition's constraints the top another 45%, which leaves 55 ps for up to
  300 um of wire from the north edge. The partition's scan ports need a larger
  outside share (for example 75%), or the top's scan pins a place nearer each
  partition. In shift mode, at 10 ns, the same paths pass.

Not run or not checked
----------------------

The partition's own LEF and timing views do not exist yet, so partition
internals, clock latency inside the partition and hold are not in these
figures. Shift mode was not timed at placement. The ring paths above are
reported at their budget, not at their real delay.

``signoff run signoff/srp_top.toml --early`` on the placed DEFs of runs 3 and 4 gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing in
both modes. Its first try failed exceptions on one case analysis in the shift
SDC whose comment was a single word, which was then written out. It judged no
partition paths, because it found no partition Liberty at the path that the
configuration names.
