Interface
=========

This page gives what is seen at the ports and registers of ``srp_top`` and
``srp_part``, fully enough to write a testbench from. Cycles are core clock
(``clk``) cycles unless a ring cycle is named. Every valid/ready port transfers
a word on a rising edge at which both valid and ready are high. A valid, once
high, stays high with its data stable until the transfer.

This page gives the function of release 1.5, and the table below what each
release changed at the ports and registers. The releases have the same ports,
pins, latencies and port budgets.

.. list-table::
   :header-rows: 1

   * - Release
     - Seen at the ports and registers
   * - 1.0
     - ``PASS_LIMIT`` has bits 3:0 and no stall row
   * - 1.1
     - ``STALL_STOP`` and the stall row (Decisions); the top's scan chains 0
       to 2 are longer (Scan)
   * - 1.2
     - the function of release 1.1; both levels are laid out again, so the
       chain lengths are those of its own layout (Scan)
   * - 1.3, 1.4
     - ``NBR_SKIP`` at node 0 (Neighbor skip)
   * - 1.5
     - the class FIFO has 14 entries (Aggressor read), and a ring node takes
       no frame while its core is in reset (Resets)

Data formats
------------

A codeword is 32,768 bits, sent as 512 words of 64 bits. Lane ``i`` of word
``w`` is codeword bit ``64*w + i``.

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - Sense word (per stream)
     - 32 bits. Stream 0 carries lanes 0 to 31 (lane ``i`` at bit ``i``),
       stream 1 lanes 32 to 63 (lane ``32+j`` at bit ``j``)
   * - Class word (fill and aggressor data)
     - 128 bits, the 2-bit state class of lane ``i`` at bits ``2i+1:2i``
   * - LLR word
     - 256 bits, the LLR of lane ``i`` at bits ``4i+3:4i``, 4-bit two's
       complement, always within -7 to +7
   * - Correction table entry
     - 4-bit two's complement (-8 to +7), indexed by pass ``p`` (0 to 7), sense
       bit ``s`` and class ``c``
   * - Fill address
     - 11 bits, slot ``fill_addr[10:9]`` (the partition number) and word
       ``fill_addr[8:0]``

For each sensed bit of pass ``p`` the lane adds ``table[p][s][c]`` to the LLR
it holds (to zero in pass 0) and saturates the sum to -7 or +7. The class ``c``
is the neighbor page's class for that lane and word when the pass uses the
neighbor page, and 0 otherwise.

srp_top ports
-------------

Partition ``p`` is ``u_part_nw`` (0), ``u_part_sw`` (1), ``u_part_ne`` (2) and
``u_part_se`` (3). Partition ``p`` serves channels ``2p`` and ``2p+1`` and LLR
port ``p``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     -
     - scan chains (see Scan)
   * - ``ch{0..7}_data``, ``ch*_valid``, ``ch*_ready``
     - in, in, out
     - 32, 1, 1
     - clk
     - sense streams; channel ``2p`` is stream 0 of partition ``p``,
       channel ``2p+1`` stream 1
   * - ``cmd{0..7}_valid``, ``cmd*_ready``, ``cmd*_op``, ``cmd*_pass``
     - out, in, out, out
     - 1, 1, 2, 3
     - clk
     - sense commands to the channel sequencers
   * - ``llr{0..3}_data``, ``llr*_valid``, ``llr*_last``, ``llr*_ready``
     - out, out, out, in
     - 256, 1, 1, 1
     - clk
     - LLR words to the decoder
   * - ``syn{0..3}_valid``, ``syn*_ready``, ``syn*_weight``
     - in, out, in
     - 1, 1, 16
     - clk
     - syndrome weight from the decoder
   * - ``dec{0..3}_valid``, ``dec*_code``
     - out, out
     - 1, 2
     - clk
     - decision, one cycle wide, no ready
   * - ``fill_valid``, ``fill_ready``, ``fill_addr``, ``fill_data``, ``fill_last``
     - in, out, in, in, in
     - 1, 1, 11, 128, 1
     - clk
     - neighbor page fill from the read-data fabric
   * - ``ring_in``, ``ring_out``
     - in, out
     - 16, 16
     - ring_clk
     - register ring

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Command
     - Sent on
     - ``cmd_pass``
   * - 1
     - soft sense pass
     - both channels of the partition, one command each
     - pass index
   * - 2
     - neighbor-wordline read
     - the partition's even channel (``2p``) only
     - 0

