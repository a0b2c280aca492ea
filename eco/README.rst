Release 1.1
===========

Release 1.1 lets the pass scheduler give up on a codeword whose weight has
stopped improving, when the host sets ``STALL_STOP`` (bit 4 of ``PASS_LIMIT``).
The function is given in Interface, Decisions. The release 1.0 sources stay as
they are, so that ``make`` still rebuilds the 1.0 databases. Release 1.1 is
kept here as three patches, which ``make eco-src`` applies in name order to a
copy of ``rtl/``, ``model/`` and ``tb/`` in ``build/srp_top_eco/src``. The ECO's
design description runs the design and the bench from that copy.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``model.patch``
     - ``decide()`` takes the codeword's last weight and reads ``STALL_STOP``
       from bit 4 of the pass limit, and the write mask of ``PASS_LIMIT``
       becomes 0x001F
   * - ``rtl.patch``
     - the stall row, the four ``last_weight`` registers and ``STALL_STOP``
       in ``srp_top``
   * - ``tb.patch``
     - the bench's model of release 1.1, the runs ``stall`` and
       ``stall_workload``, the check of the scheduler's last weight, and the
       pin-level make file for the patched copy

Testbench
---------

The bench's model keeps a last weight for each partition. Every weight that it
decides loads it, after the decision, and a stray weight leaves it alone. It is
passed to the model's ``decide()``, and ``PASS_LIMIT`` writes are masked with
the model's ``register_write_mask``. The ten runs of release 1.0 are otherwise
unchanged, and all of them decide every weight with ``STALL_STOP`` clear, so
they check at every port that release 1.1 with the bit clear behaves as 1.0.
The one edit is in ``registers``, which now reads a write of 0xFFF9 back as
0x0019. That write sets ``STALL_STOP``, but no weight is decided before the
run writes the limit again.

The bench also logs the code of every decision that it sees on a ``dec`` port.
The ``stall`` run checks each weight against the model as the other runs do,
and in addition compares each codeword's codes with the codes that Interface,
Decisions gives them, written into the run by value. So a fault shared by the
model and the RTL still fails the run.

Last weight check
~~~~~~~~~~~~~~~~~

No port shows ``last_weight``, so the pin-level checks
(``tb/srp_tb_bound.sv``) bind one checker into each partition's scheduler and
read the register by name. A weight taken at the syndrome port is decided when
its decision leaves the port two cycles later (Interface, Decisions), and the
bench's own checks hold that to the model. At that decision ``last_weight``
must hold the weight. A stray weight must leave it as it was, and it must not
change in any cycle without a weight taken. The register has no reset, so from
a core reset on it is judged again only after the next decision. The checker
needs the RTL's register name, so it runs on the RTL and not on a netlist.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``stall``
     - The directed codewords below on all four partitions, then ten random
       weights per partition checked against the model only. Ends with a
       read-back of every register, ``STRAY_WEIGHTS`` included.
   * - ``stall_workload``
     - Twenty codewords from a decoder model whose weight stalls, first with
       ``STALL_STOP`` clear and then with it set. Prints
       ``FIGURE stall_passes_saved`` and ``FIGURE sense_bits_per_cycle``, and
       fails a pass that takes its 512 words in more than 528 cycles.

The directed codewords of ``stall`` are grouped by what they check. Unless the
row says otherwise the thresholds are ``STOP_THRESHOLD`` 40 and
``NBR_THRESHOLD`` 300 with ``PASS_LIMIT`` 0x0018. A stray weight is in
brackets.

.. list-table::
   :header-rows: 1

   * - Check
     - Weights and codes
   * - both examples of Interface, Decisions
     - 250, 320, 330 give 1, 2, 3, and 250, 200, 200 give 1, 1, 3
   * - equal, lower (by one) and higher (by one) weight
     - 200, 199, 200 give 1, 1, 3, and 331, 100, 101 give 2, 1, 3
   * - the first weight of a codeword never stalls
     - after a close on 200, the next codeword's 200 gives 1, and after a
       close at the limit on 210, 215 gives 1
   * - a stall after a neighbor read
     - 320, 320 give 2, 3, and 320, 319, 319 give 2, 1, 3
   * - the pass limit above the stall row
     - eight lower weights give 1 and the ninth 3 at limit 8; at 0x0012,
       250, 200, 150 give 1, 1, 3 and 250, 240, 350 give 1, 1, 3; at 0x0010
       the first weight gives 3
   * - the stop threshold above the stall row
     - 100 gives 1, then with ``STOP_THRESHOLD`` 150 a higher 120 (and an
       equal 100) gives 0
   * - a stray weight between two decisions
     - 250, [100], 200 and 250, [1000], 260 in a pass, 320, [50], 319 while
       the neighbor page fills, 250, [100], 240 while a command waits; the
       codes are those of the weights without the stray
   * - a core reset in mid-codeword
     - after a reset in a pass, in the wait for a weight and in a neighbor
       page's fill, the first weight gives 1 or 2 and an equal second one 3
   * - ``STALL_STOP`` written between two decisions of one codeword
     - at 0x0008, 250, 200 give 1, 1, and after 0x0018 is written 220 gives
       3 (the last weight loads with the bit clear too); the other way round,
       an equal weight gives 1 once the bit is cleared
   * - weights in consecutive cycles
     - with a last weight of 250, 260, 270 and 77 give 3, 1 and a stray, as a
       stall, a new codeword and a weight in its pass (the limit is written as
       0xFFF8 and reads 0x0018)
   * - the compare is unsigned over 16 bits
     - with ``NBR_THRESHOLD`` 0xFFFF, 0x7000, 0x9000 give 1, 3, and 0x0100,
       0x00FF, 0x0100 give 1, 1, 3

