Specification
=============

Oudh-SRP is the soft-read LLR planner of an enterprise SSD controller. When a
NAND page fails hard-decision decode, the controller senses it again with
shifted read levels, and Oudh-SRP merges those extra sensing passes into 4-bit
LLRs for the LDPC decoder. Each sensed bit adds a programmable correction to the
LLR of its bit, and the correction can depend on the state of the neighbor cell
on the adjacent wordline, which the block reads from a cache of neighbor pages.
A pass scheduler decides after each pass whether to stop, sense again or read
the neighbor wordline first.

The block is built in ASAP7 for a 900 MHz core clock as two levels. The top,
``srp_top``, holds the aggressor cache, its crossbar, the pass scheduler and
node 0 of the register ring. The partition, ``srp_part``, is hardened once and
placed four times. Each partition serves two of the controller's eight
channels and one LLR port. What is seen at the ports and registers is given in
Interface, and this page does not repeat it.

Data flow
---------

A codeword is 32,768 bits, carried as 512 words of 64 bits. The two channels of
a partition sense the two halves of each word, so a partition takes one 64-bit
word a cycle from two 32-bit streams. The words of a pass arrive in order 0 to
511, enter at the west edge of the top and reach the partition through a slice
register beside its pins.

In the partition each lane looks up its correction, adds it with saturation to
the LLR held in the LLR buffer and writes the sum back. Each updated word also
leaves on the partition's 256-bit LLR port toward the decoder at the east edge,
so the decoder sees each pass as it is made. After the last word of a pass
the decoder returns the syndrome weight of its next attempt, and the scheduler
decides what follows.

The neighbor page comes in on the north fill port from the read-data fabric, is
written into the aggressor cache in the spine, and is read back by the
partition word by word, ahead of the sense words that need it.

Partition pipeline
------------------

Sense join
~~~~~~~~~~

Each sense stream enters through a skid register. The join takes a word
only when both streams hold one, so both halves of word ``w`` are taken in the
same cycle. In a pass that uses the neighbor page, the word is also held until
its class word is at the head of the class FIFO. The join is further held by
the parity rule and by the room in the LLR output buffer (both below). A stall
on either stream stalls both.

Correction table
~~~~~~~~~~~~~~~~

The working table holds 8 passes by 2 sense bits by 4 classes of 4-bit
entries, 256 bits in all. At the start of a pass the lane array fixes the
pass index, and each lane then selects one of eight entries by its sense bit
and its neighbor class (class 0 when the pass does not use the neighbor page).

The host writes a shadow table of the same size over the ring. The shadow table
is copied into the working table in a single cycle, and only after a
``TABLE_COMMIT`` write and while no pass runs. A pass start that meets a
pending copy takes the new table. The host writes ``TABLE_COMMIT`` only after
every table write has returned taken, and writes the table again only after
``TABLE_COMMIT`` reads back 0. A pass therefore runs on the whole old table or
the whole new one. Note that a core
reset clears a pending copy request and leaves both tables as they are, so a
host that resets the core while a copy is pending writes ``TABLE_COMMIT``
again.

Read-modify-write
~~~~~~~~~~~~~~~~~

The LLR buffer is eight ``fakeram_256x64`` macros in two groups of four. Word
``w`` lies in group ``w mod 2``, and a group stores the 64 LLRs of a word (256
bits) across its four macros. A free-running parity bit splits cycles into even
and odd. The even group reads on even cycles and writes on odd ones, and the
odd group does the reverse, so each macro sees at most one access a cycle.

A word read in cycle ``t`` is registered at the next edge, added and saturated
in the following cycle, and written back in cycle ``t + 3``, which has the
other parity. Pass 0 adds the correction to zero instead of the stored value.
Both go through the same adder, which saturates to -7 and +7 even for a table
entry of -8.

A word can be read only in a cycle of its parity, and a word that is ready
on the wrong parity waits one cycle. In a pass without stalls words 0, 1, 2
and so on are read on alternating parities, one word a cycle. After a one-cycle
stall the next word is one cycle late for its parity and loses a second cycle.
For example, words 6 and 7 read in cycles 10 and 11, word 8 ready in cycle 13
is read in cycle 14. A row is read again only in the next pass, hundreds of
cycles later, so the pipeline needs no bypass.