Codes 0 and 3 are never sent. After a soft sense command the channels send
512 words each for that pass. After a neighbor command the read-data fabric
sends the 512 class words of the neighbor page to slot ``p`` of the fill port.

Decisions
~~~~~~~~~

A weight is decided with the pass count ``n`` of the partition's codeword
(passes started so far), the flag ``u`` (a neighbor page was read for this
codeword) and the thresholds and pass limit from the ring registers. The rows
are taken in order and the first that holds gives the code.

.. list-table::
   :header-rows: 1

   * - Code
     - Decision
     - Condition
     - Then
   * - 0
     - stop, decoded
     - ``weight <= STOP_THRESHOLD``
     - codeword closed, partition idle
   * - 3
     - stop, given up
     - ``n >= min(PASS_LIMIT, 8)``
     - codeword closed, partition idle
   * - 2
     - neighbor-wordline read
     - ``weight >= NBR_THRESHOLD`` and not ``u``
     - neighbor command, wait for the slot to fill, then soft pass ``n``
       with the neighbor page
   * - 3
     - stop, given up (stalled)
     - ``STALL_STOP``, ``n`` not 0 or ``u``, and ``weight >= last_weight``
     - codeword closed, partition idle
   * - 1
     - another soft pass
     - otherwise
     - soft pass ``n``, with the neighbor page if ``u``

A soft pass sends the sense commands, starts pass ``n`` in the partition and
increments ``n``. The partition then waits for a weight again once the pass's
last LLR word has left on its LLR port.

``dec_valid`` rises exactly once for every weight that is decided, one cycle
after the weight is taken (``syn_valid`` and ``syn_ready`` on edge ``E``, decision
on the port in the cycle after edge ``E+1``). A weight taken while the
partition is neither idle nor waiting for a weight (a pass or a neighbor fill
is running, or a command is still waiting for ``cmd_ready``) is ignored, gives
no decision and increments ``STRAY_WEIGHTS[p]``. ``syn_ready`` is high at all
times except during a core reset. Threshold and limit writes take effect from
the next decision.

The scheduler keeps for each partition the last decided weight of
the open codeword (``last_weight``, 16 bits). Every decided weight loads it,
whatever its code, and a weight that is ignored (stray) leaves it unchanged. It
is not visible on the ring and has no reset. The codeword holds a last weight
exactly when ``n`` is not 0 or ``u`` is set, so no flag exists for it, and the
first weight of a codeword can never stall. A stall decision closes the
codeword just as code 3 at the pass limit does. The partition goes idle, and
``n`` and ``u`` are cleared. ``STALL_STOP`` writes, like threshold and limit
writes, take effect from the next decision.

The stall row is below the neighbor row because a codeword whose weight rises
past ``NBR_THRESHOLD`` must still get its neighbor read. After a neighbor read
the next weight is compared with the weight that ordered it. For example, with
``STOP_THRESHOLD`` 40, ``NBR_THRESHOLD`` 300 and ``PASS_LIMIT`` 0x0018 (limit 8,
``STALL_STOP`` set), the weights of one codeword get these codes:

.. list-table::
   :header-rows: 1

   * - Weights
     - Codes
     - Reason of the last code
   * - 250, 320, 330
     - 1, 2, 3
     - 330 is not below 320, the weight that ordered the neighbor read
   * - 250, 200, 200
     - 1, 1, 3
     - 200 is not below the last weight, 200

The stop decision takes one cycle from the registered weight to the registered
decision, with or without ``STALL_STOP``.

Fill port
~~~~~~~~~

``fill_ready`` does not depend on the word offered in its cycle. Outside a core
reset it falls for a cycle at a time only while a written word waits for its
bank, so one partition's page never blocks another's. Every word taken is
either written into the slot or dropped and counted in ``FILL_DROPS[slot]``.

.. list-table::
   :header-rows: 1

   * - Slot state
     - Word
     - Outcome
   * - awaiting a page (neighbor command sent, page not complete)
     - word equal to the next expected word (starting at 0), ``fill_last`` low, word below 511
     - written, next expected word increments
   * - awaiting a page
     - word 511, expected, with ``fill_last`` high
     - written, slot full, no longer awaiting
   * - awaiting a page
     - any other word (out of order, repeated, ``fill_last`` on a word below 511,
       word 511 without ``fill_last``)
     - dropped and counted, expected word unchanged
   * - full, or idle (no neighbor read outstanding)
     - any
     - dropped and counted

