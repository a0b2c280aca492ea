Release 1.3
===========

Release 1.3 lets the host end one partition's wait for a neighbor page that the
read-data fabric has given up, without a core reset. Node 0 gets ``NBR_SKIP``
at address 0x003, which reads for each partition whether it waits for its page
and a 2-bit count of its neighbor commands, and whose write asks for a skip
that counts only with the partition's current count. The function and its cycle
rules are given in Interface, Neighbor skip. Release 1.3 made the change as a
metal-only ECO and is not signed off, and release 1.4 made the same function in
the base layers of the 1.2 top. From release 1.5 the change is part of
``rtl/``, ``model/`` and ``tb/``, and both levels are built from them, so these
patches, the ECO's flow (flow/srp_top_eco/), its sign-off configuration and its
own checks (scripts/checks_eco.mk) are outside the build and CI. They run at
07c90b8 (tag ``v1.4``), where ``make eco-src`` applies the three patches in name
order, with no fuzz, to a copy of the 1.2 ``rtl/``, ``model/`` and ``tb/`` in
``build/srp_top_eco/src``, and the ECO's design description runs the design and
the bench from that copy.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``model.patch``
     - ``NBR_SKIP``'s address, fields and write mask (0x0FFF), the count that
       wraps from 3 to 0, the rule by which a write requests a skip and the rule
       by which a request is taken, the host's write for one partition, and
       node 0's map up to 0x003
   * - ``rtl.patch``
     - the skip request register and the neighbor command count beside each
       scheduler, the skip entering the scheduler's fill pass without the page
       with ``u`` cleared, the slot's wait ended, the read-back at 0x003, and
       node 0's decode of 0x003 kept in a register beside the access's
       address (``reg_skip``, a parameter of the ring node that the
       partitions' nodes leave off)
   * - ``tb.patch``
     - the bench's model of the skip, the runs ``skip`` and ``skip_workload``,
       several tests in one run, the register run's unmapped address at 0x00C,
       the skip checker among the pin-level checks, and the pin-level make file
       for the patched copy

Testbench
---------

The bench's model counts the neighbor commands of each partition from the
decision that orders one, and clears the counts on a core reset. A partition
waits for its page from the second cycle after its neighbor command is taken at
the port until the model orders the next pass. Every read of ``NBR_SKIP``, in
any run, must return the value that the model held in one of the cycles between
the read's post and its answer, because the bench cannot see the cycle in which
node 0 performs it.

The bench sees a skip only at the ports. A write of ``NBR_SKIP`` arms the skip
of each partition whose bit it sets and whose count it carries, when its frame
leaves the host. The first sense command of an armed partition that waits for
its page is taken as the skip: its pass starts without the page, ``u`` clears
and the slot turns idle, so later words are dropped and counted. Each skip
write is followed by a read on the same crossing, and by its answer a skip that
was certain (the partition waiting, no word of the page still to come) must
have been taken. Where a skip meets the page's last word, the model starts a
pass that may use the page or not, and the pass's first LLR word decides which.
``FILL_DROPS`` may then count the page's late words or not, so it is read as a
range.

The twelve runs of release 1.2 never write ``NBR_SKIP``, so they check at every
port that the block without skips behaves as release 1.2. Their one change is
in ``registers``, whose unmapped write and read move from 0x003 to 0x00C and
which reads 0x003 as the model gives it (0x0000 there, and the count of
partition 3 after its neighbor codeword).

A run may name several tests separated by commas (``+test=ring_reset,neighbor``).
Each test after the first starts from a core reset and the configuration, with
the stimulus settings back at their defaults. The sign-off command takes at
most twelve runs, so the ECO's design description can list fourteen tests as
these twelve runs, all of which passed in the sign-off bench check (see
Results):

.. code-block:: text

   +test=workload                  +test=table
   +test=core_reset                +test=ring_release,commit_search
   +test=ring_reset,neighbor       +test=stall
   +test=backpressure +seed=2      +test=stall_workload
   +test=registers                 +test=skip
   +test=decisions                 +test=skip_workload

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``skip``
     - The directed cases below, each checked against the model, with the
       codes of every codeword and the skips taken compared with the values
       written into the run. Ends with a read-back of every register.
   * - ``skip_workload``
     - Eight codewords on every partition, in which the fabric gives up one
       neighbor read in eight and the host skips each. Every codeword must
       close, every read given up must be skipped, and no fill word may be
       dropped. Prints ``FIGURE skip_codewords_closed``,
       ``skips_taken``, ``skip_workload_passes``, ``skip_fill_drops`` and
       ``sense_bits_per_cycle``.

The host reads ``NBR_SKIP`` until the partition's waiting bit is set, and
writes back the counts it read with only that partition's bit set. A page given
up stops after a chosen number of words. Unless a row says otherwise the
thresholds are ``STOP_THRESHOLD`` 40 and ``NBR_THRESHOLD`` 300 with
``PASS_LIMIT`` 0x0008, and a codeword's weights 320 and 30 get codes 2 and 0.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - a skip after 0, 1, 256 and 511 words of the page, one partition each
     - the pass runs without the page, one skip is taken and the codeword
       closes with codes 2, 0
   * - late words after a skip (words 0 to 3 and 1 to 8 in order, then word
       511 with ``fill_last``)
     - all are dropped and counted, 5 and 9 in ``FILL_DROPS``
   * - the skip's bits and counts written to every other node 0 register and
       to 0x00C while all four partitions wait
     - nothing is skipped, then one write of ``NBR_SKIP`` with every bit set
       skips all four
   * - a second neighbor read in the same codeword after a skip (320, 330, 30)
     - codes 2, 2, 0, and the second page is used where the skipped page's
       first 200 words still lie in the banks
   * - one write skipping partitions 0 and 2
     - both are skipped by their own bit and count
   * - a skip to partition 1 while the other three slots fill, with a gap in
       half the fill port's cycles
     - the other pages are still arriving at the skip and each is used
   * - a skip to an idle partition, to one waiting for a weight after its
       neighbor pass, to one running a pass, and to one whose neighbor command
       is held by ``cmd_ready``
     - all four are ignored and forgotten: the idle partition's next neighbor
       page is used, 330 then gets code 1 because ``u`` stays set, and the held
       command's count already counts the command while its waiting bit reads 0
   * - a weight while the page is awaited and one while the skipped pass runs,
       then a weight in the cycle after the pass's last LLR word
     - the first two are stray and the third is decided
   * - a skip with the count before the partition's, one with the count after
       it, and one with the count but the bit clear
     - all three are ignored, and the write with the count read is taken
   * - a stall decision after a skip, with ``PASS_LIMIT`` 0x0018
     - 320, 200, 250 give 2, 1, 3 and 320, 310, 315 give 2, 2, 3; with
       ``NBR_THRESHOLD`` raised to 1000 after the skipped pass, 330 gives 3
       and 319, 30 give 1, 0, since the weight that ordered the skipped read
       stays the last weight
   * - review finding S1: the ring reset with the skip's frame in flight, and
       the same write sent again after the partition's next neighbor command
     - the crossing performs the first write, the second is ignored while the
       next page is awaited, codes 2, 2, 0, and no word of the new page is
       dropped
   * - a core reset in mid-skip, in twelve rounds with the reset 0 to 55
       cycles after the skip's frame left the host
     - ``NBR_SKIP`` reads 0x0000 after each reset, and no command follows
   * - a skip in the first cycle after a core reset (all four bits with count
       0, taken by node 0 during a 300-cycle reset)
     - it is ignored, and each partition's next neighbor page is used
   * - a skip in the cycle the slot fills: word 511 follows the skip's frame
       after a delay, searched for the change and swept three cycles on each
       side, then four more rounds on each side of it
     - the outcomes run in order, page used, skip with word 511 written, skip
       with word 511 dropped, and all three occur
   * - a skip with the neighbor command held by ``cmd_ready``, released after a
       delay, searched and swept the same way
     - early releases let the skip be taken and late ones have it ignored,
       after which the host's own skip ends the wait

In ``skip_workload`` the neighbor reads are numbered over the run, and the
fabric gives up the eighth, sixteenth and so on after 0 to 511 words chosen at
random. The decoder asks for the neighbor page with 2000 while the codeword has
not used one, gives 500 after the neighbor pass and 30 after the next pass, so a
skipped read is ordered again. The thresholds are ``STOP_THRESHOLD`` 40 and
``NBR_THRESHOLD`` 1000 with a limit of 8.

Skip checker
~~~~~~~~~~~~

The exact cycles of a skip cannot be seen at the ports, because the bench does
not know when node 0 performs a write. The pin-level checks
(``tb/srp_tb_bound.sv``) therefore bind one checker into each partition's
scheduler. It reads node 0's access (``reg_valid``, ``reg_write``,
``reg_addr``, ``reg_wdata`` and ``reg_rdata`` of ``u_regs``), the fill's
classification (``take``, ``word_slot`` and ``keep`` of ``u_fill``) and the
partitions' ``pass_valid`` and ``pass_nbr``, all names of release 1.2, and
holds the design to Interface, Neighbor skip:

- A write performed in cycle A+1 requests a skip when it carries the count of
  A+1, and the skip is taken in A+2 exactly when the partition waits then and
  its slot is not full.
- A pass ordered in cycle X, by a skip or by the slot seen full, has its sense
  commands rise in X+2, and the partition's pass starts without the page after
  a skip and with it otherwise.
- After a skip taken in A+2, no word of the slot that leaves the fill port's
  input register from A+3 on is written, until the next neighbor decision.
- Every read of ``NBR_SKIP`` returns the waiting bit and count of the cycle in
  which node 0 performs it.

The checker starts with the other pin checks after power-up and stops during
each core reset. It runs on the RTL only. At the end of a run the context checks
that four schedulers hold one and prints what it checked, including how often a
skip met the cycle in which the slot was full and the cycles in which the wait
began.

Mutants
~~~~~~~

``make -f tests/skip_mutants.mk check-skip-mutants`` applies the three patches
to a fresh copy of the sources for each ``tests/cases/skip_*.patch``, applies
the mutant, and runs the runs that must catch it, at the ports or with the
pin-level checks bound in as the row says. A mutant is killed when a run that
compiled and started ends with a bench error and ``BENCH FAIL``. The target
first runs ``skip``, ``skip_workload`` and ``registers`` on the unmutated copy
both ways and needs them to pass. It fails and lists the mutants that survived,
that did not apply, or that left no result. Given a patch whose context did not
match and a patch that changes only a comment, the target failed and listed
both.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Run with
     - First error in ``skip``
   * - ``skip_count_compare_dropped``
     - a skip requested without the count compare
     - ports
     - unexpected sense command on channel 2 (the stale count)
   * - ``skip_count_not_advanced``
     - the count never advances
     - ports
     - 0x003 reads 000f, expected 055f
   * - ``skip_request_not_registered``
     - the request taken in the cycle the write is performed
     - bound
     - sense command with neither a skip nor the full slot two cycles before
   * - ``skip_request_late``
     - the request registered twice
     - bound
     - no command two cycles after the skip
   * - ``skip_with_slot_full``
     - a skip taken in the cycle the slot is full
     - bound
     - the pass after the full slot started with ``pass_nbr`` 0
   * - ``skip_keeps_u``
     - ``u`` kept set by a skip
     - ports
     - code 1, expected 2 (second neighbor read)
   * - ``skip_keeps_pass_nbr``
     - the skipped pass starts with ``pass_nbr`` 1
     - ports
     - LLR outside -7 to +7 in the skipped pass
   * - ``skip_slot_keeps_waiting``
     - the slot goes on awaiting its page after a skip
     - ports
     - ``FILL_DROPS[0]`` reads 1, expected 5 (late words)
   * - ``skip_read_back_swapped``
     - the counts read back in reverse partition order
     - ports
     - 0x003 reads 0efd, expected 0fbd
   * - ``skip_count_not_reset``
     - the count kept through a core reset
     - ports
     - 0x003 reads 0xxf, expected 055f
   * - ``skip_wait_before_command``
     - the wait begins while the neighbor command is held
     - ports
     - 0x003 reads 080a, expected 0802 (held command)
   * - ``skip_bit_ignored``
     - a skip requested by the count alone
     - ports
     - unexpected sense command on channel 2
   * - ``skip_any_address``
     - every node 0 write decoded as ``NBR_SKIP``
     - ports
     - unexpected sense command on channel 0 (other registers)
   * - ``skip_count_at_command``
     - the count advanced when the command is taken
     - ports
     - 0x003 reads 0402, expected 0802 (held command)
   * - ``skip_pass_not_counted``
     - the skipped pass leaves the pass count as it was
     - ports
     - command on channel 6 with pass 0, expected pass 1

