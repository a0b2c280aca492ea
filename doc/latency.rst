Latency record
==============

This record gives the fixed latencies of the design, which chip integration and the decoder's
firmware rely on. Each figure is the one measured by the testbench's workload run
(``+test=workload``) on the RTL, where it is also held by an assertion.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
     - Placements
     - How it is known
   * - Aggressor read, partition request register to class FIFO write
     - 5 core cycles, every bank (the specification allows 6)
     - ``u_part_nw``, ``u_part_sw``, ``u_part_ne``, ``u_part_se``
     - ``AGG_LATENCY`` of each partition read over the ring after the workload: shortest and
       longest 5 (``FIGURE agg_latency_cycles 5``, ``FIGURE agg_latency_spread_cycles 0``); an
       assertion in the partition that every request takes 5
   * - Stop decision, registered weight to registered decision
     - 1 core cycle
     - every partition
     - the testbench checks each decision's cycle
   * - Ring, ``ring_in`` to ``ring_out``
     - 11 ring cycles
     - whole ring
     - the testbench checks every frame's return
   * - Core reset, ``rst_n`` pin to the registers of both levels
     - 5 core cycles
     - every partition
     - reset distribution in equal stages (Interface, Resets)

The aggressor read's timing in the layout is given per placement by the budget check of the
flat assembly (runs/flat_timing_routed.rst), including the farthest bank of each partition.