A slot's full mark is cleared and its expected word set to 0 when the
scheduler sends that partition's neighbor command. From release 1.3 a skip
taken for partition ``p`` (Neighbor skip) ends slot ``p``'s wait as well: the
slot is then idle, so its later words are dropped and counted until the next
neighbor command of the partition, and the words written before the skip stay
in the banks until the next page overwrites them. A fill word meets no
partition read on its bank, since fill writes use only banks that no partition
owns in that cycle. A word waits at most one cycle for such a bank.

Neighbor skip
~~~~~~~~~~~~~

Release 1.3 adds ``NBR_SKIP`` (node 0, address 0x003), by which the host ends
one partition's wait for a neighbor page that the read-data fabric has given
up, without a core reset. Releases 1.0 to 1.2 leave such a wait only by a core
reset, which also drops the other three partitions' work. With ``NBR_SKIP``
never written the block behaves as release 1.2 cycle for cycle on every port,
except that address 0x003 reads the waiting bits and the counts below where
release 1.2 reads 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Read
     - Write
   * - 3:0
     - bit ``p`` is 1 while partition ``p`` waits for its neighbor page with
       its neighbor command already sent
     - a 1 in bit ``p`` requests a skip of partition ``p``'s neighbor page; a
       0 does nothing
   * - ``2p+5:2p+4``
     - partition ``p``'s neighbor command count: 2 bits, advanced by every
       neighbor command of the partition (wrapping from 3 to 0), 0 after a
       core reset
     - the count that a skip of partition ``p`` must carry
   * - 15:12
     - 0
     - ignored

Partition ``p`` waits for its page from the second cycle after its neighbor
command is taken on ``cmd_valid[2p]`` and ``cmd_ready[2p]`` until the cycle in
which its next soft pass is ordered (the cycle in which the slot is seen full,
or the skip is taken). Its waiting bit is 1 in exactly those cycles. A read
returns the bits and counts of the cycle in which the read is performed.

**Request.** A write of ``NBR_SKIP`` is performed in the core domain one cycle
after it arrives there: if the write's request is first seen by the core in
cycle ``A``, it is performed in cycle ``A+1``. For each partition ``p`` whose
bit is 1, the skip is requested only if the count written in bits
``2p+5:2p+4`` equals the partition's count in cycle ``A+1``. A requested skip
is held in a request register for one cycle and is taken or ignored in cycle
``A+2``, by the partition's state in that cycle:

- it is taken if the partition waits for its page in cycle ``A+2`` (its
  waiting bit is 1) and slot ``p`` is not full in that cycle;
- otherwise it is ignored, and nothing remembers it.

So a skip is ignored by a partition that is idle, runs a pass, waits for a
weight, or still holds its neighbor command for ``cmd_ready``, by one whose
slot is already full (the pass then starts with the page), and whenever the
written count is stale. One write may skip several partitions, each by its own
bit and count.

**A skip taken** in cycle ``A+2`` acts as if the page had arrived in that
cycle, except that the pass starts without it: in cycle ``A+3`` the partition
is in state command for soft pass ``n``, ``pass_nbr`` of that pass is 0, ``u``
is cleared, and ``n`` is then incremented as for any pass. The sense commands
go out on both channels and the decoder gets the pass's 512 LLR words as
usual, so it sees a pass without a neighbor page. In effect the weight that
ordered the read is decided as code 1, one neighbor command later. Since ``u``
is clear, a later weight of the codeword can order the neighbor read again,
and each skip costs a pass, so the pass limit still bounds the codeword. Slot
``p`` is idle from cycle ``A+3``: a word for it that is taken from the fill
port's input register in cycle ``A+3`` or later is dropped and counted in
``FILL_DROPS[p]``, until the partition's next neighbor command clears the slot.

**Cycle rules.**

- *The page's last word.* Slot ``p`` turns full in the cycle after word 511 is
  written into its bank. That is three cycles after the word is taken on the
  fill port at the earliest, and one cycle later for each cycle that the word
  waits for the write register or for its bank. A skip taken before the slot is seen full wins: the pass
  starts without the page, and the full mark that follows stays unused until
  the next neighbor command clears it. From the cycle in which the slot is
  full, the skip is ignored and the pass starts with the page.
- *A held neighbor command.* Until the neighbor command has been taken and the
  waiting bit is 1, the partition does not wait for its page and the skip is
  ignored. The count a skip must carry already counts that command from the
  cycle after the decision that ordered it.