Three of the faults move a skip by one cycle against the write, which the ports
cannot show, so only the skip checker finds them. The sign-off mutant check
judges the ports alone and would count such a mutant as a survivor.

Results
-------

These runs were made on a copy of the RTL of 23078fe with the three patches
applied. In the simulator all fourteen runs passed:

.. list-table::
   :header-rows: 1

   * - Run
     - LLR words
     - Decisions
     - Ring frames
     - Simulated
   * - ``skip``
     - 43,021
     - 186
     - 927
     - 143 us
   * - ``skip_workload``
     - 34,816
     - 100
     - 258
     - 55 us

The twelve runs of release 1.2 were also run with this bench on the release
1.2 RTL. Each printed the same end time, counts and figures as on the patched
RTL, and a signature of every core-clock output in every cycle (``ring_out``
aside), added to copies of both benches for this comparison, was equal in all
twelve. On the 1.2 RTL the runs fail only where they read 0x003.

The sign-off command's design and bench checks (signoff 1.6d, ``--only
design,bench``) passed on a copy of the project with the patches applied and
the twelve runs above in its design description (16 of 16 items, 254 s, in
Verilator). There ``skip`` checked 42,509 LLR words, 184 decisions and 925 ring
frames in 143 us of simulation, and ``skip_workload`` 34,816, 100 and 258 in
53 us. ``skip_workload`` measured 32 codewords closed, all decoded, 4 of 36
neighbor reads given up and skipped, 68 passes, no fill word dropped and 63.20
sense bits a cycle. The coverage, mutant and gate-level checks were not run,
since no ECO netlist existed yet.