LLR output and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each written word enters the LLR output buffer and leaves on ``llr`` in word
order, with ``llr_last`` on word 511. ``pass_done`` pulses when that word has
left. A read starts only when the output buffer has room for it after all
words already read, so a drop of ``llr_ready`` stops new reads and the words in
flight finish their write and wait in the buffer. Every register slice on a
valid/ready path, in the partition and in the top, is a two-entry skid register
(``srp_skid``) with a registered ready, so backpressure that arrives several
registers late loses and repeats nothing.

Aggressor read
~~~~~~~~~~~~~~

A pass that uses the neighbor page reads one 128-bit class word for each sense
word from the partition's slot of the aggressor cache. The banks follow a fixed
rotation, and the partition sends each request only in the cycle whose slot
lands on the word's bank (the rule is in Interface, Aggressor read). No two
requests meet on a bank, so the latency is the same for each word, bank and
placement. It is counted from the request register to the write into the class
FIFO. The wait in the FIFO is outside it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
     - Path to the next edge
   * - 0
     - request register
     - partition, spine edge
     - pin to pin
   * - 1
     - request slice
     - top, beside the partition's pins
     - up to 350 um of buffered wire to the bank
   * - 2
     - bank address sampled
     - bank
     - read, up to 350 um back and the 8-to-1 select, about 750 ps
   * - 3
     - select register
     - top, beside the partition's pins
     - pin to pin
   * - 4
     - aggressor input register
     - partition, spine edge
     - into the lane array
   * - 5
     - class FIFO write
     - partition
     -

The latency is five cycles, one under the ceiling of six. The spare cycle is
kept for a bank output register in case the path from edge 2 to edge 3 does not
close after placement. Using it would change the latency in Interface to six
for all banks and placements, and would be reviewed like any change of the
architecture.

A request decided in cycle ``t`` is written into the class FIFO at the end of
cycle ``t + 5``, and the join can take its word only in cycle ``t + 6``. The
FIFO has 14 entries, the six cycles from a request to the first cycle in which
its word can leave, plus one rotation of eight. A request is sent only when the
entries plus the requests in flight are below 14. When the lanes stall, the
FIFO fills and requests stop. When the lanes go on, the next word's slot can be
up to eight cycles away and its data six more. A full FIFO covers that gap at
one word a cycle, so a stall on the sense streams does not starve the lanes.

Top units
---------

Aggressor cache and fill
~~~~~~~~~~~~~~~~~~~~~~~~

The cache is eight ``fakeram_256x128`` banks holding four slots of 512 class
words, one slot for each partition. Word ``w`` of slot ``s`` lies in bank
``w mod 8`` at row ``64*s + w/8``. In top cycle ``t`` partition ``p`` owns bank
``(t + 2p) mod 8`` at the SRAM edge, so the partitions hold the four banks at
even offsets from ``t`` and the fill port may write the four at odd offsets. A
fill word therefore waits at most one cycle for its bank, and a page sent in
order is written at one word a cycle once aligned.

A slot is awaiting, full or idle. The scheduler's neighbor command clears the
slot's full mark and sets its expected word to 0 when the decision issues it,
before the command leaves the block. The slot turns full when word 511 arrives
in order with ``fill_last``. Any other word is taken, dropped and counted, as
the table in Interface, Fill port gives. ``fill_ready`` does not depend on the
word offered in its cycle, so one partition's page cannot block another's.

Pass scheduler
~~~~~~~~~~~~~~

The scheduler keeps one state for each partition. A weight is decided only in
states idle and wait, in one cycle from the registered weight to the registered
decision. The codes and their order are in Interface, Decisions.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Ends when
   * - idle
     - no codeword open
     - a weight arrives. It opens a codeword with no passes and no neighbor
       page, and is decided as in state wait
   * - command
     - the decision's sense or neighbor commands wait for ``cmd_ready``
     - every command of the decision is taken. A soft pass then starts in the
       partition (pass), a neighbor read waits for its page (fill)
   * - fill
     - the neighbor page is being written
     - the slot is full. The next soft pass is then ordered with the neighbor
       page (command). From release 1.3 the host can also end this state by a
       skip (``NBR_SKIP``), which orders the pass without the page and clears
       ``u``
   * - pass
     - the partition runs a pass
     - ``pass_done`` (wait)
   * - wait
     - the pass has ended and the decoder's weight is awaited
     - a weight arrives and is decided. Code 0 or 3 closes the codeword
       (idle), code 1 or 2 orders commands (command)

