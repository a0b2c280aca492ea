srp_part: the bound on part_id
==============================

``part_id`` is tied to a constant at each partition instance of the top, and it feeds both the
core (the slot bits of ``agg_req_addr``) and the ring node (its node number). Three treatments
were run.

With the core budget (500 ps on clk), its path into the ring node's request registers is a
crossing under the 1,111 ps bound, and once the tree stands the input delay counts from the mean
arrival while the bound ignores the capture clock. That path missed by 33 ps after the tree, and
repair could not mend it. A false path from the port left ``agg_req_addr[10:9]``, whose only start
is ``part_id``, as unconstrained endpoints, which the flow's own check refused. An input delay of
0 passed timing, but the sign-off command's budget check wants a budget above 0.

The run with the bound was synthesized from the RTL of commit 60e2889, whose skid slices no
longer let ``in_valid`` and ``out_ready`` reach the data enables (13,637 cells, 5,410 registers),
so the columns below differ in that as well.

The constraints now treat it as an asynchronous input: an input delay of 0 on clk, a bound of one
core period on every path from it (``set_max_delay -ignore_clock_latency``) and no hold check. The
sign-off command's early run then times it by that bound alone and holds it to no port budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Core budget
     - Bound
   * - Setup WNS after placement, slow corner
     - +128 ps
     - +133 ps
   * - Setup WNS after the tree and repair
     - +9 ps (scan_en) and -33 ps before repair (part_id)
     - +52 ps
   * - Hold WNS after the tree, fast corner
     - +10 ps
     - +10 ps
   * - clk latency and skew after the tree
     - 
     - 314 to 325 ps, 11 ps
   * - Overflow after the tree (tracks)
     - 11
     - 17
   * - Hold buffers
     - 2,337
     - 2,528

The early sign-off run (``signoff run --early`` on the placed DEF, with the port entries that the
partition's sign-off configuration still lacks added in a scratch copy) passed lock, placement,
exceptions, constrained and sdc.
