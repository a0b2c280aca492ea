Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans and the
design's own hazards. Each row gives a case that failed, its severity, how the
plan (now the Specification) was changed, and the test or run that covers the
fix with its result. Rows S1 to S4 come from a second review of the changed
plan. Rows L1 to L4 are faults that the layout runs and the testbench showed
later, with the change that each led to. Rows E1 to E5 come from the review
of release 1.1's change plan (the stall give-up), and rows from V1 on from the
review of release 1.2's revision plan (change 1 in the sources, scan order by
clock leaf, spare cells).

Tests are named as the testbench runs them (``+test=NAME``, see
tb/README.rst). Every bench run passes on the RTL of ca3802e, and on the
synthesized and final netlists of both levels, in the sign-off runs part-6
(runs/srp_part_signoff_2.rst) and top-6 (runs/top_signoff_1.rst, where only the
drop, the M7 strap width and clock slew failed). The grid and the top's clock
tree have changed since top-6 for those three failures. A result that depends
on the clean run of ``make signoff`` is taken from that run, and its figure
stands in the targets table of README.rst. The assertions named below are in
the RTL and are live in every bench run. Run names such as top-6 are rows of
runs/runs.csv.

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 22 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - high
     - A slot's full mark was set by ``fill_last`` and never cleared. The
       second neighbor-using codeword on a partition ran on the first one's
       page, an early ``fill_last`` started a pass on a half-filled page, and a
       hold-off of the fill port for a busy slot blocked every partition.
     - The neighbor command clears the full mark. Only 512 in-order words
       ending with ``fill_last`` set it. Any other word is taken, dropped and
       counted, and ``fill_ready`` does not depend on the slot.
     - ``+test=neighbor``: two neighbor codewords in a row on one partition
       with different pages, the second page with early, missing and repeated
       ``fill_last``, words out of order and the page sent twice, three slots
       interleaved, and words for idle and full slots, all checked against the
       model. The scheduler's assertion ``a_full_page`` allows a neighbor pass
       only on a full slot.
     - pass
   * - R2
     - high
     - A node's crossing takes about four ring cycles while frames arrive
       every two. Sixteen back-to-back table writes lost half their frames, and
       a write held during a pass blocked the node for 57 ring cycles.
     - A node takes a frame only when its crossing is idle and marks it taken.
       The host resends untaken frames. Table writes go to a shadow table.
     - ``+test=table``: sixteen back-to-back table writes to one partition
       during a long pass and again during a core reset, each word read back.
       ``+test=registers``: sixteen back-to-back writes to every partition at
       once. The assertions ``request_stable`` (ring node) and
       ``read_data_stable`` (ring access) hold a crossing's fields and read
       data still while its request or acknowledge is high.
     - pass
   * - R3
     - high
     - The ring took frames an unstated time after ``ring_rst_n`` rose, and a
       frame cut by the release left a data word that decoded as a write to
       another register.
     - Interface states the idle time after release (16 ring cycles). A node
       ignores words after a reset until one has bit 15 clear.
     - ``+test=ring_release``: frames back to back across the release at two
       phases, with data words 0x8202, 0x9F21, 0x860F, 0x8A0E, 0xC60F and
       0xA20E, after which every register must hold its old value or a whole
       frame's. ``+test=ring_reset``: a frame in the first ring cycle that the
       host may use after the release.
     - pass
   * - R4
     - medium
     - With one register stage a node could not put a two-word answer into
       the ring without overwriting the next frame's command word.
     - Two stages a node, answers only in two consecutive idle words, one held
       answer, one read outstanding a node.
     - ``+test=registers``: frames one idle word apart, with a write, its
       read-back and a read of a core register (``STATUS``,
       ``STRAY_WEIGHTS``) in every node, every answer checked against the
       model.
     - pass
   * - R5
     - medium
     - ``llr_ready`` reached the partition three registers late, and the plain
       registers in the top's slices could not hold a word, so one was lost.
     - Every valid/ready slice is a two-entry skid register with a registered
       ready.
     - ``+test=backpressure``: ``llr_ready`` low for one cycle after 1 to 8
       ready cycles, then low for 1 to 20 cycles at a time, on every LLR port,
       with random stalls on the sense streams, commands, fill traffic and
       ring. Every LLR word, command and fill outcome is checked against the
       model, so a lost or repeated word fails. Assertions in the LLR output
       buffer and the class FIFO forbid a push into a full stage.
     - pass. The skid slices have no assertion of their own.
   * - R6
     - medium
     - The 13-entry class FIFO lay inside the measured aggressor latency,
       which then read 5 to 13 cycles.
     - The latency runs from the request register to the FIFO write, a
       constant five cycles.
     - ``+test=workload`` prints ``agg_latency_cycles`` and
       ``agg_latency_spread_cycles`` from ``AGG_LATENCY`` of every partition.
       An assertion in the partition holds every class FIFO write to five
       cycles after its request in every run, including the random stream
       stalls of ``+test=backpressure``.
     - pass, 5 cycles with a spread of 0 (runs/signoff.csv)
   * - R7
     - medium
     - At the pass limit with a weight under the stop threshold, codes 0 and
       3 both held. A weight during a neighbor fill had no outcome.
     - Rows are taken in the order 0, 3, 2, 1. A weight outside states idle
       and wait is ignored and counted.
     - ``+test=decisions``: a weight under the stop threshold at the pass
       limit, a limit above 8, and stray weights while a pass runs, while a
       command waits and while the neighbor page is awaited. The scheduler's
       assertion ``a_one_row`` checks that exactly one row holds for each
       weight decided.
     - pass
   * - R8
     - medium
     - The weight port had no ready. A weight offered during a core reset or
       in the first cycle after it was taken and never decided.
     - ``syn_ready`` comes from a register at the east edge and is low during
       a core reset.
     - ``+test=decisions``: a weight held across a core reset and one offered
       in the first cycle after a reset. ``+test=core_reset``: a weight and a
       fill word in the first cycle after a reset. The bench fails a weight
       taken during reset and a decision that no weight asked for, and the
       assertion ``a_decided`` checks for a decision in the cycle after each
       weight is accepted.
     - pass
   * - R9
     - low
     - Pass 0 wrote a table entry of -8 into the buffer without saturation.
     - Pass 0 adds the correction to zero through the saturating adder.
     - Every run: the bench writes -8 into every class entry of pass 0 for
       sense bit 0, and into two for sense bit 1, and checks every LLR on every
       port against the model and within -7 to +7.
     - pass
   * - R10
     - high
     - With one source point per bump at a 50 um pitch, the top's drop over
       the macro blocks scaled to about 3.4%, above the top's share.
     - Sources are the points on the M9 straps under each 16 um pad. The drop
       is split 0.8% in a partition and 2.2% at the top. The top's excess in
       top-5 and top-6 lay where the analysis feeds in each partition's power,
       and was taken out with wider partition supply straps and M6 straps
       either side of those rows, with the bumps left on their plan
       (Specification, Power).
     - The top's drop with pad points in runs top-5 (8.49% on VDD, 8.29% on
       VSS) and top-6 (2.93% and 3.00%), runs/top_signoff_1.rst. The drop
       probe with pad points read 2.62% on VDD before the grid changes
       (sign-off read 3.05% on that layout), 1.22% with the M6 alignment and
       0.87% on VDD and 0.85% on VSS with the wider partition straps as well
       (Integration, IR drop shares). ``make ir-probes`` compares single
       points with pad points, and the sign-off ir check reads the final grid,
       both in the clean run.
     - fail in top-5 and top-6; pass in the clean run clean-1: sign-off read
       1.26% on VDD and 1.41% on VSS, and the probe read 0.87% and 0.85% with
       one point a pad and with the pad points alike
       (runs/clean_signoff.rst).
   * - R11
     - medium
     - LLR pins beside the macro block sent 259 nets through the 10 um strip
       east of it, 77% of its vertical tracks before the clock.
     - All partition pins sit on the spine edge beside the lane array.
     - Global routing of ``srp_part`` with macros, pins and straps placed in
       runs part-1 and part-2 (runs/srp_part_first_placement.rst,
       runs/srp_part_channel_openings.rst). The floorplan check holds every pin
       to the spine edge beside the lane array and the strip free of cells.
       Detailed routing of part-4 to part-6 has no violations.
     - pass. The use of the strip's tracks was not reported.
   * - R12
     - low
     - In the NW placement the farthest bank lay about 315 um from the select
       register, beyond the 250 um allowed.
     - Select registers stay beside each partition's pins in all four
       placements, and the allowance is 350 um (about 750 ps of 1,111 ps).
     - runs/flat_timing_routed.rst, on both routed levels: the budgets on
       ``agg_data`` in all four placements, and flat setup at SS from
       ``u_part_nw``'s farthest bank (bank 7, 366 um) to its select register
       and on to its aggressor input register. ``make check-budgets`` and
       ``make flat-timing`` in the clean run.
     - pass in runs/flat_timing_routed.rst, +252 ps to the select register and
       +635 ps or more after it, an estimate (typical-only SRAM view) read
       before the top's last clock tree. The clean run's figures are taken
       from it, in the targets table of README.rst.
   * - R13
     - low
     - The banks' supply pins are M4 stripes parallel to M6, so the top's mesh
       had no crossing at which to reach them.
     - M5 straps over both bank columns, joined to M4 and M6.
     - The sign-off grid and macros checks in runs top-5 and top-6
       (runs/top_signoff_1.rst). The flow's own check after placement runs
       ``check_power_grid`` on both rails of each level and stops the flow on
       a broken grid.
     - pass
   * - S1
     - high
     - The copy into the working table could fall between the writes of one
       update (word 5 written, word 6 returned untaken and resent), so the
       next pass ran on half of the new table.
     - The copy is made only after a ``TABLE_COMMIT`` write and while no pass
       runs. The host writes commit after every table write has returned
       taken, and writes the table again only once commit reads 0.
     - ``+test=table``: a pass started between the first and the last eight
       table writes runs on the whole old table, a commit during a pass waits
       for its end, and a commit swept over the pass start for 32 rounds on
       every partition gives each pass one whole table, with ``TABLE_COMMIT``
       reading 0 once a racing pass has used the new one.
     - pass
   * - S2
     - high
     - A sense or fill word offered before a core reset was taken after it
       and used as the first word of a new pass or page.
     - The channel sequencers, the read-data fabric and the decoder share the
       core reset with this block, so no traffic from before a core reset is
       sent after it (Integration, Neighbors of the block).
     - ``+test=core_reset``: a core reset in mid-pass with a neighbor page
       awaited and a ring write pending, then a new pass and page, and 40 more
       core resets that each meet a ring access, whose frames must return
       untaken while the core is in reset and be taken after it. The bench keeps the shared
       reset, so the block is never offered old traffic after a reset.
     - pass
   * - S3
     - medium
     - A write that returned untaken was resent after a later write to the
       same register had been taken, so the older value overwrote the newer
       one.
     - The host keeps at most one frame outstanding for each node.
     - ``+test=registers``: two writes in a row to ``STOP_THRESHOLD`` and to
       ``TABLE[15]`` of node 2 end with the later values. The bench's host
       keeps one frame outstanding a node, except in the write bursts of R2,
       which go to sixteen different words.
     - pass
   * - S4
     - high
     - A ring reset released between a command word and its data word. The
       node dropped the data word for itself but passed it on, and the next
       node read it (0x8605) as a write of ``TABLE[5]`` in node 1.
     - Until a node has received a word with bit 15 clear after a ring reset,
       it sends idle words downstream in place of what it receives.
     - ``+test=ring_release``: cut data words that decode as writes, 0x8202
       of ``PASS_LIMIT`` in node 0 and 0x860F and 0x8A0E of table words in
       nodes 1 and 2. ``PASS_LIMIT`` must keep its value and every other
       register its old value or a whole frame's.
     - pass
   * - L1
     - medium
     - On the routed top the top's side of the sense streams took 558 ps of
       its 500, in the spine's two-place skid slices, whose read pointer fans
       out to every data bit and drives up to about 100 um to the south
       partitions. The partition's side kept 244 ps to spare.
     - The sense streams give 55% of the period outside (611 ps) and keep
       467 ps inside. Every other core port keeps 45% (500 ps) and 578 ps
       (Integration, Partition port budgets).
     - ``make check-budgets`` in all four placements, and the partition's own
       sign-off budget check. On the layouts built with the split it passes on
       every partition port, the sense streams with +185 to +189 ps on the
       partition's side and +93 to +157 ps on the top's side.
     - taken from the clean run, in the targets table of README.rst
   * - L2
     - low
     - Hold repair at the top put in 9,508 buffers at the tree stage of top-6
       and about 14,000 in all. A bank on a leaf was clocked one buffer later
       than the leaf's registers, against its 50 ps hold time, and partition
       registers 20 to 60 ps ahead of the top registers on their ports at FF.
       The tree of top-6 also missed the clock slew limit at TT on 5 pins.
     - Banks hang two levels ahead of their leaf through a buffer of their
       own, partition clock pins are buffered into step with the top
       registers on their ports, hold repair keeps 10 ps after the tree and
       just under 0 after global routing, an ECO stage after detailed routing
       repairs both levels on extracted parasitics to 5 ps of setup and 6 ps
       of hold, and the tree aims at a tighter slew (Specification, Clock
       tree).
     - ``make srp_top-hold-table`` (hold buffers by start and end group),
       ``make check-clocks``, and the sign-off timing and clock checks. About
       2,100 hold buffers in all on the layouts built with these changes,
       most on the top's inputs and the scan chain hops.
     - taken from the clean run, in the targets table of README.rst
   * - L3
     - medium
     - ``make handoff`` wrote no abstract or Liberty view of the top, and the
       partition's timing views had no wires because an extraction never
       reached the timer. Their clock to output read about 20% fast (a median
       of 345.8 ps against 433.4 ps at SS).
     - Both levels' views are written from the final databases, the Liberty
       views one corner a session from the written SPEF, and the SDC of both
       modes written whole (Integration, Hand-off views).
     - ``make handoff-check`` loads every view back, and
       ``make handoff-check-cases`` shows it failing on a cut LEF, a Liberty
       view without one pin, a cut GDS and an empty SPEF.
     - taken from the clean run, in the targets table of README.rst. No run of
       the check is recorded in runs/.
   * - L4
     - low
     - Mutant 15 (a macro's chip enable held on in idle cycles) survived the
       sign-off bench, because it changes nothing at any port. Mutant 98 (each
       ring access of a partition made twice) was caught by the ``table``
       run's sweep at only five of seven ring clock phases.
     - The chip enable rule is stated (Specification, Chip enable) and checked
       at the macros' pins with the ring access count in a pin-level run.
       ``+test=commit_search`` finds the cycle in which a commit's second
       access meets a pass start.
     - ``make -f tb/bound.mk check-bench-bound`` (in ``make bench-bound``,
       with ``check-cases-bench`` failing on each patched copy of the RTL),
       and ``+test=commit_search``.
     - pass in the pin-level run, which kills mutants 15 and 98, and
       ``commit_search`` catches 98 at every ring clock phase tried. The
       sign-off mutant report still lists 15 as a survivor, because its bench
       may judge only the ports.
   * - E1
     - high
     - Release 1.1 (Change 1): every free site of the 1.0 top held a filler,
       so the ECO's cells could not be placed without moving cells that the
       frozen table holds, and routing once before repair left the repair's
       buffers unrouted.
     - The ECO removes the fillers first (127,247) and lays them again after
       routing. Slew, load, fanout and setup are repaired on the new cells at
       placement, the changed nets are routed, and the repair on extracted
       parasitics routes its own cells before fill.
     - The ECO configuration's frozen, routing, parasitics and slack checks
       at d9d33d5, and the figures cells_added, cells_removed, cells_moved
       and nets_rerouted against their goals (runs/eco_release_1_1.rst).
     - pass in the clean run clean-4: frozen, routing, parasitics and slack
       pass (setup +9.1 ps, hold +8.7 ps), with 1,227 cells added, 171
       removed, 0 resized, 0 moved and 3,106 nets rerouted, each within its
       goal. In clean-2 five 1.0 cells had moved by one site; the ECO now puts
       every moved 1.0 cell back after the repair (eco-10)
   * - E2
     - medium
     - With the stall row above the neighbor row, STOP 40, NBR 300, limit 8
       with ``STALL_STOP``, weights 250 then 320 gave code 3 where 1.0 gives
       2.
     - The stall row sits below the neighbor row (Interface, Decisions).
     - ``+test=stall``: both example sequences (250, 320, 330 give 1, 2, 3;
       250, 200, 200 give 1, 1, 3), each code checked by value and against the
       model; tests/cases/stall_above_neighbor.patch fails that run.
     - pass
   * - E3
     - medium
     - Hung on the weight registers' own leaf, the new flops would make the
       syndrome port registers' clock later and eat the decision outputs'
       slack.
     - Each partition's new flops get a leaf buffer of their own on the
       parent of a 1.0 leaf, so no 1.0 leaf gains a load. The cones sit in
       the spine (the east channel could not take them, see
       runs/eco_release_1_1.rst), so the leaf copied is the pass count's,
       not the weight registers'.
     - ``make compare-eco-clocks`` (syndrome and decision registers' arrival
       and skew, decision outputs' slack, 1.0 beside 1.1) and the clock check
       in ``make own-checks-eco``, both at d9d33d5.
     - pass in clean-4: the syndrome and decision registers' clock moved
       by 1.5 ps at most and the clock check passes (skew 82.5 ps); the
       decision outputs' setup slack fell from 114 to 119 ps to 25 to 107 ps.
       The branch net above three of the new leaves is routed again by the
       ECO and gains coupling, so the 469 1.0 registers below it are clocked
       14 to 18 ps later; four ways of keeping that net were tried and none
       kept it (runs/eco_release_1_1.rst)
   * - E4
     - low
     - The chain that takes the new flops grows, so 1.0 test patterns fail in
       shift mode.
     - The claim of no change at the ports is limited to functional mode. The
       65 flops go to chains 0 to 2 as 22, 22 and 21, which gives 2773 flops
       on each (Interface, Scan).
     - Scan flush through every chain of the ECO top, each chain's length
       compared with Interface, Scan (``make own-checks-eco`` at d9d33d5).
     - pass
   * - E5
     - low
     - Loading ``last_weight`` only on decisions that keep the codeword open
       changes nothing at any port, so its mutant survives, and the read-back
       of 0xFFF9 as 0x0009 fails once bit 4 exists.
     - ``last_weight`` loads on every decided weight, from the local weight
       register and accept flag. The register run reads 0x0019.
     - ``+test=registers``; the top's mutant check; the last weight check of
       the pin-level checks, which holds ``last_weight`` to every decided
       weight and stray weight (``make -f tb/bound.mk check-bench-bound``),
       with tests/cases/stall_last_weight_open_only.patch failing
       ``+test=stall`` in ``check-cases-bench`` (tb/README.rst). For the
       term ``u`` of the same row, ``make prove-stall-nbr-used``
       (tb/README.rst, The term ``u``).
     - the register run and the mutant check pass. The E5 fault passes
       ``stall``, ``stall_workload``, ``registers`` and ``decisions`` at the
       ports and is caught only by the last weight check, at the first close
       by code 0 or 3 in ``stall``. All twelve runs pass that check, with 905
       loads checked. The stall row without ``u`` is proved equal to release
       1.1 on every decision, and differs only on ``dec_code`` while
       ``dec_valid`` is low, which Interface leaves open; the same proof
       finds the planted fault without ``n``.
   * - V1
     - high
     - "With the scheduler" is the spine's middle, 170 um from the weight and
       decision registers: the 1.1 ECO's cones there left the decision
       outputs 25 ps where 1.0 had 114 to 119 ps, and flat setup +4.2 ps.
     - ``last_weight`` has a region beside the weight registers in the east
       channel, and the compare and load select are put into it; the
       channel's congestion map is read at placement.
     - ``make srp_top-congestion`` at placement, ``make check-decision-goals``
       (each decision output within 20 ps of 1.0's, flat setup at least
       +26.4 ps) on the final top (runs/release_1_2.rst).
     - the channel was 5 tracks over capacity at placement (1.1's trial
       there: 14). On clean-11's top the decision outputs keep 213.6 ps and
       more, each above its bound, and flat setup is +47.8 ps, above
       +26.4 ps: the layout flow aims each decision output at its goal
       plus 10 ps (flow/srp_top/flow_margins.tcl). Met; the earlier tops
       that missed one or the other are in runs/release_1_2.rst.
   * - V2
     - high
     - Chains in placement order change leaf about 3,000 times at the top,
       half onto a later leaf, so the scan-hop hold buffers could not fall
       far; the partition's power bound sat below 1.0's.
     - After the tree each chain is ordered by leaf, onto a leaf clocked no
       later at FF where the next eight leaves allow it, else through a
       lockup latch; goals by hold group and a partition power bound of
       40.4 mW.
     - ``make check-scan-order-srp_part`` and ``-srp_top`` (in CI on the
       partition's tree), ``make check-hold-goals-srp_part`` and
       ``-srp_top``, the sign-off goals on power.
     - In release 1.6 (clean-17) scan hops take 264 hold buffers in the
       partition against 1,921 in 1.0 and 50 at the top against 1,004,
       and all hold buffers fell from 2,752 to 1,407 and from 2,078 to
       894. The partition's power is 40.38 mW against its goal of
       40.4 mW and the top's 225.69 mW against 225.85 mW. Four groups
       miss their goals and are listed with their figures in
       runs/hold_goal_misses.txt: partition input ports to registers
       (536 against 379), where the partition's later ``clk`` tree of
       1.6 delays the capture; partition registers to registers (331
       against 89), where the 1.0 scan-hop buffers had also mended
       functional paths; and at the top partition outputs to top
       registers (160 against 0), where the LLR skid registers are
       clocked after the partitions' earliest registers, and to the
       ``scan_out`` ports (10 against 0). ``make signoff`` prints these
       and fails if any grows or another group misses.
   * - V3
     - medium
     - With change 1 in rtl/ the hand-off check had no 1.0 views to compare
       with, so a top whose clock reference moved would pass.
     - 1.0's pins, pin order, port delays, budgets and reference arrivals
       are committed as text from clean-4 (runs/reference_1_0/), and the
       check holds the top's ``clk`` reference within 5 ps of 488.5 ps.
     - ``make handoff-check`` on the 1.2 views, and
       ``make handoff-check-cases`` with a changed reference file.
     - on clean-9's views the ``clk`` reference arrival is 487.7 ps at SS,
       0.8 ps from 1.0's, and port delays and budgets equal 1.0's, but the
       top's pins and pin order did not: the pin placer had chosen them
       anew within their groups. From 1fa915e the top's pins are placed
       from 1.0's abstract, and on clean-11's views every item passes:
       pins, pin order, port delays and budgets equal 1.0's, and the
       ``clk`` reference is 487.5 ps at SS (-1.0 ps)
       (runs/clean_signoff_1_2.rst). The tree builder had reached the partitions 37 ps
       later than in 1.0 and every top register with them (522.1 ps);
       the partitions now get chains of their own and the register tree's
       root is delayed to the reference (flow/srp_top/clock_trunk.tcl,
       runs/release_1_2.rst).
   * - V4
     - medium
     - A spare flop left off the chains fails the scan flush, and the
       balance rule cannot hold for the ``ring_clk`` chain.
     - Spare flops are scan flops stitched into the ``clk`` chains, with D
       tied, counted in Interface, Scan; the balance rule covers the
       ``clk`` chains.
     - ``make check-scan-srp_part`` and ``-srp_top`` with the lengths of
       Interface, Scan; ``make check-spares-srp_part`` and ``-srp_top``.
     - the flush shifts through every chain of both levels with the 1.2
       lengths (1,782 and 2,786 to 2,787 on ``clk``) on clean-11; 190 and
       410 spares, 1.0% of each level's placed cells. On clean-10 the top's
       spare script placed 26 groups of 41 and the flush and the spare
       check both failed; the script now stops on a shortfall (6aed811).
   * - V5
     - low
     - Release 1.1's bench patch pointed tb/bound.mk at the patched copy in
       the build folder, and the proof on the stall row's term ``u`` made
       that copy first. With change 1 in rtl/ and the ECO gone, the pin-level
       checks and the only check that covers the mutant without ``u`` would
       fail or stop running.
     - tb/bound.mk runs all twelve runs on rtl/, the planted faults of
       tests/cases are patched onto rtl/, and ``make prove-stall-nbr-used``
       proves the scheduler of rtl/. ``make ci`` runs both in ``ci-checks``,
       and ``make own-checks`` runs both on the final layouts.
     - ``make bench-bound`` (``check-bench-bound`` and ``check-cases-bench``)
       and ``make prove-stall-nbr-used``.
     - pass on the RTL of b0ef03c: all twelve runs with the pin-level checks
       (905 last weight loads), all 15 planted faults found, and the four
       proof jobs with their verdicts (without ``u`` not equal at the ports,
       first on ``dec_code``, and equal on every decision; the fault without
       ``n`` not equal), in about 10 s.

Change 2 (release 1.3)
----------------------

The change plan for ``NBR_SKIP`` was reviewed the same way against the
specification, the plan, the released 1.2 scheduler, fill, register and ring
RTL, the register run of the testbench and the sign-off command's frozen check.
These rows S1 to S4 are that review's, and are not the second review's rows of
the same names above. The runs named are in runs/eco_release_1_3.rst and the
bench runs in eco/README.rst.

.. list-table::
   :header-rows: 1

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - S1
     - high
     - A skip performed twice across a ring reset dropped the next neighbor
       page of the same partition whole, since the host reads the same
       status whether the first write was lost or taken.
     - ``NBR_SKIP`` reads a 2-bit neighbor command count for each partition,
       and a skip counts only if the write carries it. The host sends the
       same write again after a ring reset, and it is ignored once another
       neighbor command has gone out (Interface, Neighbor skip; integration
       notes, Register ring host).
     - ``+test=skip``: a skip with a stale count, ignored; a ring reset with a
       skip in flight, performed, then the same write after a second neighbor
       command, ignored, and that page used. The mutant that drops the count
       compare is killed.
     - pass on the patched RTL (all fourteen runs, and the sign-off bench
       check of the ECO configuration in ``make ci-function``) and on the ECO
       netlist of 6a1e629 (the sign-off command's gatesim, 24 of 24 items,
       runs/eco_release_1_3.rst), and again in the clean run clean-12 of 622a446
       (runs/clean_signoff_1_3.rst).
   * - S2
     - medium
     - A ``[frozen]`` table with M1 to M5 in ``layers`` fails on the first
       edit and leaves M6 and M7, which carry the top's routing over the
       partitions and banks, free to change.
     - signoff/srp_top_eco.toml keeps ``base_layers``, pins, pin order,
       outline, ports and the clock tree, and holds M6 to M9, V5 to V9 and
       Pad.
     - The ECO configuration's frozen check, and the changed layers in the
       run record.
     - the check holds as written. On the ECO layout of 6a1e629 it fails on
       one VIA56 of each of two nets (net6052 and net6061, whose pins the
       skip must change), with no cell added, removed, resized or moved;
       open, listed in README.rst. A variant that leaves both nets alone
       (runs/eco_soft_select_1_3.patch) costs 319 ps of setup. The clean run
       clean-12 gave the same two changes.
   * - S3
     - medium
     - Registering the skip in spare flip-flops only after the reference had
       been synthesized would take it a cycle after the reference, the
       specification and the model.
     - The request register is in the RTL patch and the specification from
       the start, taken or ignored in the cycle after the write is performed
       (``A+2``).
     - Equivalence of the ECO netlist with the patched RTL's netlist (the
       sign-off command's equiv check), and the directed runs at the slot's
       last word and in the first cycle after a core reset.
     - the directed runs pass, with the skip checker seeing skips in the
       cycle the slot turns full. The equiv check on e13-3's netlist proved
       the new registers on the spare flops and partitions 0 to 2, and found
       a loop in partition 3's gated OR, mended in the script; on the ECO
       netlist of 6a1e629 (e13-14) it passed (6 of 6 items), and again in
       clean-12.
   * - S4
     - low
     - The register run's write of 0x0055 to 0x003 would now skip partitions 0
       and 2, and no longer test an unmapped write.
     - The unmapped write and read move to 0x00C, and 0x003 is read back.
     - ``+test=registers`` on the patched RTL and the ECO netlist.
     - pass on the patched RTL and on the ECO netlist of 6a1e629 (gatesim),
       and again in clean-12.

The bench's mutants and its known weak catches are described in
tb/README.rst.

Release 1.4
-----------

Release 1.4 makes change 2 in the base layers, as an ECO on the release 1.2 top's final
database with new cells. Its plan was read against the specification, the change 2 plan, the
records of the release 1.1 and 1.3 ECOs, the ECO and power configurations, Interface, Scan, the
ASAP7 Liberty views and the sign-off command's frozen check, by two reviewers who had no part
in it, working separately. Each finding was checked against those files, and the plan was
changed as its fix says, except B4. The function is release 1.3's, so rows S1 to S4 of Change 2
stand. The runs that close these rows are those of release 1.4's clean run clean-13.

One check of change 2's review was wrong. It passed the spare gates near the scheduler against
the change's size, but the 1.3 layouts needed 172 spare gates where about 90 stand within 50 um
of the schedulers and node 0 (runs/eco_release_1_3.rst, Where it stands).

.. list-table::
   :header-rows: 1

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - B1
     - high
     - New flip-flops on 1.2 leaf nets add sinks, and the router routes again
       every net whose pins change. In release 1.1 one rerouted branch net
       gained 11.1 fF of coupling and clocked 469 registers 14 to 18 ps later,
       about 1.5 ps a fF. The frozen check could not keep the clock tree.
     - The new registers are the 1.2 spare flip-flops nearest their logic,
       already on their leaves and chains. ``keep`` holds the clock tree, and
       clock nets stay out of the router's session.
     - The frozen check's clock tree item, and the own check of every 1.2
       register's ``clk`` arrival against 1.2 (B6).
     - Met in clean-13: the frozen check kept the clock tree, no clock net was rerouted, and
       every 1.2 register's ``clk`` arrival is within 0.36 ps of 1.2
       (runs/clean_signoff_1_4.rst).
   * - B2
     - high
     - The 1.2 power goal of 224.65 mW was set for an unchanged function and
       leaves 0.02 mW over 1.3's 224.63 mW, while 1.4 adds tap buffers, larger
       drives than 1.3's x1 spares and about 90 spare gates. A goal that may
       not be eased would then fail a 224.66 mW layout for good.
     - The 1.4 goal is 1.2's measured 224.61 mW plus the change's own
       estimate, from 1.3's measured rise and the new cells' switching,
       derived and written before the first layout.
     - The power check at the workload, against the derivation in the run
       record.
     - Met in clean-13: 224.611 mW against the goal of 224.70 mW, written before the first
       layout from an estimate of +0.083 mW (runs/eco_release_1_4.rst, Power estimate).
   * - B3
     - medium
     - Taps were buffered only above the capacitance limit (46.08 fF). A 1.2
       x1 driver at 25 fF tapped with 15 fF stays under it but gains about
       150 ps at SS, three times 1.2's flat margin of 47.8 ps, on 1.2 paths
       that a repair of the new cells cannot mend.
     - Every tap of a 1.2 net is buffered unless its added delay on the driver
       is under 5 ps at placement, and the repair may add tap buffers.
     - Flat setup at SS, and the worst 1.2 paths through tapped drivers
       against 1.2 in the run record.
     - Met in clean-13: 87 of 98 taps buffered, the other 11 add 0.5 to 4.6 ps at placement,
       flat setup +46.3 ps at SS, and the worst 1.2 path through a tapped driver loses 18.2 ps
       with 728.4 ps left (runs/eco_release_1_4.rst).
   * - B4
     - medium
     - Retargeting ``srp_top_eco`` drops release 1.3's ECO and its pending rows
       from main's ``make signoff``, while its misses must stay listed with
       their figures and causes.
     - None. Main builds its latest ECO, as it stopped building release 1.1's
       at 1.2. Release 1.3 rebuilds from 622a446, and the README and
       runs/releases.rst keep it listed as not signed off, with its best
       figures and causes.
     - The README's releases table and its 1.3 lines, and the rebuild note of
       each release (runs/releases.rst).
     - Done: the README's releases table lists 1.3 as not signed off, and runs/releases.rst
       keeps its figures, causes and rebuild note.
   * - B5
     - medium
     - A bound on cells removed that is taken from the ECO script's own count
       exists only after the script has run, and passes whatever it removes.
     - The number is fixed before the first layout from the patch, naming
       each 1.2 cell whose function the change replaces (1.3 replaced none),
       with fillers counted apart.
     - The frozen check's ``cells_removed`` figure against the goal, and the
       time the goal was written, in the run record.
     - Met in clean-13: 0 cells removed against a goal of 0, written at 14:59 UTC on the day of
       the first layout, before it (runs/eco_release_1_4.rst, Configuration and goals).
   * - B6
     - high
     - A bound of 3 ps on every 1.2 register's ``clk`` arrival would fail on
       coupling alone. 1.3 changed no clock net and kept M6 and above, yet the
       flat insertion went from 504.2 to 508.7 ps at SS, and 1.4 routes on M1
       to M7, where the clock runs on M4 to M7.
     - The bound is 10 ps, with the distribution recorded. That is above 1.3's
       coupling shift and below the 14 to 18 ps of release 1.1's rerouted
       branch. Flat setup and hold, the decision slack and the ``clk``
       reference within 5 ps cover the rest.
     - The own check of clock arrivals against 1.2, seen to fail once on a
       shifted copy, and its distribution in the run record.
     - Met in clean-13: largest shift +0.36 ps, all 29,844 registers in the bin -0.5 to +0.5
       ps. The check fails on a copy with one register moved 11 ps (``make check-cases-clock-
       arrivals-eco``).
   * - B7
     - medium
     - A decision goal on data arrival would pass 1.3's layout (data paths
       6.8 ps later) while its slack, as the hand-off computes it, fell 26.4
       to 49.4 ps, because another register became the port reference and the
       reconvergence credit fell from 63.6 to 38.7 ps.
     - The goal stays on slack within 20 ps of 1.2's, with the port delay
       counted in both layouts from 1.2's reference register, which the check
       names. The slack against the layout's own reference is recorded beside
       it.
     - The decision goal check on the ECO layout, seen to fail once on a
       layout whose decision path is slowed.
     - Met in clean-13: within 3.3 ps of 1.2 from ``last_weight[11]``, and 26.7 to 30.0 ps
       below 1.2 from the layout's own reference, which is recorded beside it
       (runs/clean_signoff_1_4.rst). The check fails on a layout whose ``dec2_valid`` load is
       raised to 40 fF (``make check-cases-eco-goals``).
   * - B8
     - medium
     - No 1.2 cell may move, but in release 1.1 the repair's legalization moved
       5 to 9 cells by a site (a BUFx3 one site wider than its gap), and
       locking the 1.0 cells instead left 1 to 28 nets open.
     - The ECO puts back any 1.2 cell that a legalization moved, legalizes the
       new cells round the locked 1.2 cells, and routes and repairs again,
       after placement and after each repair.
     - The frozen check's ``cells_moved`` figure, and the router's open nets
       at each stage in the run record.
     - Met in clean-13: 0 cells moved. Every stage reported 0 1.2 cells off their places, so
       the put-back step never ran, and detailed routing ended with 0 violations
       (runs/eco_release_1_4.rst).