A weight that arrives in states command, fill or pass is ignored and counted in
``STRAY_WEIGHTS``. The weight and decision registers sit at the east edge,
because each side of the syndrome interface has only 356 ps (see Budgets). The
commands leave at the west edge, so a decision reaches them through a register
in the spine and an output register at the west edge, two cycles later.

The scheduler can also give up on a codeword whose weight has stopped
improving. Without that, such a codeword takes soft passes up to
``PASS_LIMIT``, and each of them holds both channels of the partition for a
512-cycle pass (about 570 ns) and the decoder for an iteration. With
``STALL_STOP`` set, the scheduler closes the codeword with code 3 as soon as a
weight is no lower than the weight it decided last for the same codeword. For
this it keeps a 16-bit ``last_weight`` for each partition beside the weight
register at the east edge, loaded by every decided weight. The stall row sits
below the neighbor read, so a rising weight still gets its neighbor page first.
A codeword holds a last weight exactly when its pass count is not 0 or its
neighbor page has been read, so no flag is kept for it. With ``STALL_STOP``
clear the scheduler decides as release 1.0 did.

Neighbor skip
~~~~~~~~~~~~~

Release 1.3 lets the host end one partition's wait for a neighbor page that the
read-data fabric has given up, which releases 1.0 to 1.2 end only by a core
reset. Node 0's register ``NBR_SKIP`` reads, for each partition, whether it
waits for its page with the neighbor command sent and a 2-bit count of its
neighbor commands. A write requests a skip for each partition whose bit is set,
and counts only where it carries that partition's count, so a write sent again
after a ring reset is ignored once the partition has sent another neighbor
command. Each scheduler registers the request
beside itself and takes it in the next cycle only if the partition waits for
its page and the slot is not full. A skip enters the scheduler as its own fill
pass: pass ``n`` starts with ``pass_nbr`` 0, ``u`` is cleared and the slot
stops waiting, so its later words are dropped and counted. Function and cycle
rules are in Interface, Neighbor skip. Release 1.3 made the change as a
metal-only ECO from the release 1.2 top's spare cells, and is not signed off.
Release 1.4 makes it as an ECO in the base layers of the same top, with new
cells and the top's spare flip-flops.

Register ring
~~~~~~~~~~~~~

The 16-bit ring on ``ring_clk`` runs from ``ring_in`` through node 0 in the top
and the four partitions to ``ring_out``. Frames, node rules, host rules and the
ring delays are in Interface, Register ring. Each node has two register stages,
so it sees one word ahead and can put a two-word answer into two consecutive
idle words. It holds one answer.

Registers that the core uses cross to it by a four-phase request and
acknowledge handshake, with ``srp_sync`` on each direction. The data is held
stable while the request is high, so the crossing is qualified by the request.
A handshake takes about four ring cycles while frames can arrive every two, so
a node takes a frame only when its crossing is idle. A frame that comes back
untaken was not performed and is sent again.

Two rules keep frames from acting out of order or twice with the wrong data:

- The host keeps at most one frame outstanding for each node. A resent frame then
  cannot overwrite a newer value that a later frame wrote.
- After a ring reset, until a node has received a word with bit 15 clear, it
  sends idle words downstream in place of what it receives. A data word cut from
  its command word by the reset is then not read as a command by the next
  node. Such a word (0x8605, say) would otherwise read as a write of
  ``TABLE[5]`` in node 1.

A write that a node has taken stays in its crossing through a ring reset until
the core has made it, and the core side makes it during a core reset too, so
every write that returns taken is performed. This holds where the ring is reset
only with ``clk`` at no less than a third of ``ring_clk``'s frequency
(Interface, Ring reset and Resets).
Only both resets together clear a crossing, as at power-up. A write taken just
as the ring reset arrives may be made although its frame was cut off and is
sent again, so a write can be performed twice. Writes are idempotent, so that
does no harm.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Where
     - Count
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42
     - each partition
     - 8 (32 in all)
     - LLR buffer, two groups of four
   * - ``fakeram_256x128``
     - 16.72 x 84
     - top, spine
     - 8
     - aggressor cache banks

