Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans and the
design's own hazards. Each row gives a case that failed and how the plan, now
the Specification, was changed. Rows S1 to S4 come from a second pass over the
changed plan.

Tests are named as the testbench runs them (``+test=NAME``). All nine runs pass
on the RTL, in the sign-off command's bench check and in the simulator. Runs
are records in runs/. A row marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A slot's full mark was set by ``fill_last`` and never cleared. The
       second neighbor-using codeword on a partition ran on the first one's
       page, an early ``fill_last`` started a pass on a half-filled page, and a
       hold-off of the fill port for a busy slot blocked every partition.
     - The neighbor command clears the full mark. Only 512 in-order words
       ending with ``fill_last`` set it. Any other word is taken, dropped and
       counted, and ``fill_ready`` does not depend on the slot.
     - ``+test=neighbor``: two neighbor codewords in a row with different
       pages, early, missing and repeated ``fill_last``, a page sent twice
   * - R2
     - high
     - A node's crossing takes about four ring cycles while frames arrive
       every two. Sixteen back-to-back table writes lost half their frames, and
       a write held during a pass blocked the node for 57 ring cycles.
     - A node takes a frame only when its crossing is idle and marks it taken.
       The host resends untaken frames. Table writes go to a shadow table.
     - ``+test=table``: sixteen back-to-back writes during a pass and during
       a core reset, then a read-back of the whole table; ``+test=registers``:
       write bursts to every partition
   * - R3
     - high
     - The ring took frames an unstated time after ``ring_rst_n`` rose, and a
       frame cut by the release left a data word that decoded as a write to
       another register.
     - Interface states the idle time after release (16 ring cycles). A node
       ignores words after a reset until one has bit 15 clear.
     - ``+test=ring_release``: frames sent back to back across the release at
       two phases, with data words 0x9F21, 0x8202 and 0x860F
   * - R4
     - medium
     - With one register stage a node could not put a two-word answer into
       the ring without overwriting the next frame's command word.
     - Two stages a node, answers only in two consecutive idle words, one held
       answer, one read outstanding a node.
     - ``+test=registers``: frames separated by single idle words, a core
       register read in every node
   * - R5
     - medium
     - ``llr_ready`` reached the partition three registers late, and the
       plain registers in the top's slices could not hold a word, so one was
       lost.
     - Every valid/ready slice is a two-entry skid register with a registered
       ready.
     - ``+test=backpressure``: ready dropped for one cycle and for random
       stretches of 1 to 20 on every LLR, sense, fill and command path, every
       word checked for loss and repeats
   * - R6
     - medium
     - The 13-entry class FIFO lay inside the measured aggressor latency,
       which then read 5 to 13 cycles.
     - The latency runs from the request register to the FIFO write, a
       constant five cycles.
     - ``+test=workload`` (``agg_latency_cycles`` 5, spread 0, read from
       ``AGG_LATENCY`` of every partition), and an assertion in the partition
       that every request's latency is 5
   * - R7
     - medium
     - At the pass limit with a weight under the stop threshold, codes 0 and
       3 both held. A weight during a neighbor fill had no outcome.
     - Rows are taken in the order 0, 3, 2, 1. A weight outside states idle
       and wait is ignored and counted.
     - ``+test=decisions``, with an assertion in the scheduler that one row
       holds for each decision
   * - R8
     - medium
     - The weight port had no ready. A weight offered during a core reset or
       in the first cycle after it was taken and never decided.
     - ``syn_ready`` comes from a register at the east edge and is low during
       a core reset.
     - ``+test=core_reset``, ``+test=decisions``: weights during and just
       after a core reset, and an assertion that each weight taken gets one
       decision
   * - R9
     - low
     - Pass 0 wrote a table entry of -8 into the buffer without saturation.
     - Pass 0 adds the correction to zero through the saturating adder.
     - ``+test=table``: a -8 entry in pass 0; every run checks every LLR on
       the port within -7 to +7
   * - R10
     - high
     - With one source point per bump at a 50 um pitch, the top's drop over
       the macro blocks scaled to about 3.4%, above the top's share.
     - Sources are the points on the M9 straps under each 16 um pad. The drop
       is split 0.8% in a partition and 2.2% at the top, and bumps move closer
       over the macros if the top still reads high.
     - runs/top_signoff_1.rst: the top's drop with pad points reads 2.93%
       (VDD) and 3.00% (VSS), still above the share and open; the run with
       single points was not made
   * - R11
     - medium
     - LLR pins beside the macro block sent 259 nets through the 10 um strip
       east of it, 77% of its vertical tracks before the clock.
     - All partition pins sit on the spine edge beside the lane array.
     - runs/srp_part_first_placement.rst and
       runs/srp_part_channel_openings.rst: global routing of ``srp_part`` with
       macros, pins and straps placed; the floorplan check holds the strip to
       the clock alone
   * - R12
     - low
     - In the NW placement the farthest bank lay about 315 um from the select
       register, beyond the 250 um allowed.
     - Select registers stay beside each partition's pins in all four
       placements, and the allowance is 350 um (about 750 ps of 1,111 ps).
     - runs/flat_timing_routed.rst: budgets on ``agg_data`` hold in all four
       placements, +252 ps from NW's farthest bank (bank 7, 366 um) to its
       select register
   * - R13
     - low
     - The banks' supply pins are M4 stripes parallel to M6, so the top's mesh
       had no crossing at which to reach them.
     - M5 straps over both bank columns, joined to M4 and M6.
     - runs/top_signoff_1.rst: the sign-off grid and macros checks pass on
       both rails
   * - S1
     - high
     - The copy into the working table could fall between the writes of one
       update (word 5 written, word 6 returned untaken and resent), so the
       next pass ran on half of the new table.
     - The copy is made only after a ``TABLE_COMMIT`` write and while no pass
       runs. The host writes commit after every table write has returned
       taken, and writes the table again only once commit reads 0.
     - ``+test=table``: a pass started between table writes uses the whole
       old table, and a commit swept across the pass start gives one table a
       pass
   * - S2
     - high
     - A sense or fill word offered before a core reset was taken after it
       and used as the first word of a new pass or page.
     - The channel sequencers, the read-data fabric and the decoder share the
       core reset with this block, so no traffic from before a core reset is
       sent after it (Integration, Clocks and resets).
     - ``+test=core_reset``: a reset in mid-pass and mid-page, then a new pass
       and page from a bench that keeps the rule
   * - S3
     - medium
     - A write that returned untaken was resent after a later write to the
       same register had been taken, so the older value overwrote the newer
       one.
     - The host keeps at most one frame outstanding for each node.
     - ``+test=registers``: two writes to one register in a row end with the
       later value; the host model keeps the rule
   * - S4
     - high
     - A ring reset released between a command word and its data word. The
       node dropped the data word for itself but passed it on, and the next
       node read it (0x8605) as a write of ``TABLE[5]`` in node 1.
     - Until a node has received a word with bit 15 clear after a ring reset,
       it sends idle words downstream in place of what it receives.
     - ``+test=ring_release``: cut data words 0x8202 and 0x860F, and no
       register changes except through whole frames
