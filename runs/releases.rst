Releases 1.0 to 1.5
===================

Each release of the block rebuilds from its own commit, and each was decided by a clean run of
``make signoff``. This record keeps, release by release, what it holds, how it rebuilds, the
clean run that decided it, the figures that the README's targets table no longer carries, and
every item left open with the attempts made at it. The README keeps one line for each open item
and points here. The figures of release 1.0 (clean-1) and of release 1.2 (clean-11) stand in the
README's targets table.

Rebuilding an earlier release
-----------------------------

Each release rebuilds from its own commit: ``git checkout 2a12fbb`` (tag ``v1.0``), ``git
checkout d9d33d5`` (tag ``v1.1``), ``git checkout 8784773`` (tag ``v1.2``), ``git checkout
622a446`` (tag ``v1.3``), ``git checkout 07c90b8`` (tag ``v1.4``) or ``git checkout eb8425a`` (tag
``v1.5``) in a clone, then ``make signoff``. The commits stand in main's history,
and the tags are only where they were made.

Release 1.0 builds and signs off both levels. Release 1.1 builds release 1.0 the same way, then
applies its patches to a copy of the sources, runs the ECO on the 1.0 top (``make
srp_top_eco``) and signs off all three configurations. Main no longer holds release 1.1's
patches or its ECO, so neither of those two releases builds from it. Release 1.2 builds from
main as it stands at 8784773, whose later commits change records only. Release 1.3's ``make
signoff`` builds release 1.2's partition and top the same way, then the ECO on that top, and
signs off all three configurations. Its ``make handoff`` writes the ECO's top with the 1.2
partition (``make handoff-1-2`` the 1.2 top's views). Release 1.4 builds from 07c90b8 the same
way, with its base-layer ECO. From release 1.5 main's rtl/, model/ and tb/ hold change 2, so
neither release 1.3 nor 1.4 builds from main, and their patches, ECO flow, configuration and own
checks (eco/, flow/srp_top_eco/, signoff/srp_top_eco.toml, scripts/checks_eco.mk) stay in the
tree outside the build and CI. Release 1.5 builds from eb8425a as release 1.2 does from its
commit. Release 1.6 changes the ring nodes, so release 1.5 no longer builds from main.

Release 1.0
-----------

Commit 2a12fbb (tag ``v1.0``). Both levels are built from rtl/ and signed off in the clean run
clean-1 (runs/clean_signoff.rst). Release 1.0 is signed off on both levels (clean-1, and
``signoff run --release`` passed on both). Its routed top, from clean-1, is
runs/clean_top_routed.png.

These items were found on release 1.0 and hold for every release since:

- DRC runs on about a fifth of each die's windows, which the sign-off command draws
  (runs/clean_signoff.rst).
- The macros' power (2 and 3.5 mW) and timing views are the kit's estimates, and the drop and
  the slacks through them rest on them (doc/integration.rst).
- The mutant checks list one survivor at each level, which changes no port: at the top an SRAM
  enable held on in idle cycles, in the partition a table select held on after a table write.
  The pin-level bench runs kill both (tb/README.rst).

Release 1.1
-----------

Commit d9d33d5 (tag ``v1.1``). Release 1.1 is 1.0 with the top's stall give-up (Interface,
Decisions) as an ECO on the 1.0 top, from patches to a copy of the 1.0 sources. It was signed off
on all three configurations in the clean run clean-4 (runs/clean_signoff_1_1.rst).

Release 1.1 changes only the top, by an ECO on the 1.0 top's final database. The clean run
clean-4 of d9d33d5 gave SIGNOFF PASS on ``srp_part``, on the 1.0 ``srp_top`` and on the ECO
configuration ``srp_top_eco``, with signoff/pending empty, and every own check passed on the
1.0 layouts and on the ECO layout. ``signoff run --release`` then passed on all three
configurations. Release 1.1 is the tag ``v1.1`` on d9d33d5.