The block holds 40 macros. Each has one read-write port, its pins on one long
edge on M4 and its supply on M4 stripes. The kit gives only a typical view with
a 218 ps read, so we derate the macros by 10% at the slow corner (240 ps) and
mark the figures that rest on that view as estimates. Each macro is used
through its wrapper (``srp_sram_256x64``, ``srp_sram_256x128``), and its chip
enable is held off while ``scan_en`` is high.

Chip enable
~~~~~~~~~~~

A macro's chip enable is asserted only in a cycle in which the macro is written
or makes a read whose data is used. Every enabled cycle costs the macro its read
power, and an unused read changes nothing at the ports, so the testbench checks
this rule at the macros' pins, in a run of its own (tb/README.rst).

In the LLR buffer only a pass after pass 0 reads, and each word it reads is
written back to the same row of the same macro three cycles later (see
Read-modify-write). Pass 0 adds to zero and reads nothing, and outside a pass
the buffer is idle. In the aggressor cache a bank reads only a class word that
the partition of its slot requests for a running neighbor pass, and each of the
512 class words is read exactly once in that pass. Fill words are writes. Reads
in flight when a core reset starts are dropped with the pipeline, unused.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Reaches
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - every level
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ring nodes and the ring side of each crossing

Setup uncertainty is 33 ps and hold uncertainty 8 ps for both clocks. Timing is
signed off at SS (0.63 V, 100 C) for setup and hold, and at FF for hold.

``rst_n`` and ``ring_rst_n`` are asynchronous at the top. Each is synchronized
once there (``srp_reset_sync``) and reaches each register of its domain, in
the top and in the partitions, through the same number of stages, so all of
them leave reset on the same edge and the bank rotation stays aligned with
the partitions' phases. The partitions' ``rst_n`` and ``ring_rst_n`` are
therefore synchronous inputs. Registers have a synchronous reset or none,
because ASAP7's scan flops have no asynchronous reset, and each clock runs
while its reset is asserted.

A core reset alone clears the lanes, the LLR pipeline and its buffers, the
class FIFO, the scheduler and the slot states and counters, and holds all
readies low until it ends. It leaves the ring, the configuration registers and
both tables as they are. A ring reset alone drops the frames and answers in
flight and leaves the core running with the values it holds. The full lists are
in Interface, Resets.

Words in flight at a core reset are lost. The channel sequencers, the read-data
fabric and the decoder share the core reset with this block, so no sense word,
fill word or weight from before a core reset is sent after it, and no old word
can be taken as part of a new pass or page.

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is high. Every
register is on a scan chain, chains do not mix clocks, and each clock gate
(``srp_clock_gate``) takes ``scan_en`` as its test enable. The chains are listed
in Interface, Scan.

Clock tree
~~~~~~~~~~

Each clock enters at the top's pin and reaches a partition's registers through
the top's tree and then the partition's own, so that the registers of the top
and of the four copies share one mean arrival. For ``ring_clk`` the tree builder
reaches each partition's clock pin early by the latency of the partition's
timing view. For ``clk`` that made the partitions set the whole tree's insertion
delay, and from release 1.2 the top is built otherwise (see below), so that the
mean arrival at the top's registers, from which the top's port delays count,
stays at release 1.0's 488.5 ps at SS (Integration, Clocks).
The port budgets (see Budgets) count each side of a partition pin from the mean
arrival at its own level's registers and keep no share for skew, so skew and
insertion delay are bounded as shares of the period.

.. list-table::
   :header-rows: 1

   * - Bound, at SS and at FF
     - Share of the period
     - ``clk``
     - ``ring_clk``
   * - Skew between the launch and capture registers of a path through a
       partition pin
     - 5%
     - 56 ps
     - 500 ps
   * - Skew over every register of the clock, in the top and all four copies
     - 10%
     - 111 ps
     - 1,000 ps
   * - Insertion delay from the top's clock pin to any register
     - 50%
     - 556 ps
     - 5,000 ps