- *A weight.* A weight taken while the partition waits for its page is stray
  (Decisions), whether or not a skip is taken in the same cycle. The first
  weight that can be decided is the one after the skipped pass's last LLR
  word.
- *A core reset.* The counts and the request register are cleared by the core
  reset. A request held in cycle ``A+2`` while the core reset is low has no
  effect: the reset clears the state that the skip would have changed. A skip
  that node 0 took just before a core reset is made during it (Resets) and is
  not registered, and after the reset the partitions are idle, so a skip in the
  first cycles after a core reset is ignored.
- *A ring reset.* A ring reset does not clear the counts or a request, and a
  skip that node 0 has taken is made after it (Ring reset). The skip may then
  have been performed although its frame never returned.

**The count.** The host reads ``NBR_SKIP`` and writes back the counts it read
(bits 11:4) with the bit of each partition to skip set and every other bit of
3:0 clear, since the value read also has the waiting bits of partitions that
must not be skipped. A skip whose frame a ring reset cut off may be sent again,
unchanged, under the host rule in Integration, Register ring host. The count
makes that resend harmless when the partition has already sent a newer
neighbor command, which the fabric has not yet seen. The counts then differ and
the second write is ignored, so the new page is used.

srp_part ports
--------------

Every port of the partition is registered inside it, and the top has a
register beside each one, so every partition port budget is one register to
one register. The budgets, with the larger outside share of the sense streams,
are in Integration, Partition port budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and core reset (synchronous, active low)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ring clock and ring reset (synchronous to ``ring_clk``, active low)
   * - ``part_id``
     - in
     - 2
     - partition number, tied at the top; the ring node is ``part_id + 1``
       and the aggressor slot is ``part_id``
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 1, 4, 4
     - scan (see Scan)
   * - ``sense0_data``, ``sense0_valid``, ``sense0_ready``
     - in, in, out
     - 32, 1, 1
     - sense stream 0, lanes 0 to 31
   * - ``sense1_data``, ``sense1_valid``, ``sense1_ready``
     - in, in, out
     - 32, 1, 1
     - sense stream 1, lanes 32 to 63
   * - ``agg_req_valid``, ``agg_req_addr``
     - out
     - 1, 11
     - aggressor request (slot, word)
   * - ``agg_data``
     - in
     - 128
     - class word, a fixed number of cycles after the request
   * - ``agg_phase``
     - in
     - 3
     - bank rotation (see Aggressor read)
   * - ``pass_valid``, ``pass_index``, ``pass_nbr``
     - in
     - 1, 3, 1
     - pass start, one cycle wide, only while the partition is idle
   * - ``pass_done``
     - out
     - 1
     - one cycle wide, when the pass's last LLR word has left on ``llr``
   * - ``llr_data``, ``llr_valid``, ``llr_last``, ``llr_ready``
     - out, out, out, in
     - 256, 1, 1, 1
     - LLR words, ``llr_last`` on word 511 of each pass
   * - ``ring_in``, ``ring_out``
     - in, out
     - 16, 16
     - register ring

A pass takes words in order 0 to 511, one a cycle while both streams are valid
and ``llr_ready`` is high, so a pass without stalls takes 512 cycles and a few
more for the first read parity and, with the neighbor page, the first class
words. A word is taken only when both streams are valid, and both streams'
words are taken in the same cycle. When the pass
uses the neighbor page, a word is also taken only when its class word is in the
class FIFO. Each LLR word leaves on ``llr`` once it has been written into the
buffer, in word order, and every LLR word of a pass leaves exactly once.

Read-modify-write
~~~~~~~~~~~~~~~~~

The LLR buffer is two groups of four ``fakeram_256x64`` macros. Word ``w`` is
in group ``w mod 2`` at row ``w / 2``, and lanes ``16k`` to ``16k+15`` are in
macro ``k`` of the group. A free-running parity bit divides cycles into even
and odd. The even group reads on even cycles and writes on odd ones, and the
odd group the reverse. A word read in cycle ``t`` is written back in cycle
``t + 3``. A word that is ready on the wrong parity waits one cycle. A row is
read and written again only in the next pass, so no bypass is needed.
Backpressure on ``llr`` stops new reads. The words already read finish their
write and wait in the output buffer.

Aggressor read
~~~~~~~~~~~~~~

