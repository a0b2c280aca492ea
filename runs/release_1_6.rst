Release 1.6: writes that return taken across a ring reset
=========================================================

Release 1.6 mends the ring nodes so that every write that returns taken is performed, and lays
both levels out again from the sources. The sign-off limits are those of release 1.5.

The fault
---------

A ring reset cleared the ring side's ``request`` of a write that had returned taken before the
core had made the access, and the write was lost. It happened in two ways. Around a core reset,
a node still took frames for up to two ring cycles after its core had entered reset (the ring
side sees the reset through a two-flop synchronizer), and srp_ring_access masked ``start`` with
the core reset, so the write waited for the reset to end and a ring reset in between dropped it.
With a slow core clock and no core reset at all, the last node in the ring raises ``request``
only about six ring cycles before a ring reset that the host sends on the frame's return, and a
core clock near 100 ns had not yet sampled it.

The mend
--------

Release 1.5 had weighed keeping ``request`` through a ring reset and set it aside, because such a
register survives both resets and nothing else gives it a known first value. Release 1.6 keeps it
and settles the first value with both resets together (4df1cb6):

- A ring reset clears a read's request, whose answer it drops anyway, but not a write's. That
  stays until its acknowledge is seen, and the node returns frames untaken until then. (A read
  that the ring reset drops limits the core clock all the same, as the last section shows.)
- The core side makes a pending access during a core reset too. Its write reaches the
  configuration registers and tables, which the core reset keeps, and a write to a register that
  the core reset clears has no effect.
- Only the ring reset together with the core reset, as the ring side sees it, clears a request.
  Power-up must therefore hold both resets low together for at least 16 cycles of each clock
  (Integration, Resets). The core-running synchronizer loses its ring reset, so that the ring
  side sees the core reset during a ring reset.
- A write taken just before a core reset that a ring reset then meets is safe once the core has
  made it, which takes two core edges within the six ring cycles. Integration, Clocks asks for
  ``clk`` at no less than a third of ``ring_clk``'s frequency where the ring may be reset during
  a core reset.

The testbench's power-up held ``rst_n`` low for only 20 core cycles, so the two resets never met
at a node and every run in the four-state simulator stopped on an unknown ring access. It now
holds both low for 18 ring and 20 core cycles (9ca6c0c). That moved the clocks' phase, and with it
the bench's sense throughput (63.5 to 63.54 bits a cycle) and the partition's power at the
workload (40.401 to 40.381 mW on the same layout).

Tests
-----

Three tests join existing runs (9ca6c0c). ``ring_write_sweep`` sweeps ``rst_n``'s fall in 1.5 ns
steps over each node's take of a write (node 0's ``STOP_THRESHOLD`` and a ``TABLE`` word of each
partition) at rated clocks, resets the ring within 20 core cycles of the frame's return, and reads
back after the core reset. ``ring_write_slow`` writes 30 times over the five nodes with ``clk`` at
150 to 250 ns and no core reset, and resets the ring within three ring cycles of each return.
``ring_write_bound`` is the sweep at ``clk`` 30 ns, a third of ``ring_clk``'s frequency, with the
ring reset in the first ring cycle after the return.

.. list-table::
   :header-rows: 1

   * - Test
     - d0a679a (release 1.5), Verilator / simulator
     - 4df1cb6, both
   * - ``ring_write_sweep``
     - 109 of 131 taken writes lost / 112 of 132
     - none lost
   * - ``ring_write_slow``
     - 30 of 30 lost
     - none lost
   * - ``ring_write_bound``
     - 144 of 156 lost
     - none lost

On release 1.5 the sweep's first loss is ``node 0: a write taken with rst_n falling -3.6 ns after
edge 0 was lost across the ring reset``, and every node loses writes. A probe of the bound test at
slower core clocks lost nothing at 45, 60 and 75 ns, and 3 of 310 writes at 90 ns, all at node 3,
the last in the ring (simulator only, not a test).

The sign-off mutant checks run the bench in two states from all ones, where mutant 106 of the
partition's draw (both resets no longer clear a crossing) changes no port. The pin-level checks
in four states catch it (tb/README.rst, Mutants).

Layout
------

Each layout took under ten minutes. The partition was laid out once (r16-p1) and the top three times.

The partition came out with one more level in its ``clk`` tree than in release 1.5 (476 buffers
against 426, latency 314.5 to 325.4 ps against 304.1 to 316.8 ps), from a placement whose
wire length grew by 2.5% on a netlist that synthesis had mapped 202 cells smaller. The tree
builder reported a clock gate reached 205.7 ps before its last register, against 166.4 ps. Clock
power rose by 0.07 mW and the hold buffers from 1,145 to 1,407, most of them on input ports,
whose hold the later clock makes harder. The first sign-off run then found the partition's power
at 40.401 mW against the goal of 40.4 mW, on the bench's old power-up; on the new one it is
40.381 mW, and the partition signs off. No setting was changed for it. A trial that let the tree
builder copy clock gates (``-clone_clock_gates``) copied none and built the same tree, so it was
dropped.

