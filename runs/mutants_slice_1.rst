Mutant draws on the slice beyond the sign-off draw (mutants_slice_1)
====================================================================

The sign-off command's own draw kills every mutant in the slice, but draws
with other seeds had left survivors on the 1.3 slice (Icefall-SSM release
history, section Release 1.3). We repeated those draws on the folded sources, with
``signoff run signoff/ssm_slice.toml --only mutants --seed N -j 3`` for
seeds 2, 3, 4 and 5, first with the slice bench as folded and then with the
bench changed as below. The RTL and the reference model are the folded
ones throughout, so every seed draws the same mutants in both columns of
the table. A draw is named here by its seed and a mutant by its number in
that draw's ``mutants.csv``.

Each survivor was also put by hand into a copy of the RTL and run through
all twelve runs of the bench, with the memories and registers started at
all ones as the mutant runs start them. Those copies give the same verdicts
as the draws.

Survivors and their tests
-------------------------

**Seed 2, mutant 18** (``ssm_ingress.sv:104``, ``pop`` stuck at 1 in the
committed pointer of service 36). The pointer then takes the slot of the
write queue's head whenever the head belongs to service 36, written or
not. When the queue runs empty its head is the entry stored eight stores
earlier, so two words of service 36 followed by six other words and a pause
set the pointer back by one, and the second word is never counted. No run
gave one service two words within eight stores and then let the client
pause before that service's position. The new case ``pairs`` (run
``test=odd,pairs``) resets the slice, stores two words of every service
with no position running and the client idle after each pair, then runs one
lap of a 256-position calendar that visits every service twice. A second
round starts with the last three services of the first, so every service is
followed by other pairs in one of the rounds.

**Seed 3, mutant 29** (``ssm_engine.sv:103``, service 71's threshold reset
to 2). No run read a threshold before writing it. ``config`` now reads all
256 threshold addresses right after ready time, and at its end writes 15 to
every threshold and all ones to every word of bank 1, reads the thresholds
back, resets the slice and reads all 128 thresholds and all 512 calendar
words, which must be 0. ``pairs`` also catches it, because its first visits
after a reset expect threshold 0.

**Seed 3, mutant 102** (``ssm_buffer.sv:20``, ``read_bank == write_bank``
stuck at 1). A bank write then waits for every engine read instead of reads
of its own bank. Under the sequencer's bursts of four positions the extra
wait is a few cycles, and a word still reaches its bank well inside the 20
edges that the justification rule leaves open, so no run with the burst
pattern could show it. The new case ``stream`` (run ``test=r1,stream``)
sends 83 positions on consecutive edges, 80 of them reading bank 0 (40
services with two words each, each visited twice), and accepts one word for
each of three services whose next word lies in banks 1, 2 and 3, 28 edges
before their positions in the middle of the stream. A write waits only
while the engine reads its own bank (Icefall-SSM interface, section
Meetings on one address or resource), so each of the three positions must
send its word. The stream goes beyond the sequencer's pattern. The slice's
timing section puts no limit on when positions arrive, and the clear-on-read
cases already drive single positions at chosen edges. With the mutant in a
copy of the RTL and a client offering words in 75% of the cycles over a
full calendar, ``cli_in_ready[0]`` was low in 80 of 3,400 cycles against
none without it, but the interface gives no acceptance rate to test that
against.

**Seed 5, mutant 9** (``ssm_ingress.sv:105``, bit 0 of ``head_slot + 1``
inverted for service 70). The committed pointer is one short after an even
word and one over after an odd one, and the next write corrects it. No run
left service 70 with a single word and no later word before its position.
A third round of ``pairs`` stores one word of every service, which the
first visit must send and the second must not.

**Seed 5, mutant 92** (``ssm_engine.sv:352``, ``just_words[15]`` stuck at
0 at the adder). No run counted more than 32,767 justification words
between reads. The saturation part of ``clear`` now also sends a position
of the service without words at every edge, so ``just_words`` stops at
65,535 together with ``overflow_drops`` and ``frames``, reads as
``0000ffff`` and then counts from its clearing edge.