Stalling decoder
~~~~~~~~~~~~~~~~

In ``stall_workload`` a codeword's weight depends only on its shape and the
passes it has had, so both halves of the run see the same traffic. Partition
``p`` takes its five codewords in shape order starting at shape ``p``. The
thresholds are ``STOP_THRESHOLD`` 40 and ``NBR_THRESHOLD`` 1000 with a limit of
8.

.. list-table::
   :header-rows: 1

   * - Shape
     - Weight after 0, 1, 2, ... passes
     - Passes, bit clear
     - Passes, bit set
   * - 0
     - 700, 400, 200, 30
     - 3, decoded
     - 3, decoded
   * - 1
     - 600, 350, 350, ...
     - 8, given up
     - 2, given up
   * - 2
     - 1500, 800, 500, 520, 520, ...
     - 8, given up
     - 3, given up
   * - 3
     - 900, 650, 700, 300, 20
     - 4, decoded
     - 2, given up
   * - 4
     - 500, 1200, 900, 900, ...
     - 8, given up
     - 3, given up

Note that shape 3 is a codeword that release 1.0 decodes and ``STALL_STOP``
gives up, because its weight rises once on the way down.

Results
-------

These runs were made on the patched copy of RTL da6b765 with this
``tb.patch``. Every run passed in the simulator, with these counts:

.. list-table::
   :header-rows: 1

   * - Run
     - LLR words
     - Decisions
     - Ring frames
     - Simulated
   * - ``stall``
     - 48,890
     - 146
     - 286
     - 54 us
   * - ``stall_workload``
     - 90,112
     - 216
     - 169
     - 45 us

The ten runs of release 1.0 printed exactly what the 1.0 bench prints on the
1.0 RTL in the same simulator, end times, counts and figures included. The
sign-off command's design and bench checks (signoff 1.6d, ``--only
design,bench``) were run on the same copy with the ECO's design description and
the two new runs added to its run list, and passed all twelve runs in 4.6 s of
simulation. Its coverage check on the same runs reached 537 of 537 lines and
232 of 232 branches. The mutant check was not run there. The whole sign-off
run of the ECO configuration in the clean run clean-4 ran it on the same twelve
runs: 29 of the 30 mutants over all modules and all 20 in control logic were
caught, and the survivor is the release 1.0 SRAM enable mutant that
tb/README.rst describes.

``stall_workload`` measured 124 soft passes with ``STALL_STOP`` clear and 52
with it set, so ``stall_passes_saved`` is 72. It decoded 8 of the 20 codewords
with the bit clear and 4 with it set. The sense rate over both halves was
63.55 bits a cycle in the simulator and 63.59 in the sign-off bench check.

``make -f build/srp_top_eco/src/tb/bound.mk check-bench-bound`` runs all twelve
runs with the pin-level checks, and all passed. ``stall`` checked 90,112
buffer reads, 11,776 bank reads and 64 table writes at the pins, and
``stall_workload`` 278,528, 40,960 and 64. The patched make file works on the
copy in ``build/srp_top_eco/src`` and writes under ``build/srp_top_eco``.

The last weight check was added later, and the same target was run again with
it on the patched copy of RTL da6b765. All twelve runs passed, and in each the check saw as many
loads as the run had decisions, 905 in all. The table gives the runs that
matter most here. A run fails when the two counts differ or when fewer than
four schedulers hold a checker, and a copy of the checks without the checker's
``bind`` failed ``decisions`` on both lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Last weight loads
     - Stray weights
   * - ``stall``
     - 146
     - 8
   * - ``stall_workload``
     - 216
     - 0
   * - ``decisions``
     - 49
     - 7
   * - ``table``
     - 267
     - 0

Planted faults
~~~~~~~~~~~~~~