The aggressor cache is eight ``fakeram_256x128`` banks in the top. Slot ``s``
word ``w`` is in bank ``w mod 8`` at row ``64*s + w/8``. In top cycle ``t``
partition ``p`` owns bank ``(t + 2p) mod 8`` at the SRAM edge, and fill may use
the four banks at odd offsets. The latency is counted in edges from the
partition's request register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - request register (drives ``agg_req_*``)
     - partition
   * - 1
     - request slice
     - top
   * - 2
     - bank address sampled
     - SRAM
   * - 3
     - select register after the 8-to-1 select (drives ``agg_data``)
     - top
   * - 4
     - aggressor input register
     - partition
   * - 5
     - write into the class FIFO
     - partition

``agg_phase`` in cycle ``c`` gives the bank that the partition owns at edge 2
of a request that is on ``agg_req_*`` in cycle ``c + 2``. The partition
registers ``agg_phase``, so a request for word ``w`` is loaded into the request
register at the end of the cycle in which the registered phase equals
``w mod 8``. Once aligned, consecutive words go out one a cycle. The class FIFO
has 14 entries, and a request is sent only when the FIFO's entries plus the
requests in flight are below 14. The latency from edge 0 to edge 5 is five
cycles for every bank and every partition. ``AGG_LATENCY`` records the
shortest and longest latency measured since the core reset.

Register ring
-------------

The ring is 16 bits wide on ``ring_clk`` and passes from ``ring_in`` through
node 0 (the top), node 1 (``u_part_nw``), node 2 (``u_part_sw``), node 4
(``u_part_se``) and node 3 (``u_part_ne``) to ``ring_out``. Note that the ring
order of the partitions is not their number order: node ``part_id + 1`` serves
``part_id``, and the ring visits ``part_id`` 0, 1, 3, 2. Each node delays a
word by two ring cycles and the top adds an output register, so a word on
``ring_in`` in ring cycle ``n`` is on ``ring_out`` in ring cycle ``n + 11``,
changed only as below.

Frames
~~~~~~

A frame is a command word followed by a data word. A word with bit 15 clear
outside a frame is idle. The host sends ``0x0000`` as idle.

.. list-table::
   :header-rows: 1

   * - Bits of the command word
     - Field
   * - 15
     - start, 1
   * - 14
     - taken, set by the node that performs the frame
   * - 13
     - answer, set on a node's answer to a read
   * - 12:10
     - node, 0 to 4
   * - 9
     - write (1) or read (0)
   * - 8:0
     - register address

The data word is the write data, 0 for a read, and the read data in an answer.
It may have bit 15 set.

Node rules
~~~~~~~~~~

A node takes a frame with its node number, taken and answer clear, only when
its crossing to the core is idle and its core is out of reset (Resets). It sets
taken and passes the frame on with the data word unchanged, and performs the
access in the core clock domain. A write that returns taken is always
performed, whatever resets follow (Ring reset, Resets).
Any other frame passes unchanged, so a frame that returns untaken was not
performed. A node answers a read with a frame of its own (start, answer, its
node number, the address, and the data), which it puts into the ring only in
place of two consecutive idle words. A node holds one answer.

Host rules
~~~~~~~~~~

- The host keeps at most one frame outstanding for each node. A frame is
  outstanding from when it is sent until it returns on ``ring_out``, and a taken
  read until its answer returns.
- A frame that returns untaken is sent again.
- A table update writes the table words, waits until each has returned taken,
  then writes ``TABLE_COMMIT``. The host reads ``TABLE_COMMIT`` back as 0 before
  it writes the table again.
- Frames may be sent back to back or separated by any number of idle words.
  While a read is outstanding, the host leaves a gap of at least two idle words
  after every eight frames at most, because an answer can only take the place
  of two consecutive idle words.

Because of the first rule a later write can never be overtaken by the resend
of an earlier one.

Ring reset
~~~~~~~~~~

During a ring reset every node sends idle words. After ``ring_rst_n`` rises,
each node sends idle words in place of what it receives until it has received
a word with bit 15 clear, so a frame cut by the release is dropped whole and
its data word is never read as a command. The host must send only idle words
for the first 16 ring cycles after ``ring_rst_n`` rises. Frames sent after that
are handled as above. A ring reset drops frames and answers in flight. It
leaves every register and the core running.