**Seed 5, mutant 100** (``ssm_calendar.sv:26``, ``read_valid`` stuck at 1
in the calendar's access grant). A configuration access then waits while
the idle position bus names its bank, position or not. The bench drove
random values on the idle position fields, so every access soon went
through. ``config`` now writes and reads calendar words of both banks with
the idle position bus held on each bank in turn, and the access to the held
bank is never answered under the mutant.

**Seed 4, mutant 15, and seed 5, mutant 26** (``ssm_engine.sv:117``, bit 6
of a constant inverted in one term of the threshold read). One service's
threshold is then read at the address 64 away, ORed into that service's
own. The folded bench caught it by chance in the random thresholds of
``config``, and the first version of the changes above changed those
values, so it survived in two intermediate draws. The read of all 128
thresholds after writing 15 to each now catches it, because the service
whose term moved reads 0.

Mutants that no port can see
----------------------------

**Seed 3, mutants 9 and 19** (``ssm_engine.sv:65``, ``walk_index[6]``
inverted at the register's output, and ``ssm_calendar.sv:40``,
``walk_address[6]`` inverted in the address of calendar bank 1). Both
change only the order in which the start-up walk visits addresses. The walk
still writes every word of both calendars and every state entry within its
256 edges, and ready time stays at ``s + 256``. During the walk every
position counts as unassigned and configuration waits, so nothing reads the
macros, and a reset restarts the walk from the beginning. Once ready time
is reached the memories hold exactly what the design's walk leaves. Both
copies pass all twelve runs, including the reads of every calendar word and
threshold after a reset in ``config``, from memories filled with ones.

**Seed 5, mutant 4** (``ssm_clock_gate.sv:9``, the clock inverted at the
clock gate of service 121's held lower half). The held half is then loaded
at the falling edge in the cycle in which the even word is stored, half a
cycle before the rising edge that loads it in the design. Its only reader
is the row of the odd word, which is formed in a later cycle, so the
register holds the same value at every rising edge. A cycle-based
simulation can't tell the two apart at any port. In the layout it would be
a half-cycle path, which is for timing to judge.

Caught counts
-------------

.. list-table:: Caught mutants per draw, all modules and control logic
   :header-rows: 1

   * - Seed
     - Folded bench, all
     - Folded bench, control
     - Changed bench, all
     - Changed bench, control
   * - 2
     - 29 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - 3
     - 27 of 30
     - 19 of 20
     - 28 of 30
     - 20 of 20
   * - 4
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - 5
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 20 of 20

The report lines of the changed bench's draws:

.. code-block:: text

   seed 2  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   seed 3  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           note: survivor 9 (all): rtl/slice/ssm_engine.sv:65: u_engine.walk_index[6] inverted (Yosys's $dff, pin Q, bit 6 of 8)
           note: survivor 19 (all): rtl/slice/ssm_calendar.sv:40: u_calendar.walk_address[6] inverted in 'walk_write ? walk_address : (bank_read ? read_address : access_address)', ...
           control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   seed 4  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   seed 5  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 4 (all): rtl/common/ssm_clock_gate.sv:9: u_buffer.g_bank[0].u_bank.clk inverted at pin CLK of u_ingress.g_service[121].u_held_gate.u_cell
           control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The run that kills each earlier survivor: seed 2 mutant 18, seed 3 mutant
29 and seed 5 mutant 9 fail ``test=odd,pairs``, seed 3 mutant 102 fails
``test=r1,stream``, and seed 4 mutant 15, seed 5 mutants 26, 92 and 100
fail ``test=config,clear,alarm``.

The bench still has twelve runs. The new cases join runs other than the
workload, whose run was changed at the same time to give the power window.
With the changed bench, ``signoff run signoff/ssm_slice.toml --only
lock,design,bench,coverage,mutants -j 3`` ended ``SIGNOFF PARTIAL`` with
all five checks passed. The command's own draw caught 30 of 30 and 20 of
20, coverage reached 234 of 234 lines and 110 of 110 branches, and the
twelve runs took 2.3 s of processor time together.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        15 of 15 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 244 s

Not done
--------

The changed bench was not run on the netlists (gatesim) or for power,
because no netlist of the folded sources was built for this record. The
top level's draws and its bench are not part of this record. The three
mutants above stay listed as survivors of their draws.