``make -f build/srp_top_eco/src/tb/bound.mk check-cases-eco`` applies each
``tests/cases/eco_*.patch`` over the release 1.1 RTL and needs the run to end in
``BENCH FAIL`` with the line given. The first seven are judged at the ports
and the last needs the last weight check. All eight were found, and
``check-cases-bench`` still finds the six faults of release 1.0 on the 1.1
copy with the check in place.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Run and line
   * - ``eco_stall_above_neighbor``
     - the stall row ahead of the neighbor row, the failing case of review
       finding E2
     - ``stall``: first example on partition 0, codes 1 3, expected 1 2 3
   * - ``eco_first_weight_stalls``
     - the stall row without the condition on ``n`` and ``u``
     - ``stall``: first weight equal to the last one of the codeword before
       (codes 3, expected 1 1 3)
   * - ``eco_last_weight_from_stray``
     - ``last_weight`` loaded by stray weights
     - ``stall``: higher stray weight in a pass, codes 1 1, expected 1 3
   * - ``eco_last_weight_when_set``
     - ``last_weight`` loaded only while ``STALL_STOP`` is set
     - ``stall``: STALL_STOP set in mid-codeword, codes 1, expected 3
   * - ``eco_stall_compare_greater``
     - ``weight > last_weight``
     - ``stall``: neighbor read ordered by the first weight, codes 2 1,
       expected 2 3
   * - ``eco_stall_compare_signed``
     - a signed compare
     - ``stall``: higher weight across bit 15, codes 1 1, expected 1 3
   * - ``eco_stall_stop_not_read``
     - ``PASS_LIMIT`` reads bit 4 as 0
     - ``registers``: node 0 register 002 reads 0009, expected 0019
   * - ``eco_last_weight_open_only``
     - ``last_weight`` loaded only by decisions that keep the codeword open
       (codes 1 and 2), the fault of review finding E5
     - ``stall``, last weight check: on partition 0, last weight 320 after
       the decided weight 330 (the close of the first example)

The E5 fault changes nothing at any port. After a close ``n`` and ``u`` are 0,
so the next weight is never compared, and by the next comparison a decision
that kept the codeword open has loaded the register. Without the last weight
check it passes ``stall``, ``stall_workload``, ``registers`` and ``decisions``,
which were run again with this ``tb.patch`` but without the pin-level checks.
With the check, ``stall`` reports it at every close by code 0 or 3 and stops at
the bench's limit of 20 errors, all of them from the check. The sign-off mutant
check judges only the ports, so it would still set this mutant aside as proved
equal.

The term ``u``
~~~~~~~~~~~~~~

Dropping ``u`` from the stall row's condition
(``tests/cases/eco_stall_without_neighbor_flag.patch``) passes ``stall``,
``stall_workload``, ``registers`` and ``decisions`` with the last weight check
bound in. ``u`` is set only by a code 2, whose neighbor pass increments ``n``
before any later weight is decided, so no decision can tell the two apart. The
decision register is loaded in every cycle, though, so between the code 2 and
its pass, with ``n`` at 0 and ``u`` set, ``dec_code`` shows the rows' code for
whatever weight is on the syndrome port. With ``STALL_STOP`` set and that
weight no lower than the last one, it reads 3 with the term and 1 without it,
while ``dec_valid`` is low.

``make prove-eco-nbr-used`` settles both claims with the equivalence checker
(tools/README.rst). It takes the scheduler alone, the smallest module that
holds ``n``, ``u`` and the decision register, with every input free and
``rst_n`` low for the first two clock edges and free after them. Free inputs
cover all that the top can give (limits above 8, weights at any time, core
resets in mid-codeword), so an equal result holds in the top too. The target
runs four jobs, each held to the verdict below, in about 10 s. It is part of
``make own-checks-eco``.

.. list-table::
   :header-rows: 1

   * - Job
     - Compares
     - Verdict
     - Time
   * - ``ports``
     - the scheduler of release 1.1 with the one without ``u``, at every port
     - not equal, first on ``dec_code``
     - 1 s
   * - ``decisions``
     - the same, with ``dec_code`` read only beside ``dec_valid``
       (``tests/prove/srp_top_sched_decisions.sv``)
     - equal
     - 5 s
   * - ``synthesis``
     - the netlist of the scheduler without ``u`` with its own RTL, as in
       ``decisions``
     - equal
     - 1 s
   * - ``planted``
     - release 1.1 with the stall row without ``n``
       (``tests/cases/eco_stall_without_pass_count.patch``), as in
       ``decisions``
     - not equal
     - 1 s

Interface defines ``dec_code`` only in the cycle that ``dec_valid`` is high, so
the fault changes no decision that a decoder can read, and no bench check is
written against the code between decisions. A bench check there would hold the
RTL to a value that Interface leaves open, and a correct design that kept the
last code on the port would fail it. The fault therefore stays a survivor of
the bench, proved equal on every decision. A version of the ``stall`` run that
also read the code during a neighbor fill passed on release 1.1 and failed on
the fault in all 200 cycles that it read. It is not part of the bench, for the
reason above.

Open points
~~~~~~~~~~~

The ECO's design description lists all twelve runs, the most that the sign-off
command takes, and its sign-off runs them on the patched RTL and on the ECO's
final netlist. When ``STALL_STOP`` is written between two decisions, the bench
holds the next weight until a read has come back behind the write, so the exact
cycle from which the bit takes effect is not tested.

The last weight check leaves the register unjudged from a core reset up to the
next decision, because a weight taken as the reset arrives may or may not load
it. The check has no counterpart on the ECO netlist.