``make -f build/srp_top_eco/src/tb/bound.mk SOURCE_ROOT=build/srp_top_eco/src
check-bench-bound`` ran all fourteen runs with the pin-level checks, and all
passed. The skip checker's counts:

.. list-table::
   :header-rows: 1

   * - Run
     - Skips taken
     - Skips ignored
     - Pages arrived
     - Reads of 0x003
     - Skips in the full cycle
     - Skips as the wait began
   * - ``skip``
     - 59
     - 35
     - 27
     - 195
     - 5
     - 12
   * - ``skip_workload``
     - 4
     - 0
     - 32
     - 10
     - 0
     - 0

The twelve runs of release 1.2 read 0x003 one to four times each, and every
read held. ``check-skip-mutants`` killed all fifteen mutants in 19 s, with two
jobs. The release 1.2 fault ``stall_stop_not_read.patch`` is written against
the 1.2 read mux, so ``make bench-bound-eco`` plants the same fault from
tests/cases/stall_stop_not_read_eco.patch, made against the patched RTL; there
all fifteen faults of release 1.2 were found.

Open points
~~~~~~~~~~~

Interface, Neighbor skip leaves some cycles open, and the bench takes the
reading below for each:

- The host "writes back what it read with bit p set". A value read while
  another partition waits has that partition's bit set too, and a plain
  write-back would skip it as well. The bench's host clears the other bits,
  and Interface, Neighbor skip now says so.
- A partition waits "until the cycle in which its next soft pass is ordered".
  The checker counts that cycle as waiting, since a skip is taken only by a
  waiting partition whose slot is not full.
- The count counts a command "from the cycle after the decision". The checker
  takes the decision's cycle as the one in which ``dec_valid`` is on the port.
- A read returns the values "of the cycle in which the read is performed". The
  checker takes the cycle of node 0's access, as for a write.
- The cycles from an order to the sense commands are not given. The checker
  holds a skip's pass to the two cycles that a full slot's pass takes.

A write sent again after a ring reset is ignored only while the partition's
count differs from the one it carries. The count has two bits, so a resend that
follows four more neighbor commands of the partition would be taken. The
integration notes bound the resend's delay: the host resends as soon as the
ring carries frames again, and a pass of 512 words follows each neighbor
command, so at most one more command comes between. No bench run sends a
resend that late.

The cycle rules of a skip, a core reset meeting a request in cycle A+2 among
them, are checked only by the skip checker on the RTL. The rounds of ``skip``
met the cycle in which the slot is full five times, and four to six times with
three other seeds of the simulator, since that count depends on the phase
between the clocks and on the stimulus.