Every figure below comes from clean-4 of commit d9d33d5, which builds 1.0 again, then the ECO,
and signs off all three configurations (runs/clean_signoff_1_1.rst). The 1.0 layouts of clean-4
give the same figures as clean-1's.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.1 top (clean-4)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on the ECO configuration ``srp_top_eco`` (30 checks, frozen and goals among
       them; nothing pending)
   * - Setup at SS, hold at SS and FF, top
     - >= 0
     - setup +9.1 ps (func), hold +8.7 ps at FF
   * - Setup and hold, flat across both levels, both modes
     - >= 0
     - setup +4.2 ps at SS, hold +24.4 ps at SS and +8.7 ps at FF (own check)
   * - Partition port budgets, all four placements
     - one set, met on both sides
     - met in all four placements (own check)
   * - Clock skew and insertion, flat (own check)
     - 111 ps and 556 ps on ``clk``
     - skew 82.5 ps, insertion 519.5 ps at SS; 51.8 and 292.7 ps at FF
   * - Static IR drop
     - 0.8% partition, 2.2% top
     - 1.41% (the partitions unchanged)
   * - SLVT share
     - <= 32% of cells
     - 1.82% of the flat assembly (own check)
   * - Outline
     - 16,500 um2 partition, 119,000 um2 top
     - unchanged (the frozen check keeps outline, ports, pins and pin order)
   * - Sense throughput per partition (testbench)
     - >= 60.8 bits a cycle
     - 63.5; the stall workload saves 72 of 124 soft passes with ``STALL_STOP`` set
   * - Aggressor latency (testbench)
     - constant, <= 6 cycles
     - 5 cycles, spread 0
   * - Hold buffers at the top
     - a small share, each group with its cause
     - 2,320 (own check)
   * - Size of the ECO (release 1.1 goals)
     - cells added <= 1,300, removed <= 171, moved 0, nets rerouted <= 3,300
     - 1,227 added, 171 removed, 0 resized, 0 moved, 3,106 nets rerouted

Open or weak in release 1.1:

- Release 1.1: the hand-off check of the 1.1 top against 1.0 fails on one item: the mean clock
  arrival of the top's registers, which the port delays count from, is 1.4 ps later on ``clk``
  (489.9 against 488.5 ps at SS). The ECO routes again the branch clock net above three of the
  new leaves, and the router keeps little of the trunk's wide rule on it, so 469 1.0 registers
  below it are clocked 14 to 18 ps later. Four ways of keeping that net were tried (eco-11 to
  eco-14) and none kept it; pins, pin order, budgets and port delays match
  (doc/integration.rst, runs/eco_release_1_1.rst).
- Release 1.1: the change plan puts the new logic at the east edge. The channel between the
  east partitions could not take it (the best try there missed setup by 115 ps, and its
  congestion map shows 14 tracks over capacity there against 1), so the cones sit in the spine
  and the new flops' clock leaves copy the pass count's leaf rather than the weight registers'.
  The decision outputs lost up to 89 ps of setup slack (still 25 ps or more), their
  clock-to-output arcs in the 1.1 views are up to 120 ps later, and flat setup is +4.2 ps
  (runs/eco_release_1_1.rst, doc/integration.rst, ``make compare-eco-clocks`` at d9d33d5).
- Release 1.1: the ECO's goals on cells added, removed and moved and nets rerouted were set
  after its first sign-off run (eco-5), not before it (runs/eco_release_1_1.rst).
- Release 1.1: dropping ``u`` from the stall row's condition is caught by no bench run. It is
  proved to change no decision (``make prove-eco-nbr-used``), and shows only on ``dec_code``
  while ``dec_valid`` is low, which Interface leaves open (eco/README.rst at d9d33d5).

Release 1.2
-----------

Commit 8784773 (tag ``v1.2``). Release 1.2 has the stall give-up in rtl/, model/ and tb/, both
levels built again from the RTL with spare cells, the scan chains ordered by clock leaf and the
top's clock reference of 1.0 held by a trunk of the partitions' own. It was signed off in the
clean run clean-11 (runs/release_1_2.rst, runs/clean_signoff_1_2.rst). Its routed top, from
clean-11, is runs/clean_top_routed_1_2.png.

