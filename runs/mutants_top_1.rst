Extra mutant draws of the top on the folded sources (mutants_top_1)
===================================================================

Four more draws of the top's mutants, made on the folded 1.3 sources of
commit 5249584 with ``signoff run signoff/icefall_ssm.toml --only mutants
--seed N -j 4`` for seeds 2, 3, 4 and 5, one after another, each into an
output folder of its own. The bench was that of the power window (the
workload prints its window and every run its start and end, with no change
to the checks). We then gave the survivors new cases in existing runs,
repeated every draw with its seed, and ended with the command's own draw in
``--only lock,design,bench,coverage,mutants``. Each draw took 12 to 19
minutes.

Survivors and their cases
-------------------------

Seed 2, survivors 14 and 24, were threshold registers: bit 1 of service 56
in slice 4 stuck at 0 on its write data, and bit 1 of service 33 in slice 5
stuck at 1 at its output. The thresholds run wrote each service once, with
9 and 3, so the stuck bit always held the value written. The run now writes
every threshold twice and reads each back, first inverted (15 minus the
value) and then with the value that the traffic part of the run relies on,
so every bit of every register is seen at 0 and at 1.

Seed 2, survivor 20, and seed 5, survivor 16, were bits of the lower half
that the ingress holds for the odd word of a row: bit 16 of service 50 in
slice 4 stuck at 0, and bit 29 of service 118 in slice 6 stuck at 0. The
bench's words carried the slice and service in bits 22 to 31 and bit 0 of
the word's running number in bit 16. The held word is the even word of a
row, so bit 16 was always 0 there, and in slice 6 bit 29 was always 0. Now
the upper half of a word is inverted, all but bit 1, when bit 1 of the
running number is set, and the workload finds the slice and service by
undoing that. Both are caught in the workload:

.. code-block:: text

   slice 4 position 50 (T0 41238, bank 1) sent 7376f6b0 just 0: service 50 sent data 7376f6b0, expected 7377f6b0 (word 10)
   slice 6 position 630 (T0 43164, bank 1) sent 026f114f just 0: service 118 sent data 026f114f, expected 226f114f (word 18)

Seed 4, survivor 22, let the committed count of service 103 in slice 2
follow the row at the head of the ingress write queue whether or not that
row had been written. While the ingress is idle the head shows the row it
wrote eight rows before, so a service that takes eight words in a row and
then nothing falls back to one committed word, and sends one word of its
eight. No run had that pattern, because the runs interleave services or
keep the ingress busy. The counters run now ends with it: after the full
buffers have drained, each service of every slice in turn takes eight words
in a row and an idle cycle, and all eight must be sent. The mutant fails
there:

.. code-block:: text

   slice 2 position 231 (T0 262837, bank 1) sent 00000000 just 1: service 103 sent justification with at least 7 words committed (threshold 0, primed 1)

Survivors that no port sees
---------------------------

Seed 2, survivor 91 (control): ``walk_write & !walk_index[7]`` stuck at 1
in the state memory's write enable of slice 6. The walk writes the initial
state of services 0 to 127 in its first 128 cycles. With the mutant it
writes the same zeros again in its last 128 cycles, to the same entries,
since the address is the low seven bits of the walk index, and no position
reads the state during the walk. The memory holds the same contents at
every edge, so only its write pin differs. All eleven runs pass with it in
both draws of seed 2, and on a copy of the RTL with the term stuck in all
eight slices.

Seed 3, survivor 15: the clock of write-queue entry 0 in the ingress of
slice 0 inverted at its clock gate. The entry then loads at the falling
edge inside the cycle of its store instead of at the next rising edge, with
the same data, which is stable through that cycle. Nothing reads the entry
earlier than the next rising edge unless the queue holds eight rows when
one is stored, and the ingress ready prevents that: it counts the input
register and the word in flight, so at most seven rows wait at a store.
All eleven runs pass with it in both draws of seed 3, and on a copy of the
RTL with entry 0 of every slice inverted.

Seed 5, survivor 8: bit 11 of the multiframe count's next value stuck at 0.
Top status register 0 would show it, but only from multiframe 2,048 on,
7.0 million cycles after reset, against 266,000 in the longest run. It is
left as a long counter that no short run reaches.

The command's own draw keeps its known control survivor, ``opcode !=
OP_SWAP`` stuck at 1 in the decoder, which lets a swap into the request
chain where every slice ignores it (Icefall-SSM interface, section Slice
ports).

Results
-------

.. list-table:: Caught mutants per draw, before and after the new cases
   :header-rows: 1

   * - Draw
     - All, before
     - Control, before
     - All, after
     - Control, after
     - Left
   * - seed 2
     - 27 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20
     - 91
   * - seed 3
     - 29 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - 15
   * - seed 4
     - 29 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - none
   * - seed 5
     - 28 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - 8
   * - own draw
     -
     -
     - 30 of 30
     - 19 of 20
     - 96 (swap term)

The bars are 26 of 30 and 14 of 20. The repeated draws reported:

.. code-block:: text

   seed 2  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   seed 3  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   seed 4  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   seed 5  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

The closing run ended ``SIGNOFF PARTIAL`` with lock, design, bench,
coverage (483 of 483 lines, 241 of 241 branches) and mutants passing.

The new cases cost run time. The thresholds run grew from 45,146 to 75,746
edges and the counters run from 253,477 to 265,945. The workload is
unchanged at 62,846 edges (7.99 s before and 6.83 s after in the sign-off
command's bench check, on a shared machine). All runs together took 49 s
in the closing run and 70 s in a bench check under heavier load, against
the 40 s that the sign-off command aims at. The counters run alone takes
about 28 s, because ``data_words`` and ``just_words`` reach 65,535 only
after 64 multiframes.

Not done
--------

Gate simulation and power were not run with the new bench. The draws were
run once per seed before and once after the new cases, and no other seed
was tried.