A pair across a partition pin takes its skew out of one side's budget, so it
gets the 5% window about the mean arrival that sign-off allows the registers on
a port path in ASAP7. With the top's registers and each copy's held to that
window about the shared mean, every register of a clock lies within 10% of the
period. A register outside the block shares none of the tree, and the 5%
derates put about a tenth of the insertion delay between early and late arrival,
so an insertion delay of at most half the period keeps that spread within the
same 5%.

Each figure is the mean of the early and late arrival of the clock's rising
edge at a register's clock pin, on the top's netlist with the four copies of the
partition's and both levels' extracted parasitics. Flops and SRAMs count as
registers, and clock gates do not. ``make check-clocks`` measures them at both
corners, and fails on any bound that is exceeded.

At the top the partitions' ``clk`` pins are off the clock net while the tree
builder runs, so that it balances the top's registers alone. Afterwards
(``flow/srp_top/clock_trunk.tcl``) a buffer at the clock pin drives one chain of
INVx11 inverters to each partition's clock pin, an even number of them, one every
50 um or less along the spine between the bank columns; the chains to the nearer
partitions are padded until every partition pin is reached within 10 ps of the
farthest. The register tree's root is then delayed at the clock pin until the
mean arrival at the top's registers at SS reaches 7.5 ps above the reference,
more than repair and routing have taken off on any top so far, and on the
routed database (``flow/srp_top/clock_reference_eco.tcl``) the root delay's
buffers take the threshold flavour, on the same footprint, that brings the
extracted mean nearest to 488.5 ps. A partition's clock pin then gets BUFx12f
buffers until its registers are within 4 ps of the top registers on its ports
at FF, but none that would leave it more than 10 ps behind them at SS
(``flow/srp_top/partition_clocks.tcl``). The tree builder's fastest way to the partitions had taken 247 ps
in release 1.2, through shared stages of 50 to 57 ps, and every top register
came 29 ps later with it (run record "Release 1.2: both levels rebuilt with
spares, chains by clock leaf and the stall logic in rtl/", section "The top's
clock: a trunk of the partitions' own").

The tree builder's result is changed in two more places before hold is
repaired. Each bank is hung two levels ahead of the leaf nearest its clock pin,
through a buffer of its own, so that it is clocked a little ahead of that
leaf's registers, which its 50 ps hold time needs. On the leaf itself it came
one buffer later than they did. Each partition's clock pin then gets buffers
until the partition's registers are within a few ps of the top's registers on
its ports at FF (``flow/srp_top/partition_clocks.tcl``). Without them the partition's registers
came 20 to 60 ps ahead, which cost hold buffers on every partition output.

The repair after the top's tree sizes cells and adds or removes no buffer, since
its buffer rebuilds went into the east channel, through which every east-edge
port passes, and global routing then failed. The layout flow also aims each
decision output at its release 1.2 goal (its release 1.0 setup slack less 20
ps, Design review, finding V1) plus 10 ps, by a larger output delay in the
flow's own copy of the constraints (``flow/srp_top/flow_margins.tcl``); the
repair leaves paths alone above its own margin of 20 ps. Sign-off, flat timing
and the hand-off views read the constraints as written.

Hold repair keeps a margin of 10 ps after the tree. After global routing the
margin is just under 0, because with any margin the repair pads ends that
already meet. An ECO stage after detailed routing (``tools/eco.tcl``), at both
levels, then repairs on extracted parasitics to 5 ps of setup and 6 ps of hold.
With these steps the top's hold buffers fell from 9,508 at the tree stage, about
14,000 in all, in run top-6 to about 2,100 in all on the layouts built since.
``make srp_top-hold-table`` writes them by start and end group
(``flow/common/hold_table.tcl``). Most of those left sit on two kinds of path.
The top's inputs have a minimum delay of 0 from the mean clock arrival, the
least that the sign-off limits allow, and their registers sit on leaves about
40 ps after the mean at FF. The hops of the scan chains join neighbors about
20 ps apart, to which the scan input's hold time adds. From release 1.2 the
chains follow the clock leaves (Interface, Scan), and the hold buffers fell to
1,367 in the partition and 1,043 at the top, about 50 of the top's on scan
hops; the largest groups left are the top's inputs and the partitions' outputs
into the LLR skid registers. The timing of the clean run is in the targets
table of README.rst.

Size
----

Lanes per partition (``LANES``) are planned at 64. The requirements accept 32
to 64, and only 32 and 64 fill whole macros in both groups, so those are the two
settings. Interface is written for 64 lanes. A pass takes 32,768/``LANES``
cycles, 512 at 64 lanes.

The plan estimated 24,000 cells for a partition and 17,000 for the top's own
logic, 113,000 in all. The first synthesis counted 13,780 cells in a partition
at 64 lanes (13,629 in the netlist that was signed off) and 27,898 in the top's
own logic, about 83,000 in all. The partition is smaller than planned because
its datapath is 64 lanes of 4-bit adders and a table lookup, and the top larger
because every partition port has a two-entry skid slice beside the partition,
and the LLR and stream ports that cross the die have another in the spine (the
LLR slices alone hold about 5,100 flops). 64 lanes is the largest setting and
comes nearest the partition's estimate, so ``LANES`` stays at 64. The planned
sizes are corrected to these counts, and the design is neither padded nor cut
to meet the estimates. The partition's floorplan is sized from the counted
cells (see Floorplan).

Floorplan
---------

Partition
~~~~~~~~~

We take 0.14 um2 a cell on average. A fifth of the cells are scan flops of
0.36 um2, and the rest average 0.085 um2, which gives
0.2 x 0.36 + 0.8 x 0.085 = 0.14 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Cells
     - 24,000 x 0.14 um2
     - 3,360 um2
   * - Macros
     - 8 x 16.72 x 42 um2
     - 5,618 um2
   * - Core at 53%
     - (3,360 + 5,618) / 0.53
     - 16,940 um2
   * - Width at 1:1.6
     - sqrt(16,940 / 1.6)
     - 103 um
   * - Height
     - 1.6 x 103
     - 165 um
   * - Macro block width
     - 4 x 16.72 + 2 x 12 + 2 x 1
     - 93 um
   * - Macro block height
     - 2 x 42 + 1
     - 85 um
   * - Strip beside the block
     - 103 - 93
     - 10 um
   * - Lane array region
     - 165 - 85
     - 80 um high

The layout corrects these from the counted cells. At the floorplan, after the
scan swap, the partition holds 2,726 um2 of cells, less than the 3,360 um2
estimated, and the height is then set by the pins rather than the area. The
523 pins at every third M4 track (0.144 um) need 75.2 um beside the lane array,
above the 84 um macro block, so the smallest 1:1.6 die that holds them is
101.52 x 162.43 um, which is 53.0% utilized at the floorplan
(runs/srp_part_first_placement.rst).

The macros fill M1 to M4 and the partition routes to M5 only, so no horizontal
wire can cross them. They form a block of four columns and two rows along the
outer edge and the south side. The columns face each other in pairs across two
12 um read-modify-write channels, with 1 um between the backs of the two middle
columns and 1 um of keep-out on the block's sides toward the spine and the lane
array. One channel serves lanes 0 to 31 and the other lanes 32 to 63. Each holds
the adders of its lanes and the read and write registers of its four macros,
512 flops or about 185 um2 in a channel of 12 x 84 = 1,008 um2, which leaves
room for the hold buffers that the macros' inputs need.

The lane array, the stream inputs, the class FIFO, the LLR output buffer and the
control fill the north 80 um. Every port sits on the spine edge beside them.
The partition has 523 pins, which take about a third of the 1,667 M4 tracks in
80 um (at a 48 nm pitch). The 10 um strip between the macro block and the spine
edge carries only the clock, whose pin is at the south end of the pin group.
All four placements use one pin order.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Bank columns
     - 2 x 16.72 um
     - 33.4 um
   * - Crossbar channel
     - about 1,200 vertical wires in about 3,200 tracks
     - 50 um
   * - Slices of each pair
     - (130 - 33.4 - 50) / 2
     - 23 um each
   * - Spine width
     - 33.4 + 50 + 2 x 23
     - 130 um
   * - Width
     - 2 x 103 + 130 + 2 x 2 to the edge
     - 340 um
   * - Height
     - 2 x 165 + 12 + 2 x 4 to the edge
     - 350 um
   * - Bank column height
     - 4 x 84 um, within 2 x 165 + 12 = 342 um
     - 336 um

The partitions sit 2x2 around the spine. ``u_part_nw`` and ``u_part_sw`` are
placed as drawn, and ``u_part_ne`` and ``u_part_se`` are mirrored about the
vertical axis (MY), so each spine edge faces the spine. The plain channels
between the north and south partitions are 12 um. The spine holds, from west to
east, the slices of the west pair, a column of four banks with their pins facing
east, the crossbar channel, a column of four banks facing west, and the slices
of the east pair.

The spine is set by wires rather than cells. The top's 17,000 cells take
2,380 um2 and the banks 11,236 um2 of the spine's 130 x 342 = 44,460 um2. The
crossbar channel carries a 128-bit path from each bank column for each
partition, the fill bus and the bank addresses (4 x 2 x 128 + 128 + about 80,
about 1,200 wires). M3, M5 and M7 give about 64 vertical tracks a micrometer,
about 3,200 in 50 um, so the buses take about 40% of them.

Each partition's request slice and select register sit beside its aggressor
pins in all four placements, so the farthest bank is about 320 um of wire away.
The fill logic is at the north end of the crossbar channel and the scheduler's
state in its middle. The weight and decision registers are at the east end of
the channel between the east partitions, with the ``last_weight`` registers
and their compare beside the weight registers in a region that the floorplan
script gives them, and the command registers are at the west end of the channel
between the west partitions. If that channel cannot take the stall logic, it
goes to the east end of the spine nearest it.

Partitions route M1 to M5 and keep power on M5, so the top routes over them on
M6 and M7. The west pair's LLR ports cross the spine and an east partition to
the east edge, and the east pair's streams cross a west partition and the spine.
Each crossing passes one partition (about 105 um of M6) and is buffered in the
spine. A crossing of 259 wires takes a tenth of the 2,578 M6 tracks in a
partition's 165 um.

Budgets
~~~~~~~

A top port's budget is the cycle less the uncertainty and the port delay from
the requirements. Every partition port is registered on both sides, in the
partition and in the top's slice beside it, so one set of partition budgets
serves all four placements. Those budgets are set in the partition's constraints
and checked in all four placements. The top's side of the sense streams gets a
larger share than that of the other ports, and Integration, Partition port
budgets gives the split with its reasons.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic (ps)
     - Budget
   * - West port to first register, last register to west port
     - 1,111 - 33 - 444
     - 634 ps
   * - East LLR register to port, ``llr_ready`` to its register
     - 1,111 - 33 - 500
     - 578 ps
   * - Weight port to register, decision register to port
     - 1,111 - 33 - 722
     - 356 ps each
   * - Fill port to register
     - 1,111 - 33 - 556
     - 522 ps
   * - Ring port to register, register to ring port
     - 10,000 - 33 - 4,000
     - 5,967 ps
   * - Bank read to select register
     - 218 x 1.1 + wire + select
     - about 750 ps of 1,078
   * - Stop decision
     - 1,111 - 33
     - 1,078 ps

The bank read path is the tightest inside the block. The read takes 218 ps in
the typical view, 240 ps with the 10% derate. Up to 350 um of buffered wire back
to the select register, three levels of 2-to-1 select for 128 bits and the
register's setup bring it to about 750 ps of the 1,078 ps, leaving about 330 ps.
This figure is an estimate until it is measured after placement.

The stop decision takes the registered weight at the east edge, compares it
with two 16-bit thresholds and with ``last_weight``, compares the pass count
with the limit and selects the code in fixed order. The thresholds and the pass
count come from registers in the spine's middle, about 170 um away. The weight
and ``last_weight`` registers sit side by side, and the select sits with the
decision registers, so only the threshold and pass count wires cross the
distance, as they did before the stall row. Three compares and a select fit
well within 1,078 ps, so no multicycle path is needed. The thresholds are timed
as ordinary single-cycle paths.

Power
-----

M8 and M9 carry the top's mesh, which drops through M7 and M6 onto each
partition's M5 straps. The banks' supply pins are M4 stripes parallel to M6, so
both bank columns get M5 straps of their own, joined down to M4 and up to M6.
The top is fed by bumps on a 50 um pitch for each rail, each a 16 um pad. The IR
analysis takes as sources the points on the M9 straps under each pad, and no
others.

The 3% static IR drop is shared as 0.8% in a partition and 2.2% at the top,
because the drops add. The top's mesh carries the current of the whole block
from the pads, while a partition's straps carry only the partition's over a short
distance from the M6 drops above them.

.. list-table::
   :header-rows: 1

   * - Load (estimates)
     - Arithmetic
     - Power
   * - LLR buffer of a partition
     - 8 x 2 mW
     - 16 mW
   * - Aggressor banks
     - 8 x 3.5 mW
     - 28 mW
   * - All macros
     - 4 x 16 + 28 mW
     - 92 mW

A partition's macro block draws 16 mW over 93 x 85 um, about 2.0 W/mm2, and a
bank column 14 mW over 16.72 x 336 um, about 2.5 W/mm2. The logic's power comes
from the sustained workload's activity once the testbench runs.

The sign-off analysis puts the whole power of a hardened block at one node on
each of its supply pin straps, at the straps' middle row. For the partitions
these rows lie at y = 87.670 and 262.102 um in the top. A partition's current
therefore enters its M5 straps at one row and runs along them to the nearest
M6 strap, and with 0.12 um straps that run held most of the top's drop (about
15 of its 21 mV in run top-6, over 2.3 to 3.1 um of M5). We took it out in the
grid and left the bumps on their plan:

- The partition's M5 supply straps are 0.216 um wide, 1.8 times the usual
  strap, which divides the resistance of that run by 1.8.
- The top's M6 straps (0.576 um) have a pitch of 5.451 um from an offset of
  2.059 um. The two rows are 174.432 um, 32 pitches, apart, so a VSS and a VDD
  strap lie 0.336 um either side of both rows.
- The top's M7 straps are 0.544 um wide at a 5.4 um pitch, inside the rule
  deck's 0.64 um width limit for M7, which the 1.088 um straps of run top-6
  broke.

The drop figures before and after are in Integration, IR drop shares.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup and hold at SS with OCV, hold at FF
     - per partition, and flat across both levels with extracted parasitics
   * - SLVT cells
     - at most 32%
   * - Static IR drop
     - 0.8% in a partition, 2.2% at the top, 3% in all
   * - Aggressor latency
     - 5 cycles, the same for each request in all four placements
       (``FIGURE agg_latency_cycles`` 5, ``FIGURE agg_latency_spread_cycles`` 0)
   * - Sense throughput
     - one word a cycle while both streams stay valid and ``llr_ready`` stays
       high (``FIGURE sense_bits_per_cycle`` 64 at 64 lanes)
   * - Partition port budgets
     - one set that holds in all four placements