Release 1.2 is signed off on both levels. Its clean run clean-11 of 8784773 gave SIGNOFF PASS
on ``srp_part`` and ``srp_top``, goals included, and every own check passed but the hold goals
of a few groups (below); ``signoff run --release`` then passed on both levels, and ``make
handoff-check`` passed on the hand-off views: pins, pin order, port delays and budgets equal
release 1.0's, and the top's ``clk`` reference is 487.5 ps at SS against 488.5 ps
(runs/clean_signoff_1_2.rst). Release 1.2 is the tag ``v1.2`` on 8784773. The clean runs
before it (clean-7, clean-9 and clean-10) and what each one failed are recorded there too.

Release 1.2's figures against the targets, from clean-11 (they stood in the README until
release 1.4):

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.2 (clean-11)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on ``srp_part`` (28 checks) and ``srp_top`` (29 checks), goals included;
       ``signoff run --release`` passed on both
   * - Setup at SS, hold at SS and FF, top
     - >= 0
     - setup +48.9 ps (func), hold +8.8 ps at FF
   * - Setup and hold, flat across both levels, both modes
     - >= 0
     - setup +47.8 ps at SS, hold +24.9 ps at SS and +9.0 ps at FF (own check)
   * - Partition port budgets, all four placements
     - one set, met on both sides
     - met in all four placements (own check)
   * - Clock skew and insertion, flat (own check)
     - 111 ps and 556 ps on ``clk``
     - skew 60.1 ps, insertion 504.2 ps at SS; 50.9 and 285.4 ps at FF
   * - Static IR drop
     - 0.8% partition, 2.2% top
     - 0.26% partition; 1.41% top (sign-off)
   * - SLVT share
     - <= 32% of cells
     - 1.06% of the flat assembly (own check)
   * - Outline
     - 16,500 um2 partition, 119,000 um2 top
     - unchanged from 1.0
   * - Sense throughput per partition (testbench)
     - >= 60.8 bits a cycle
     - 63.5; the stall workload saves 72 of 124 soft passes
   * - Aggressor latency (testbench)
     - constant, <= 6 cycles
     - 5 cycles, spread 0
   * - Hold buffers at the top
     - a small share, each group with its cause
     - 833 (own check), 35 of them on scan hops (1,004 in 1.0)

Open or weak in release 1.2:

- Release 1.2: the top's power at the workload is 224.61 mW against the goal of 224.65 mW
  (below 1.1's 224.66 mW). Tops that differ only in placement, which follows the partition's
  timing views, gave 224.59 to 224.82 mW, since the tree builder's size moves the clock power
  by up to 0.17 mW; leaf size, skew limit and power recovery after the tree or after routing
  did not hold the goal on the other placement (runs/release_1_2.rst, section "After the
  pins"). The release meets it on a placement that a clean run rebuilds exactly, with less
  margin than that spread.
- Release 1.2: the hold-buffer goals by group are met on scan hops (146 against 1,921 in the
  partition, 35 against 1,004 at the top, clean-11) and on the largest groups, but not on every
  other group (buffers against the bound, which is 1.0's count plus a tenth): the partition's
  register-to-register (344 against 89) and macro inputs (496 against 434), the top's partition
  outputs (120 against 0), bank inputs (136 against 132), and a few scan-port paths (6 against 2
  in the partition, 3 against 0 at the top). Release 1.0's scan-hop buffers also mended functional
  paths that now need buffers of their own, and with the partitions on a trunk of their own the
  LLR skid registers are clocked after the partitions' earliest registers. In all the
  partition's hold buffers fell from 2,752 to 1,367 and the top's from 2,078 to 833 (review
  row V2, runs/release_1_2.rst). Each group was worked on three times or more and stays listed.
  Two further moves that the sign-off command's closing notes name, the SRAMs' clock pins on the
  register tree and a clock wire estimate on M5, were tried on the partition after the release:
  the first took its hold buffers from 1,367 to 2,229 or more, and the second changed nothing
  (runs/closing_notes_1_2.rst).
- Release 1.2: the layout flow aims the decision outputs at their goal by a larger output delay
  in its own copy of the constraints (flow/srp_top/flow_margins.tcl); sign-off and the own
  checks read the constraints as written.
- Release 1.2: the top's clock reference is set on the routed database by the threshold flavours
  of the root delay's buffers, which step by 2 to 6 ps; the reference landed 0.8 ps (clean-9)
  and 1.0 ps (clean-11) from 1.0's.
- Release 1.2: at the final layouts, routing moves some leaves after the order by leaf is set,
  so up to ten hops a chain may go onto a leaf later by more than 5 ps without a lockup (1 in
  the partition, 1 at the top in clean-9; none after the tree). On clean-11's top 8 such hops, 5 on
  chain 0 and 3 on chain 1 (worst +9.4 ps), and 1 in the partition.
- Release 1.2: ``ring_clk``'s reference at the top is 35 ps later than in release 1.0 (306.0
  against 270.9 ps at SS, flat, clean-11); no check holds it, since every ring path has 4 ns.

Release 1.3
-----------

Commit 622a446 (tag ``v1.3``). Release 1.3 adds ``NBR_SKIP`` (Interface, Neighbor skip) as a
metal-only ECO from the 1.2 top's spares, built by ``make srp_top_eco`` from patches to a copy of
the 1.2 sources, on the 1.2 partition and top. It was recorded in the clean run clean-12 but is
**not signed off**: the ECO configuration fails frozen, slack and electrical
(runs/clean_signoff_1_3.rst, runs/eco_release_1_3.rst). Release 1.4 makes the same change in the
base layers, and main's ``srp_top_eco`` is retargeted at it, so the 1.3 ECO rebuilds only from
622a446.

Release 1.3 is recorded but not signed off. Its specification, model, testbench and RTL are in
place as patches (eco/README.rst), and the ECO script builds ``NBR_SKIP`` from 172 spare gates
and 14 spare flip-flops of the 1.2 top with no cell added, removed, resized or moved. The clean
run clean-12 of 622a446 (``make signoff``, 80.5 minutes) gave SIGNOFF PASS on the 1.2
``srp_part`` and ``srp_top`` again and SIGNOFF FAIL on ``srp_top_eco``: 27 checks passed, among
them the gate-level runs of every bench entry, the equivalence with the patched RTL, crossings,
DRC, LVS, power (224.63 mW at the workload), record and the goals on cells and rerouted nets;
frozen, slack and electrical failed. ``signoff run --release`` passed on ``srp_part`` and
``srp_top`` and failed on ``srp_top_eco``. ``make handoff-check`` passed on the 1.3 views (the
``clk`` reference 487.9 ps at SS against 488.5 ps). Each miss below has had at least three
attempts at its cause and stays listed with its best figure (runs/clean_signoff_1_3.rst,
runs/eco_release_1_3.rst). Since clean-12 (commit ccf5e4e), the ECO configuration's three
failing checks stand in signoff/pending, a row for each item, so that ``make signoff`` ends the
ECO with SIGNOFF OPEN rather than FAIL; ``--only frozen`` and ``--only slack,electrical`` on the
same layout read them as open. The release bars still fail on them. Those rows leave main with
the 1.3 ECO when ``srp_top_eco`` is retargeted at release 1.4, and the items stay listed here.

The used spares are drawn in runs/eco_spares_1_3.png (``make eco-spare-picture``): grey squares
are unused spares, red the decode and read-back, blue the neighbor command counts, green the
skip requests, orange the scheduler's clears, and the crosses the four schedulers'
``fill_wait`` registers and node 0's read data register.

At 622a446, ``make srp_top_eco`` makes release 1.3: the patched copy of the sources (``make
eco-src``), the reference synthesis of the patched RTL, the ECO script on a copy of the 1.2
top's final database (flow/srp_top_eco/eco_edits.tcl) and the final views. ``make
own-checks-eco`` runs the project's own checks on the ECO layout with the 1.2 partitions, in
build/checks_eco and build/flat_eco; its spare check lists the spares that the ECO used, with
their function from the ECO's map, and holds every spare to its 1.2 master and place. ``make
handoff-eco`` writes the 1.3 hand-off views (the ECO's top and the 1.2 partition) into
build/handoff_eco/views, and ``make handoff-check-eco`` reads them back. ``make
check-eco-goals`` checks the change plan's goals that the sign-off command has no figure for:
spares used against half of each kind, and each decision output within 20 ps of its release 1.2
slack.

Every figure below comes from clean-12 of 622a446 (runs/clean_signoff_1_3.rst), whose 1.2
levels gave the same figures as clean-11.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.3 ECO top (clean-12)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL on ``srp_top_eco`` (27 checks passed; frozen, slack and electrical failed); the
       1.2 ``srp_part`` and ``srp_top`` SIGNOFF PASS again, and ``signoff run --release`` passed on
       both
   * - Setup at SS, hold at SS and FF, top
     - >= 0
     - setup -595.4 ps (func, 94 endpoints; -53.4 ps at TT), hold +8.8 ps at FF
   * - Setup and hold, flat across both levels, both modes
     - >= 0
     - setup -676.6 ps at SS, hold +24.8 ps at SS and +9.0 ps at FF (own check)
   * - Partition port budgets, all four placements
     - one set, met on both sides
     - met in all four placements (own check)
   * - Clock skew and insertion, flat (own check)
     - 111 ps and 556 ps on ``clk``
     - skew 64.5 ps, insertion 508.7 ps at SS; 50.9 and 285.5 ps at FF
   * - Static IR drop
     - 0.8% partition, 2.2% top
     - 1.41% top (sign-off; the partitions unchanged)
   * - SLVT share
     - <= 32% of cells
     - 1.06% of the flat assembly (own check)
   * - Outline
     - 16,500 um2 partition, 119,000 um2 top
     - unchanged (the frozen check keeps outline, ports, pins and pin order)
   * - Sense throughput per partition (testbench)
     - >= 60.8 bits a cycle
     - 63.5; the skip workload closes all 32 codewords with 4 skips taken
   * - Aggressor latency (testbench)
     - constant, <= 6 cycles
     - 5 cycles, spread 0
   * - Hold buffers at the top
     - a small share, each group with its cause
     - 833 (own check); the ECO adds none
   * - Size of the ECO (release 1.3 goals)
     - no cell added, removed, resized or moved; nets rerouted <= 1.1 a patch net; at most half
       the spare gates and flip-flops; decision outputs within 20 ps of 1.2
     - 0 added, removed, resized or moved; 305 nets rerouted for 322 patch nets (0.95); 172 of
       369 spare gates and 14 of 41 flip-flops; decision outputs 26.4 to 49.4 ps below 1.2 (not met)

Open or weak in release 1.3, each with its attempts:

- Release 1.3: the ECO layout (e13-14, rebuilt exactly in clean-12) misses setup by 595.4 ps at
  SS in sign-off (94 endpoints) and by 676.6 ps flat and on the router's timing, on the skip's
  clears of ``u`` and ``pass_nbr``, the read-back into node 0's read data register and the
  request registers' count compare. The change takes 172 of the 369 spare gates, about twice
  what the spine holds within 50 um of the schedulers and node 0, so x1 spares drive long wires.
  Six attempts, each at a different cause, took the miss from 2,729.5 ps to 676.6 ps, and a
  seventh (e13-21) was worse (runs/eco_release_1_3.rst).
- Release 1.3: the frozen check finds a VIA56 gone from each of net6052 and net6061 (M6 and
  V5). Both carry partitions 2 and 3's soft-pass select into the NAND that drives ``pass_nbr``,
  whose output also runs on M6, and a skip must clear ``pass_nbr``, which no other pin of that
  NAND can do. Of four ways tried, the one that leaves both nets alone (e13-17, kept as
  runs/eco_soft_select_1_3.patch) costs 319 ps of setup (runs/eco_release_1_3.rst).
- Release 1.3: 226 pins at SS break the slew limit of 320 ps, most of them inputs of spare gates
  driven by x1 spares over long wires, and 8 outputs break the capacitance limit, the 1.2
  registers and gates whose nets the change taps (``core_rst_n[3]``, 68.5 fF against 46.1).
  Both follow from the same wires as the setup miss, and the attempts on those wires (the
  assignment by wire and by slack, short taps on 1.2 nets, the buffered write) are the attempts on
  this miss too. One attempt aimed at slew alone (e13-22): the 12 spare gates that the
  half-spare goal leaves, as buffers beside the drivers of the 12 worst of 53 nets over the limit
  at placement, took the router's count from 244 to 235 slew pins and from 11 to 9 capacitance
  pins at SS, for 24 ps of setup. The rest would need more spares than the goal allows.
- Release 1.3: every decision output loses 26.4 to 49.4 ps of slack against 1.2, where the
  change plan allows 20 (``make check-eco-goals``). Most of it is not the change's loads: the
  port delays count from the top register nearest the mean clock arrival, which moved by 0.3 ps,
  and the new reference shares less of the decision registers' clock path, so the reconvergence
  credit falls by about 25 ps on every output; the data paths lose at most 6.8 ps. Three attempts
  at the loads: decoding beside the registers (e13-19: eleven of twelve within 20 ps, 217 ps of
  setup lost), a penalty on ports' nets (e13-20: no change) and reading off the ports' paths
  (e13-21: ten of twelve within 20 ps, through another reference register, and 145 ps of setup
  lost).
- Release 1.3: the spare goals are met (172 of 369 gates and 14 of 41 flip-flops, at most
  half), but 30 of the 41 groups now hold used cells, most of those along the spine.
- Release 1.3: the exact cycle rules of a skip are checked only by the skip checker of the
  pin-level bench on the RTL, and three of the fifteen skip mutants only by it (eco/README.rst).

Release 1.4
-----------

Commit 07c90b8 (tag ``v1.4``). Release 1.4 makes change 2 as an ECO on the release 1.2 top's
final database (``make srp_top_eco``, flow/srp_top_eco/eco.tcl). New cells are placed beside the
logic they change, every 1.2 net that the change reads is buffered at the tap where its driver
would gain 5 ps or more, the 1.2 spare flip-flops nearest that logic become its registers, and
15 spare gate groups (180 gates) are added within 50 um of the schedulers and node 0. No 1.2 cell
is moved, resized or removed, and the partitions, pins, outline, ports, clock tree and the grid
on M8 and M9 stay as 1.2 left them. The configuration and goals were written before the first
layout (runs/eco_release_1_4.rst), the review rows B1 to B8 are in doc/design_review.rst, and the
clean run clean-13 is recorded in runs/clean_signoff_1_4.rst. runs/eco_cells_1_4.png shows the
new cells by kind, and runs/eco_top_1_4.png the routed top.

Release 1.4 is signed off on all three configurations: SIGNOFF PASS on ``srp_part`` (28 checks),
the 1.2 ``srp_top`` (29) and the ECO's ``srp_top_eco`` (30, frozen and goals included) in
clean-13, ``signoff run --release`` on all three, and its views passed ``make handoff-check``
(``clk`` reference 487.6 ps against 488.5). Its ECO added 420 cells and moved, resized or
removed none, and rerouted 393 nets. Its figures against the targets, from clean-13 (they stood
in the README until release 1.5):

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.4 (clean-13)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on ``srp_part`` (28 checks), the 1.2 ``srp_top`` (29) and the ECO's ``srp_top_eco`` (30, frozen and goals included); ``signoff run --release`` passed on all three
   * - Setup at SS, hold at SS and FF, top
     - >= 0
     - setup +50.2 ps (func), hold +8.8 ps at FF (``srp_top_eco``)
   * - Setup and hold, flat across both levels, both modes
     - >= 0
     - setup +46.3 ps at SS, hold +24.9 ps at SS and +9.0 ps at FF (own check)
   * - Partition port budgets, all four placements
     - one set, met on both sides
     - met in all four placements (own check)
   * - Clock skew and insertion, flat (own check)
     - 111 ps and 556 ps on ``clk``
     - skew 60.0 ps, insertion 504.2 ps at SS; 50.9 and 285.5 ps at FF
   * - Static IR drop
     - 0.8% partition, 2.2% top
     - 0.26% partition; 1.41% top (sign-off), 0.87% in the own probe
   * - SLVT share
     - <= 32% of cells
     - 1.06% of the flat assembly (own check)
   * - Outline
     - 16,500 um2 partition, 119,000 um2 top
     - unchanged from 1.0
   * - Sense throughput per partition (testbench)
     - >= 60.8 bits a cycle
     - 63.5; the skip workload closes all 32 codewords with 4 skips
   * - Aggressor latency (testbench)
     - constant, <= 6 cycles
     - 5 cycles, spread 0
   * - Hold buffers at the top
     - a small share, each group with its cause
     - 833 (own check), 35 of them on scan hops, as in 1.2

These items were left open in release 1.4:

- Hold-buffer goals by group: three groups of the top and three of the partition miss, those of
  1.2 with 1.2's counts, which the ECO may not touch (runs/clean_signoff_1_4.rst, Own checks).
- Counted from its own port reference register, which the hand-off carries, the decision
  outputs' slack is 26.7 to 30.0 ps below 1.2's, since another register is now nearest the mean
  arrival; from 1.2's register it is within 3.3 ps (runs/clean_signoff_1_4.rst).
- The added spare gates near the five anchors number exactly the 180 wanted
  (runs/clean_signoff_1_4.rst, Own checks).
- The ECO's repair rebuilt 58 of the 152 change cells into 44 of its own; the equivalence check
  passes on the result (runs/eco_release_1_4.rst).
- ``ring_clk``'s reference is 35 ps later than in 1.0 (doc/integration.rst, Clocks).

Release 1.5
-----------

Commit eb8425a (tag ``v1.5``). Release 1.5 holds change 2 in rtl/, model/ and tb/, a class FIFO
of 14 entries, ring nodes that take no frame while their core is in reset, and the partitions'
``scan_en`` on a branch of its own at the top, and builds both levels from the sources
(runs/release_1_5.rst). The clean run clean-14 gave SIGNOFF PASS on ``srp_part`` (28 checks) and
``srp_top`` (29), ``signoff run --release`` passed on both, and its views passed ``make
handoff-check`` (``clk`` reference 487.9 ps against 488.5; runs/clean_signoff_1_5.rst). Its
figures against the targets, from clean-14 (they stood in the README until release 1.6):

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.5 (clean-14)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on ``srp_part`` (28 checks) and ``srp_top`` (29 checks); ``signoff run --release`` passed on both
   * - Setup at SS, hold at SS and FF, top
     - >= 0
     - setup +54.6 ps (func), hold +8.9 ps at FF
   * - Setup and hold, flat across both levels, both modes
     - >= 0
     - setup +50.9 ps at SS, hold +25.4 ps at SS and +9.2 ps at FF (own check)
   * - Partition port budgets, all four placements
     - one set, met on both sides
     - met in all four placements and both modes, ``scan_en`` in mode shift included (own check)
   * - Clock skew and insertion, flat (own check)
     - 111 ps and 556 ps on ``clk``
     - skew 67.4 ps, insertion 517.4 ps at SS; 46.8 and 285.9 ps at FF
   * - Static IR drop
     - 0.8% partition, 2.2% top
     - 0.24% partition; 1.41% top (sign-off), 0.87% in the own probe
   * - SLVT share
     - <= 32% of cells
     - 0.71% of the flat assembly (own check)
   * - Outline
     - 16,500 um2 partition, 119,000 um2 top
     - unchanged from 1.0
   * - Sense throughput per partition (testbench)
     - >= 60.8 bits a cycle
     - 63.5; the skip workload closes all 32 codewords with 4 skips
   * - Aggressor latency (testbench)
     - constant, <= 6 cycles
     - 5 cycles, spread 0
   * - Hold buffers at the top
     - a small share, each group with its cause
     - 702 (own check), 54 of them on scan hops

These items were left open in release 1.5:

- Ring nodes: a frame taken in the ring cycles before a node's ring side saw its core reset
  waited in the crossing, and a ring reset before that core reset ended dropped it. Release 1.6
  mends it (runs/release_1_6.rst).
- Hold-buffer goals by group of release 1.2: the partition's register-to-macro (497 against a
  bound of 434) and register-to-register groups (96 against 89), and the top's partition outputs
  (42 against 0), missed (runs/clean_signoff_1_5.rst, Own checks).
- The top's power goal was set after its first sign-off run (runs/release_1_5.rst).
- 2 scan hops at the top went onto a later leaf without a lockup (worst +10.7 ps), within the
  order check's bound of ten a chain.
