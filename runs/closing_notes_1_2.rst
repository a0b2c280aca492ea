The sign-off command's closing notes, read again after release 1.2
===================================================================

The sign-off command (signoff 1.6d) carries notes on the traps between a stock layout flow and
sign-off (``signoff help closing``), corrected after release 1.2 was built. They were read again
in full on main at 086a037, whose design and flow are those of release 1.2 (8784773), and each
note that bears on an ASAP7 block with hardened partitions was set against the flow. No note
asks for a change that release 1.2 lacks. Two notes name moves that the flow has not made and
that bear on the hold goals still listed in the README; both were tried on working builds of the
partition and neither helps (section "Leads tried").

Notes against the flow
----------------------

.. list-table::
   :header-rows: 1

   * - Note (closing notes)
     - Release 1.2
   * - Write a block's timing views one corner a session: with several corners loaded, the fast
       view gets the slow clock-to-output and hides hold misses at the top. The note names this
       as corrected.
     - Met. The views that the top is laid out and signed off with come from
       flow/common/write_views.tcl, one session for each of SS, TT and FF (VIEW_CORNER), and the
       hand-off views from scripts/handoff_views.tcl the same way. The sign-off command checks the
       order of the views' clock-to-output at the top, and clean-11's top passed every check.
   * - Write the views from constraints without ``set_driving_cell`` (about 25 ps on the clock
       pin in every arc).
     - Met: PORT_DRIVERS_OFF in constraints/srp_part_common.tcl, and the hand-off session drops
       every ``set_driving_cell`` and says how many.
   * - A top laid out against views of the block's tree stage missed hold on the final views.
     - Met: the top reads the partition's views of its final database; the provisional views of
       flow/srp_top/part_views.tcl serve only until those exist.
   * - Hold inside a block is 4 to 6 ps worse flat than alone: leave that margin in the block.
     - Met: the partition's hold is +10.8 ps alone and +9.0 ps flat at FF in both modes (clean-11).
   * - Two corners in the flow (CORNERS = slow fast), a hold margin, CORNER = WC for synthesis.
     - Met at both levels (flow/srp_part/config.mk, flow/srp_top/config.mk; hold margin 10 ps).
   * - Port budgets follow the tree: skip the stock repair after the tree, read the constraints
       again and repair in the hook.
     - Met: SKIP_CTS_REPAIR_TIMING and flow/common/post_cts.tcl, flow/srp_top/post_cts.tcl.
   * - Divided and generated clocks: latency mixes corners in one session.
     - Does not apply: ``clk`` and ``ring_clk`` are primary clocks at both levels, with no
       generated clock.
   * - A clock gate held open passes no edge in the timer of the flow.
     - Does not apply: no clock gate is used (ICG cells are not allowed in the flow).
   * - M8 and M9 need a resistance, and the mesh's vias a cut pitch.
     - Met: flow/srp_top/final_rc.tcl, and ``-cut_pitch`` on M6 to M9 in flow/srp_top/pdn.tcl.
   * - Flops map to DFFHQx4, which has no scan twin; the scan flop has only QN.
     - Met: DFFHQx4 is not allowed, and flow/common/scan_swap.tcl swaps DFFHQN for SDFH.
   * - Spares after global placement, inputs tied, gates ``dont_touch``, flops left free.
     - Met: flow/common/spares.tcl; the spare flops leave the clock net while the tree is built
       and are hung on its leaves afterwards (flow/common/spares_clock.tcl).
   * - Chains: lockup latches where a chain changes clock leaf onto a later one; no chain ends
       on a synchroniser's first stage.
     - Met: flow/common/scan_restitch.tcl; the lockups are listed in the sign-off configurations,
       and the crossing checks passed in clean-11.
   * - The SRAMs sit on the tree builder's macro tree; hanging their clock pins on the register
       tree after the tree halved a top's hold buffers.
     - Not done in the partition; tried below and dropped. At the top the banks are clocked two
       levels up the tree (release 1.0).
   * - The platform estimates clock wires at 51 ohm/um, against 19 on M5; ``set_wire_rc -clock
       -layer M5`` shortened the tree and, with the item above, halved the hold buffers.
     - Not set; tried below: no effect on the tree.

Leads tried
-----------

The partition was built again from the RTL to the final database on main at 086a037, in working
folders, eight threads, with the hooks of runs/closing_leads_1_2.patch (not in the flow; it adds
``flow/common/macro_clock.tcl`` and the switches MACRO_CLOCK_EXP, MACRO_CLOCK_UP (buffers above
the leaf) and CLOCK_RC_M5 to the hooks around the tree). The flow's final report gave setup
+28.8 ps and hold +11.3 ps on r12-x-base and +26.3 and +10.6 ps on r12-x-A0 (runs/runs.csv); the
others' were not kept. Each run is ``make srp_part-final`` with the switch in the environment,
then ``make hold-table-srp_part HOLD_STAGE=6_final``. The hold table counts the hold buffers of
the final database by group; "capture" is the capture clock's arrival minus the launch clock's,
mean over the group's chains, ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register to macro input (buffers, capture)
     - Register to register
     - All hold buffers
   * - r12-x-base
     - none (release 1.2's flow)
     - 496, 13.9 ps
     - 344
     - 1,367 (clean-11's table, group by group)
   * - r12-x-A0
     - SRAM clock pins off the net while the tree is built, then each on the nearest leaf of
       ``clk``
     - 1,439, 43.1 ps
     - 305
     - 2,229
   * - r12-x-A1
     - as A0, on the net one buffer above that leaf
     - 1,423, 42.9 ps
     - 388
     - 2,337
   * - r12-x-A2
     - as A0, two buffers above
     - 1,733, 72.6 ps
     - 418
     - 2,979
   * - r12-x-B
     - ``set_wire_rc -clock -layer M5`` ahead of the tree
     - 496, 13.9 ps
     - 344
     - 1,367; the tree's and the final database are the same files as r12-x-base's

Each SRAM's clock pin is a large load. Hung on the register tree, the SRAMs are clocked 43 to
73 ps after their launching registers, where the macro tree clocks them 13.9 ps after, so each
SRAM input needs more buffers, not fewer. The router's tree builder does not take the clock
wire setting (r12-x-B changed no file). Neither lead goes into the flow; the hold goals stay
listed as in the README, under the three-attempt rule.