``FIGURE sense_bits_per_cycle`` counts the sense bits a partition takes per
core cycle from the first to the last word of each pass, averaged over the
partitions and passes. ``FIGURE agg_latency_cycles`` is the longest aggressor
latency over every request of the run, and ``FIGURE
agg_latency_spread_cycles`` the longest less the shortest.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - What changed
   * - 1.0
     - The first release, both levels built from the RTL of ca3802e.
   * - 1.1
     - Change 1, the stall give-up (``STALL_STOP``, bit 4 of ``PASS_LIMIT``),
       made as an ECO on the 1.0 top's final layout. The RTL, model and
       testbench changes were patches applied to a copy of the 1.0 sources,
       and the partitions stayed those of 1.0.
   * - 1.2
     - Change 1 in the sources (RTL, model and testbench), with the function
       of release 1.1. Both levels are built again from the RTL with the 1.0
       flow, outline, placements, pins and budgets, and the rebuild orders
       the scan chains by clock leaf and adds spare cells at both levels. The
       top's ``clk`` tree gives the partitions a trunk of their own and holds
       the clock reference of release 1.0 (Clock tree).
   * - 1.5
     - The class FIFO has 14 entries (Aggressor read), and a ring node refuses
       frames while its core is in reset (Interface, Resets).
   * - 1.6
     - A ring node keeps a taken write through a ring reset, and its core side
       makes a pending access during a core reset (Interface, Ring reset and
       Resets).

The README's Releases section names the commit of each release and how it is
rebuilt.

RTL freeze
----------

The RTL of both levels was frozen at commit ca3802e for release 1.0. Change 1
entered it at commit b0ef03c for release 1.2, as the release 1.1 patch had it.
A later RTL change needs a reason from a sign-off report, a review finding or a
failing test, named in its commit message.
