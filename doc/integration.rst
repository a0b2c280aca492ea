Integration
===========

The chip places ``srp_top`` once, as a hard block of about 340 by 350 um. It
contains four instances of the hardened partition ``srp_part`` and eight
``fakeram_256x128`` banks, and needs nothing from the chip but its ports, its
clocks and resets, and power on M8 and M9. The function and floorplan are in
the Specification, and the port and register contract in Interface.

Instances
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - ``part_id``
     - Placed
     - Orientation
     - Ring node
     - Channels
     - LLR port
   * - ``u_part_nw``
     - 0
     - north-west
     - R0
     - 1
     - 0, 1
     - 0
   * - ``u_part_sw``
     - 1
     - south-west
     - R0
     - 2
     - 2, 3
     - 1
   * - ``u_part_ne``
     - 2
     - north-east
     - MY
     - 4
     - 4, 5
     - 2
   * - ``u_part_se``
     - 3
     - south-east
     - MY
     - 3
     - 6, 7
     - 3

The east pair is mirrored about the vertical axis so that each partition's pin
edge faces the spine. All four placements use one partition layout, one pin
order and one set of port budgets.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Port delay
   * - West
     - ``ch{0..7}_*``, ``cmd{0..7}_*``
     - 328
     - 444 ps in and out
   * - East
     - ``llr{0..3}_*``
     - 1,036
     - 500 ps
   * - East
     - ``syn{0..3}_*``, ``dec{0..3}_*``
     - 84
     - 722 ps
   * - North
     - ``fill_*``
     - 142
     - 556 ps
   * - North
     - ``ring_in``, ``ring_out``
     - 32
     - 4 ns on ``ring_clk``
   * - North
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - 45
     -

The south edge has no signal pins. ``dec{0..3}_valid`` has no ready, so the
decoder takes each decision in the cycle in which it is valid. The port delays are what the chip may use
outside the block, on the 1.111 ns core cycle. The syndrome interface gets
722 ps on each side because the decoder's syndrome tree finishes late in its
cycle and its iteration control samples early. Inside, the block keeps its
weight and decision registers at the east edge to meet the remaining 356 ps.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1.111 ns) and ``ring_clk`` at 100 MHz (10 ns), and the
two are asynchronous. In scan shift both run at 10 ns with ``scan_en`` high,
and the chip's test controller drives the 20 chains through ``scan_in`` and
``scan_out``.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, active low. The top
synchronizes each one once and distributes it to both levels, so the chip adds
no synchronizer of its own. Because the block's resets act synchronously,
each clock must run while its reset is asserted, and each reset must stay low
for at least two cycles of its clock to be seen. Either reset may be asserted
alone. What each one clears and keeps is in Interface, Resets.

The channel sequencers, the read-data fabric and the decoder must share the
core reset with this block, so that no sense word, fill word or weight from
before a core reset is sent after it. Without this an old word offered across
the reset would be taken as the first word of a new pass or page. During a core
reset every ready and valid of the block is low, and a transfer offered in the
first cycle after it ends is taken at most two cycles later.

Register ring
-------------

The ring host drives ``ring_in`` and reads ``ring_out`` on ``ring_clk``. A word takes
11 ring cycles from ``ring_in`` to ``ring_out``. The host must keep these rules,
which are given in full in Interface, Host rules and Ring reset:

- At most one frame outstanding for each node, and every frame that returns
  untaken sent again.
- A table update writes the 16 table words, waits until each has returned
  taken, then writes ``TABLE_COMMIT``, and writes the table again only once
  ``TABLE_COMMIT`` reads 0. A core reset clears a pending commit, so the host
  writes it again after a core reset that may have met one.
- Only idle words (0x0000) for the first 16 ring cycles after ``ring_rst_n``
  rises.
- Configuration registers and tables have no reset. The host writes
  ``STOP_THRESHOLD``, ``NBR_THRESHOLD``, ``PASS_LIMIT``, the four tables and a
  commit for each after power up, before the decoder sends its first weight.

Fill fabric
-----------

After a neighbor command on channel ``2p`` the read-data fabric sends the 512
class words of the neighbor page to slot ``p`` on the fill port, in word order,
with ``fill_last`` on word 511 only. Pages for different slots may interleave
word by word, and ``fill_ready`` never depends on the slot. A word out of order,
repeated, sent to a slot with no neighbor read outstanding, or with a wrong
``fill_last`` is taken, dropped and counted in ``FILL_DROPS``. Note that the
block has no time-out on a page, so a page that is cut short leaves its
partition waiting for the rest of it until a core reset.

Power
-----

The top's M8 and M9 mesh takes the chip's supply from the bumps over the block
and drops through M7 and M6 onto each partition's M5 straps and onto the M5
straps over the two bank columns. The bumps lie on a 50 um pitch for each rail,
each a 16 um pad, and the block's static IR drop is analyzed from the
points on the M9 straps under each pad. Of the 3% allowed, 2.2% is the top's
and 0.8% a partition's. The 40 macros are estimated at 92 mW (2 mW for each
256x64 macro and 3.5 mW for each 256x128 macro), and the logic's share is not
yet known.

Hand-off views
--------------

These views are built from the repository for both levels. None of them has
been produced yet.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - top (with the partitions merged) and partition
     - not yet produced
   * - LEF abstract
     - top and partition
     - not yet produced
   * - Liberty
     - top and partition, one for each corner (SS 0.63 V 100 C, FF)
     - not yet produced
   * - Netlist
     - top and partition, after routing
     - not yet produced
   * - SPEF
     - top and partition, for each corner
     - not yet produced
   * - SDC
     - top and partition, modes ``func`` and ``shift``
     - not yet produced
   * - Pin orders
     - top and partition
     - not yet produced
   * - Partition port budgets
     - partition, holding in all four placements
     - not yet produced
   * - Latency record
     - top
     - the aggressor latency measured in each placement (five cycles
       specified), not yet produced

Figures that rest on the typical-only view of the macros (their read time and
power) are estimates, and stay marked so in the views that carry them.