A write that a node has taken stays in its crossing through a ring reset until
the core has made it, and until then the node returns frames untaken. A read
that a node has taken is dropped with its answer, and the host sends it again.
A write taken in the ring cycle before the reset reaches the node is made too,
although its frame may have been cut off and is then sent again, so a write can
be performed twice. Writes are idempotent, so that does no harm.

The core side may still make a dropped read after the ring reset, and its
acknowledge must reach the node before the node takes its next frame, or that
frame ends with the dropped read's acknowledge and answer. With the 16 idle
ring cycles above, it does so while ``clk`` runs at no less than a third of
``ring_clk``'s frequency, and the ring may be reset only at such clocks
(Integration, Clocks). At a slower core clock a read may answer another
word's data, and a write that returned taken may never be made.

Registers
---------

Registers are 16 bits. Configuration registers have no reset: they keep their
values through core and ring resets, and the host must write them after power
up. Unmapped addresses read 0 and ignore writes (release 1.2 and earlier read 0x003
as unmapped). Bits 15:5 of ``PASS_LIMIT`` read
0 and ignore writes, so a write of 0xFFF9 reads back as 0x0019 (release 1.0,
which has no bit 4, reads 0x0009).

Node 0 (top)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``STOP_THRESHOLD``
     - RW
     - none
     - weight at or below which decoding stops
   * - 0x001
     - ``NBR_THRESHOLD``
     - RW
     - none
     - weight at or above which a neighbor read is ordered
   * - 0x002
     - ``PASS_LIMIT``
     - RW, bits 4:0
     - none
     - bits 3:0 soft passes allowed per codeword; values above 8 act as 8.
       Bit 4 ``STALL_STOP``, set to give up on a stalled weight (see
       Decisions)
   * - 0x003
     - ``NBR_SKIP`` (release 1.3)
     - R bits 11:0, W bits 11:0
     - counts 0 on core reset
     - read: bit ``p`` partition ``p`` waits for its neighbor page, bits
       ``2p+5:2p+4`` its neighbor command count. Write: a 1 in bit ``p``
       requests a skip of partition ``p``'s neighbor page, carrying the count
       in bits ``2p+5:2p+4``. Bits 15:12 read 0 and ignore writes. See
       Neighbor skip
   * - 0x004 + p
     - ``STRAY_WEIGHTS[p]``
     - RO
     - 0 on core reset
     - weights ignored for partition ``p``, saturating
   * - 0x008 + s
     - ``FILL_DROPS[s]``
     - RO
     - 0 on core reset
     - fill words dropped for slot ``s``, saturating

Nodes 1 to 4 (partitions)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000 + k
     - ``TABLE[k]``, k = 0 to 15
     - RW
     - none
     - shadow table word ``k``: pass ``k/2``, sense bit ``k mod 2``, the
       entry for class ``c`` in bits ``4c+3:4c``
   * - 0x010
     - ``TABLE_COMMIT``
     - W any value, R bit 0
     - 0 on core reset
     - a write requests the copy of the shadow table into the working table;
       reads 1 until the copy is made
   * - 0x011
     - ``STATUS``
     - RO
     - 0 on core reset
     - bit 0 pass running, bits 3:1 pass index, bit 4 neighbor use; bits 4:1
       hold the last pass's values while no pass runs
   * - 0x012
     - ``AGG_LATENCY``
     - RO
     - 0x00F0 on core reset
     - bits 3:0 longest and bits 7:4 shortest aggressor latency in cycles

The working table is copied from the shadow table in any cycle in which a copy
is requested and no pass runs, including the cycle in which a pass start
arrives. A core reset drops a requested copy that has not been made, so after a
core reset the host writes ``TABLE_COMMIT`` again. A pass therefore uses either the whole old table or the whole new
one. Writes to ``TABLE[k]`` never wait for a pass.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the top. Each is synchronized
once and reaches every register of its domain, in the top and in every
partition, through the same number of stages, so all of them leave reset on
the same edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - core (``rst_n``)
     - lanes, LLR pipeline, output and skid buffers, class FIFO, pass state,
       scheduler state, slot states, counters; each ring node refuses frames
       while its ring side sees the reset
     - configuration registers, tables, the ring and its nodes, a write or
       read waiting in a crossing
   * - ring (``ring_rst_n``)
     - frames and answers in flight, a read waiting in a crossing
     - every register, all core state, a write waiting in a crossing
   * - both together
     - as each alone, and a write waiting in a crossing
     - configuration registers and tables