On the first top (r16-t1), sign-off missed hold by 0.7 ps at FF from ``syn2_valid`` to
``g_part[2].u_sched.weight_valid``, where the flow's final report gave +10.1 ps. The port delays
count from the register nearest the mean ``clk`` arrival, which each timer picks on its own
extraction: the flow picked ``g_part[1].g_llr_cross.u_llr_spine_skid.place_data[1][249]`` at
254.7 ps at FF, and sign-off ``g_part[0].g_llr_cross.u_llr_spine_skid.place_data[0][54]`` at
245.9 ps. flow_margins.tcl then timed the hold of every core data input 10 ps early in the flow
alone (e734f76). The top laid out again from the tree (r16-t2) met setup by 54.0 ps and hold by
9.8 ps, but took 1,112 hold buffers against 870, and its cell area of 6,223.2 um2 missed the goal
of 6,221.2 um2 in the sign-off run. On r16-t1 only the ports into the schedulers (``syn*``),
whose registers the tree clocks about 50 ps after the reference, had come within 5 ps at FF, and
every other input had kept 19 ps or more. So the margin now moves those 68 ports alone
(b4f9747), and r16-t3 meets setup by 46.7 ps and hold by 4.0 ps, on ``syn1_weight[5]``.

r16-t2 was laid out in a copy of the repository one folder deeper than the working tree, and its
GDS merge there found none of the kit's LEF files, since the layer properties name them from the
DEF's folder. The merge's warnings ('creating dummy macro') left every standard cell out of the
GDS, and the sign-off run failed lvs on 197,282 cells. The final stage run again in the working
tree gave a GDS with every cell and the same DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Flow setup / hold
     - Result
   * - r16-p1
     - 4df1cb6
     - the partition from the new RTL
     - +20.3 / +10.7 ps
     - SIGNOFF PASS (28 checks) with the new bench; the first run, on the old bench, failed the
       power goal by 0.001 mW and the record (wire length 2.5% over)
   * - r16-t1
     - 4df1cb6
     - the top from the new RTL
     - +69.7 / +8.8 ps
     - hold at FF -0.7 ps on ``syn2_valid``; stopped before its end
   * - r16-t2
     - e734f76
     - core data inputs' hold 10 ps early in the flow, from the tree
     - +42.1 / +10.5 ps
     - SIGNOFF FAIL on the cell area goal alone (6,223.2 against 6,221.2 um2); slack passes
       (setup +54.0, hold +9.8 ps)
   * - r16-t3
     - b4f9747
     - the weight inputs' hold alone 10 ps early, from the tree
     - +21.8 / +6.2 ps
     - slack passes (setup +46.7, hold +4.0 ps); laid out again in clean-15

The sign-off record rows (runs/signoff.csv) come from the partition's whole run with
``--record`` on r16-p1 and the new bench (8fd84d1), and for the top from the whole run with
``--record`` on r16-t2 (888dcaa), whose size, routing and slack rows a run of size, routing,
parasitics, slack and electrical with ``--record`` on r16-t3 then renewed. The top's power row
(225.74 mW) is r16-t2's.

Read dropped by a ring reset
----------------------------

After the release, a read dropped by a ring reset was found to end the node's next frame when
``clk`` runs far slower than ``ring_clk``. The ring reset clears a read's ``request``, but the
core side may already hold it in its synchronizer and make the access after the reset, up to
three core cycles later. With a slow core clock the node has by then taken its next frame, and
the late ``acknowledge_seen`` ends that frame's request and, for a read, sets its answer with the
dropped read's data. A read of another word then answers the dropped word, and a write that
returned taken is never made. Release 1.6 had stated its clock bound only for a ring reset
during a core reset, and allowed any ratio otherwise.

The ring's rated clocks (``clk`` 1.111 ns, ``ring_clk`` 10 ns) are far from this case, so the
design is unchanged and the documents state one bound instead: the ring may be reset only with
``clk`` at no less than a third of ``ring_clk``'s frequency (Interface, Ring reset; Integration,
Clocks). The RTL's comments changed to match. The clean run clean-16 of 4a9582e built the same
DEFs as clean-15 and signed off both levels again (runs/clean_signoff_1_6.rst).

The new test ``ring_read_bound`` joins the run of ``ring_release``, ``commit_search`` and
``ring_write_bound``. At node 0 and each partition it sends a read, resets the ring for 2 to 6
ring cycles at every ring cycle from the read's return to its answer, and after the 16 idle ring
cycles sends a read of a second word and a write of a third, in either order, then the dropped
read again. At the bound it prints, in Verilator (sign-off bench, both levels) and in the
simulator with the pin-level checks::

    ring_read_bound: 225 rounds with clk at 30.000 ns, 220 with the read dropped, 0 wrong answers, 0 lost writes, 230 frames returned untaken

With ``+bound_period_ns`` the same test was run outside the bound (simulator, report only):

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Result
     - Rounds
     - Wrong answers
     - Lost writes
   * - 30 ns
     - pass
     - 225
     - 0
     - 0
   * - 45 ns
     - pass
     - 306
     - 0
     - 0
   * - 90 ns
     - fail
     - 543
     - 23
     - 17
   * - 150 ns
     - fail
     - 825
     - 126
     - 246
   * - 250 ns
     - fail
     - 1,425
     - 202
     - 210

At 150 ns every node fails, for example::

    BENCH ERROR [ring_read_bound] node 4 register 006 answers de19, expected a0b6, after a ring reset of 5 ring cycles 14 ring cycles after the read of 00d, read first, clk at 150.0 ns

At the bound the case is reached only in part. The reset can fall only after the read's command
has returned, and at nodes 0 and 1 the core side has made the read by then, so only the answer is
dropped. A throwaway probe in the node (not kept) saw 27 acknowledges of dropped reads arrive
after the reset at nodes 2 to 4, each at least 17 ring cycles before the next frame was taken.
Earlier probes of the same kind lost the first write at 75 ns and none at 45 or 60 ns.
``ring_write_slow`` runs below the bound and passes, since it drops no read before its writes.
