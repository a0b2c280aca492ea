srp_part: first full sign-off run
=================================

The partition was rebuilt from synthesis with the two-place skid slices (RTL of commit 60e2889)
and the new port budgets, in which the ring ports leave 70% of a ring cycle outside and the scan
ports 75% of the period. It was taken through routing (``make srp_part-report-route``), the final
stage (``make srp_part-final``: final database, DEF, netlist and the GDS streamed through the
platform's layer map) and the views for the top (``make srp_part-views``). The sign-off command
then ran whole on the final DEF and GDS, ``signoff run signoff/srp_part.toml -j 8``, twice.

The flow is repeatable: the routed database of the views run had the same hash as the one before
it, although synthesis ran again after a change to the constraints.

First run
---------

The first run failed three checks::

  FAIL  crossings    1 of 2 items passed, 88 s
          fail unlisted/func: 75 crossings with no [[crossing]] entry: part_id[0] (asynchronous) to
          u_aggressor.agg_req_addr[9] (clk), ... u_ring_node.request (ring_clk) to
          u_ring_node.u_access.u_request_sync.stage1 (clk) and 5 more
  FAIL  gatesim      0 of 18 items passed, 364 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: srp_top_cache.sv:156:
          Assertion failed in srp_tb.dut.u_cache.g_check[0].a_aligned
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for srp_part

The crossings are those of the ring node and ``part_id``. The sign-off configuration now lists
them: the request and acknowledge of the four-phase handshake as synchronizers, the access fields
(``request_write``, ``request_addr``, ``request_wdata``) and the read data (``access_rdata``) as
qualified crossings whose capture enables follow from those synchronizers, and ``part_id`` as
static, since the top ties it at each instance. The record check wanted a first row, which the
second run wrote (``--record``).

Every gate simulation stops at 1 ns, inside the reset, on the top's own cache assertions
(``a_aligned``, ``a_one_user``). Their disable condition reads the top's reset registers
(``core_rst_n``, ``spine_rst_n``), which power up random or all ones in gate simulation, so the
assertions are live before the reset has reached them. The partition's netlist plays no part: the
all-RTL testbench, built by the simulator with random or all-ones start states
(``+verilator+rand+reset+1`` and ``+2``), stops at the same time on the same assertions. The fix
belongs in ``srp_top_cache.sv``, and the item stands in ``signoff/pending`` until then.

Second run
----------

::

  PASS  crossings    6 of 6 items passed, 81 s
  PASS  slack        36 of 36 items passed, 110 s
  PASS  drc          3 of 3 items passed, 384 s
          note: 13407 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 74 s
  OPEN  gatesim      0 of 18 items passed, 311 s
  SIGNOFF OPEN srp_part (not signed off): 26 passed; open: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (routed run of the first route record)
     - After, flow
     - After, sign-off
   * - Setup WNS, slow corner
     - +63 ps
     - +36.4 ps
     - +33.7 ps
   * - Setup WNS, fast corner
     -
     -
     - +144.0 ps
   * - Hold WNS, fast corner
     - +8.6 ps
     - +9.5 ps
     - +8.9 ps
   * - Hold WNS, slow corner
     -
     -
     - +29.9 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - DRC markers outside the stock rules
     -
     -
     - 0
   * - Cells (no taps or fill), cell area
     - 19,288, 3,378 um2
     - 18,884, 3,307 um2
     - 
   * - clk latency and skew
     - 
     - 278 to 289 ps, 11 ps (tree)
     - 293 ps, 18 ps
   * - IR drop (share 0.8%)
     - 
     - 
     - 0.22%

The worst setup paths now run from ``scan_in[0..2]`` to the first flop of each chain (+33.7,
+41.5 and +45.6 ps at the slow corner), because the scan ports keep only 25% of the period. The
worst register-to-register path in ``clk`` has +149 ps (``u_lanes_low.data_sense`` to
``u_lanes_low.llr``). Fast-corner hold is +8.9 ps on the aggressor FIFO's entries, above the 4 to
6 ps that the top's flat timing takes from a block. Hold was repaired with a margin of 10 ps.

The tree builder put the eight LLR buffer macros on the register tree: at the slow corner their
clock edge arrives at 888 to 892 ps, against 883 to 888 ps at the three flops that were sampled
(a lane register, the request register and the reset register), so the macros need no separate
handling during the tree step.

Global routing after the tree left 141 tracks of overflow (80 in the first route), again at the
north opening of the east read-modify-write channel (107% there, 0.5% of the die above 100%).
Detailed routing finished with no violations.

Views
-----

``build/srp_part/views`` holds the abstract ``srp_part.lef`` and the timing views
``srp_part_SS.lib``, ``srp_part_TT.lib`` and ``srp_part_FF.lib``, each written in a session with
that corner alone, from the functional constraints without the input driver and with the routed
parasitics. The clock to ``llr_valid`` reads 316 ps (SS), 217 ps (TT) and 161 ps (FF) at the
smallest load.

Not run: flat timing with the top, the scan shift simulation and the four-state simulation. The
SRAM paths rest on a typical-only macro view with a 10% derate, so their slack is an estimate.
``srp_part_routed.png`` is the final DEF, drawn by ``make srp_part-picture``.