A reset pin reaches the registers of its domain five edges of its clock after
it changes (two synchronizer stages and three distribution stages). Every ready
and valid output is low from the eighth rising edge after ``rst_n`` falls at the
latest, and readies are high again by the eighth after it rises. A transfer
offered in the first cycle after a reset ends is taken once its ready is high. Words in flight in the block are lost,
and so is everything that the outside offered before the reset. The channel
sequencers, the read-data fabric and the decoder share the core reset with this
block, so no traffic from before a core reset is sent after it.

Each ring node's ring side sees its core reset through a two-flop synchronizer
on ``ring_clk``, so from up to two ring cycles after the reset reaches the
node's core until up to two ring cycles after it ends. Over that time the node
takes no frame, a frame for it returns untaken, and the host sends it again
(Host rules). This holds for node 0 and the four partitions alike.

A frame taken just before the ring side sees the core reset is made by the
core side during the reset. A write reaches the configuration registers and
tables, which the core reset keeps, and a write to a register that the core
reset clears has no effect. A write waiting in a crossing is cleared only when
the ring side sees both resets at once, as at power-up (Integration, Resets).
The core has made the write by then as long as ``clk`` runs at no less than a
third of ``ring_clk``'s frequency (Integration, Clocks), so every write that
returns taken is performed.

Scan
----

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is high. Every
register is on a chain, clock gates are open and SRAM chip enables are off.
Chains do not mix clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - ``srp_part``
     - 0 to 2
     - ``clk``
   * - ``srp_part``
     - 3
     - ``ring_clk``
   * - ``srp_top``
     - 0 to 2, the top's own registers
     - ``clk``
   * - ``srp_top``
     - 3, the top's own registers
     - ``ring_clk``
   * - ``srp_top``
     - ``4 + 4p + k``, chain ``k`` of partition ``p``
     - that chain's

In the RTL the scan outputs are tied low. Chains are stitched in the layout.
The chain lengths below are flip-flops per chain. Those of release 1.0 were
counted by the scan flush of the clean run clean-1, those of release 1.1 by the
flush of the ECO layout in the clean run clean-2, and those of releases 1.2 and
1.5 by the flush of their own layouts (runs/runs.csv). Releases 1.3 and 1.4
keep the chains of release 1.2. The flush of release 1.6's own layouts counted
the chains of release 1.5 again. From release 1.2 the spare flip-flops (19 a
partition, 41 at the top) are chain members like any other, and the scan
lockup latches at hops onto a later clock leaf are not counted, since they
hold no state of their own between shifts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.5
   * - ``srp_part``
     - 0
     - 1775
     - 1775
     - 1782
     - 1824
   * - ``srp_part``
     - 1
     - 1776
     - 1776
     - 1782
     - 1825
   * - ``srp_part``
     - 2
     - 1776
     - 1776
     - 1782
     - 1825
   * - ``srp_part``
     - 3
     - 83
     - 83
     - 83
     - 85
   * - ``srp_top``
     - 0
     - 2751
     - 2773
     - 2786
     - 2791
   * - ``srp_top``
     - 1
     - 2751
     - 2773
     - 2787
     - 2791
   * - ``srp_top``
     - 2
     - 2752
     - 2773
     - 2787
     - 2791
   * - ``srp_top``
     - 3
     - 106
     - 106
     - 106
     - 108
   * - ``srp_top``
     - ``4 + 4p + k``
     - as chain ``k`` of ``srp_part``
     - as chain ``k`` of ``srp_part``
     - as chain ``k`` of ``srp_part``
     - as chain ``k`` of ``srp_part``

In release 1.5 each partition's ``clk`` chains hold the class FIFO's 14th
entry, 128 flip-flops more, and its chain 3 the two flip-flops of the node's
core-reset synchronizer. The top's ``clk`` chains hold the 13 registers of
``NBR_SKIP``, and its chain 3 node 0's synchronizer.

In release 1.1 the partitions were those of release 1.0. The top gained 65
flip-flops on ``clk``, the four 16-bit ``last_weight`` registers and the
``STALL_STOP`` bit, stitched into the top's chains 0 to 2 near the east edge,
22, 22 and 21 of them, so the three chains stayed balanced at 2773. Chain 3 and
the partitions' chains ``4 + 4p + k`` kept their lengths. Test patterns belong
to the layout whose chains they were generated for, so those of one release do
not apply to another. The statement that ``STALL_STOP`` clear changes nothing
at the ports holds in functional mode only.
