Icefall-SSM interface
=====================

This document gives what is seen at the ports and registers of both levels,
the top (``icefall_ssm``) and the slice (``ssm_slice``). All ports are
sampled and driven on the rising edge of ``clk``. A cycle number such as
"cycle n + 3" counts rising edges of ``clk``.

Top ports
---------

Client ``k`` (0 to 7) uses bit ``k`` of each 1-bit vector and bits
``[32k+31:32k]``, ``[7k+6:7k]`` of the wider ones.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 36
     - Scan chain inputs, chains 0 to 3 in the top, chains ``4+4k`` to ``7+4k`` in slice ``k``
   * - ``scan_out``
     - out
     - 36
     - Scan chain outputs, same order
   * - ``cli_valid``
     - in
     - 8
     - Client word valid
   * - ``cli_ready``
     - out
     - 8
     - Client word accepted when ``cli_valid`` and ``cli_ready`` are both 1
   * - ``cli_data``
     - in
     - 256
     - Client word, 32 bits per client
   * - ``cli_sid``
     - in
     - 56
     - Service number of the word, 7 bits per client
   * - ``cli_sof``
     - in
     - 8
     - First word of a frame
   * - ``cli_eof``
     - in
     - 8
     - Last word of a frame
   * - ``odu_valid``
     - out
     - 1
     - ODU4 payload word valid
   * - ``odu_data``
     - out
     - 128
     - ODU4 payload word, byte ``b`` in ``odu_data[8b+7:8b]``
   * - ``odu_just``
     - out
     - 8
     - Bit ``k`` is 1 when the bytes of slice ``k`` in this word belong to a justification word
   * - ``odu_mfs``
     - out
     - 1
     - First valid word of a multiframe
   * - ``odu_ts1``
     - out
     - 1
     - Valid word whose byte 0 carries tributary slot 1
   * - ``cfg_in_valid``
     - in
     - 1
     - Configuration request word valid
   * - ``cfg_in_ready``
     - out
     - 1
     - Request word accepted when valid and ready are both 1
   * - ``cfg_in_data``
     - in
     - 16
     - Request word
   * - ``cfg_in_last``
     - in
     - 1
     - Last word of a request packet
   * - ``cfg_out_valid``
     - out
     - 1
     - Response word valid
   * - ``cfg_out_ready``
     - in
     - 1
     - Response word taken when valid and ready are both 1
   * - ``cfg_out_data``
     - out
     - 16
     - Response word
   * - ``cfg_out_last``
     - out
     - 1
     - Last word of a response packet

Every output except ``scan_out`` is driven from a register. In ``func``,
``scan_out`` carries the last flip-flop of each chain and has no meaning.

Reset and start-up
------------------

``rst_n`` is synchronized in both edges by ``ssm_reset_sync``, because no
scan flip-flop of the kit has an asynchronous reset and because a ready that
followed ``rst_n`` combinationally would change inside a neighbour's setup
window. Times below count rising edges of ``clk``. A port "is sampled" at an
edge with the value it had just before that edge. Let edge 0 be the first
edge at which ``rst_n`` is sampled low.

.. list-table::
   :header-rows: 1

   * - Edge
     - What is seen
   * - 0, 1, 2
     - ``cli_ready`` and ``cfg_in_ready`` may still be sampled 1, and a word
       may still be accepted.
   * - 3 on
     - ``cli_ready`` and ``cfg_in_ready`` are sampled 0. The readies are
       cleared one edge before the logic behind them.
   * - 3 on
     - The logic behind the ports is in reset. Every word, frame, packet,
       buffer, pointer, counter and calendar held in the block is discarded,
       including words accepted at edges 0 to 2. ``odu_valid`` and
       ``cfg_out_valid`` are 0 from edge 4 on.

``rst_n`` must be low for at least 4 edges (the minimum reset length). A
shorter pulse may or may not reset the block.

Let edge ``r`` be the first edge at which ``rst_n`` is sampled high after a
reset of at least the minimum length. The internal reset ends at ``r + 3``:
the logic is still in reset at ``r + 2`` and runs from ``r + 3``. Each slice
then walks its calendars and state memory for 256 cycles, writing zero to
every calendar word and the initial state to every state entry. During the
walk every position counts as unassigned.

.. list-table::
   :header-rows: 1

   * - Edge
     - What is seen
   * - ``r + 264`` on
     - ``cli_ready`` and ``cfg_in_ready`` are sampled 1 again (ready time),
       so a word offered at edge ``r + 264`` is accepted.
   * - ``r + 272``
     - The sequencer's position register is loaded with position 0 of the
       first multiframe (its T0).

After ready time the block holds every calendar entry unassigned, every
threshold 0, every counter 0 and every underrun alarm 0, and the active
calendar bank is 0. Until a calendar is written, every position carries a
justification word.

Client interface
----------------

A client sends words with a service number ``cli_sid`` (0 to 127) and frame
markers. A frame is the words of one service from a word with ``cli_sof`` to
a word with ``cli_eof`` (both set on a one-word frame). The buffer keeps
words, not frames: frames are counted at their last word, and ``cli_sof`` is
carried to the slice but not used.

``cli_ready`` is registered. It is 1 except during reset, during the start-up
walk and for at most 4 edges in a row while the client's port buffer is full.
A word is accepted at every edge where ``cli_valid`` and ``cli_ready`` are
both 1. A word that has not been accepted may be withdrawn or changed. An
accepted word is either stored or dropped, never refused later.

Service ``s`` of the slice has a buffer of 16 words. Let ``written(s)`` count
the words of service ``s`` stored since reset and ``read(s)`` the data words
sent. A word is stored when ``written(s) - floor(read(s)/2)*2 < 16``, so space
is freed two words at a time, when the engine sends the odd word of a bank
row. Otherwise it is dropped and counted in ``overflow_drops``. A word whose
service number is ``SERVICES`` or more is dropped and counted in
``range_drops``.

Each stored word is sent exactly once, in order, at a position of its
service, unchanged. A word of an odd-length frame is sent without waiting for
a later word.

ODU4 output
-----------

Every slice takes the same position in the same cycle and returns one 32-bit
sub-slot word for it. The word is a data word of the position's service, or a
justification word (all zero, ``odu_just`` set). The word of slice ``k``
leaves in two consecutive valid ODU4 words, bits ``[31:16]`` first and then
``[15:0]``, each half as byte ``k`` (upper 8 bits) and byte ``k + 8``
(lower 8 bits) of ``odu_data``. ``odu_just[k]`` holds for both halves.

``odu_valid`` is 1 in eight cycles of each burst. A multiframe has 2,048
valid words. ``odu_data``, ``odu_just``, ``odu_mfs`` and ``odu_ts1`` are 0 in
every cycle in which ``odu_valid`` is 0. ``odu_mfs`` is 1 with the upper half
of the words of position 0.

Tributary slot ``t`` (1 to 80) belongs to slice ``(t-1) mod 8``. The slot
count runs on across multiframes. The first valid word after reset carries
slots 1 to 16 in bytes 0 to 15, the next slots 17 to 32, and so on; every
fifth valid word starts again with slot 1 and has ``odu_ts1`` set. Because
2,048 is 3 more than a multiple of 5, multiframe 2 starts with slot 49 and
multiframe 3 with slot 17.

Sequencer and burst pattern
---------------------------

A multiframe has 3,400 cycles. Burst ``b`` (0 to 255) starts in cycle
``floor(425 b / 32)`` of the multiframe and carries positions ``4b`` to
``4b + 3`` in four consecutive cycles. The gaps are 13 or 14 cycles.

Justification rule
------------------

At a position of service ``s`` the engine takes ``fill = committed(s) -
read(s)``, where ``committed(s)`` counts the stored words that have reached
the bank. Each service has a 4-bit ``threshold`` and a ``primed`` flag (0
after reset). The buffer is ``full`` when ``fill = 16 - (read(s) mod 2)``,
since space is freed a row at a time.

.. list-table::
   :header-rows: 1

   * - Condition
     - Word sent
     - Next ``primed``
   * - position unassigned, or service ``SERVICES`` or more
     - justification
     - unchanged
   * - ``primed = 0`` and (``fill > threshold`` or ``full``)
     - data
     - 1
   * - ``primed = 0``, ``fill <= threshold`` and not ``full``
     - justification
     - 0
   * - ``primed = 1`` and ``fill > 0``
     - data
     - 1
   * - ``primed = 1`` and ``fill = 0``
     - justification, counted in ``underruns``
     - 0

The threshold thus sets how many words a service collects before it starts,
and again after each underrun. A full buffer starts a service whatever its
threshold.

The words that a position counts depend on when they reached the bank, which
depends on the bank reads of other positions. The bounds below are what a
user can rely on. Let a position's T0 begin at edge ``t`` (its position
register is loaded at ``t``), so that its T2 begins at ``t + 2``.

.. list-table::
   :header-rows: 1

   * - Event at the top's ports
     - Counted by the position
     - Not counted by the position
   * - Word accepted at edge ``e``, stored
     - if ``e <= t - 20``
     - if ``e >= t``
   * - Odd word of a row sent by a position with T0 at ``u``, freeing two words
     - for the drop check of a word accepted at ``e >= u + 12``
     - for a word accepted at ``e <= u + 1``

Between these bounds either outcome is correct. The write to the bank of a
stored word waits only while the engine reads the same bank, and words reach
the bank in the order they were accepted.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - T0
     - top
     - Sequencer position register
   * - T1
     - slice
     - Position register, calendar address
   * - T2
     - slice
     - Calendar entry, state read address, committed count and threshold
   * - T3
     - slice
     - State (bypassed from the previous position of the same service),
       decision, state write-back, bank read address
   * - T4
     - slice
     - Bank data, half select, slice output register
   * - T5
     - slice to top
     - Return lane
   * - T6
     - top
     - Return register
   * - T7
     - top
     - East output register, upper half

Position ``j`` of a burst (0 to 3) waits ``j`` cycles in the gearbox. The
upper half of its word is at the east output register 7 + j cycles after the
position register, and the lower half one cycle later. The worst case is 10
cycles for the upper half and 11 for the lower, the same for every slice.

Latency per slice
-----------------

A 32-bit word has reached the east output register only when its lower half
has, so the latency of a word is counted to its lower half. The
specification's latency limit applies to that figure, and the figure must be
the same in every slice for every position. The latency to the upper half,
one cycle less, is reported beside it.

The testbench's workload run measures both for every data word of its
measured multiframe. It prints one line for each slice with the least and
the greatest latency in cycles, for example::

    LATENCY slice 3 upper 7 10 word 8 11

The run fails when a word takes longer than the limit or when two slices
differ for the same position. ``scripts/latency_table.py`` reads these lines
from the logs of the RTL run and of the netlist runs, and fails on a log
without them, on a missing slice, on a word over the limit and on slices or
runs that differ.

.. list-table:: Latency per slice in the workload run (test=workload, seed 1) of run release_1, the same on the RTL and on the synthesized and final netlists from three random starts and from all ones
   :header-rows: 1

   * - Slice
     - Upper half (cycles)
     - Whole word (cycles)
   * - 0
     - 7 to 10
     - 8 to 11
   * - 1
     - 7 to 10
     - 8 to 11
   * - 2
     - 7 to 10
     - 8 to 11
   * - 3
     - 7 to 10
     - 8 to 11
   * - 4
     - 7 to 10
     - 8 to 11
   * - 5
     - 7 to 10
     - 8 to 11
   * - 6
     - 7 to 10
     - 8 to 11
   * - 7
     - 7 to 10
     - 8 to 11

Configuration packets
---------------------

A request is a packet of 16-bit words on ``cfg_in_*``, ended by
``cfg_in_last``. Word 0 is the header, word 1 the address and, for writes,
words 2 and 3 the data, upper half first.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[15:12]``
     - Opcode
   * - ``[11:9]``
     - Slice number
   * - ``[8]``
     - Calendar bank
   * - ``[7:0]``
     - Tag, returned in the response

Swaps and top status reads ignore the slice number, which their response
header still carries, and requests other than calendar writes and reads
ignore the bank bit.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
     - Words
     - Address
     - Action
   * - 1
     - Calendar write
     - 4
     - calendar word 0 to 255
     - Writes four entries, entry ``j`` in bits ``[8j+7:8j]``. Position
       ``4a + j`` uses entry ``j`` of calendar word ``a``
   * - 2
     - Calendar read
     - 2
     - calendar word 0 to 255
     - Returns the word
   * - 3
     - Threshold write
     - 4
     - service
     - Writes bits ``[3:0]`` as the service's threshold
   * - 4
     - Threshold read
     - 2
     - service
     - Returns the threshold in bits ``[3:0]``
   * - 5
     - Slice status read
     - 2
     - register 0 to 4
     - Returns a status register of the slice
   * - 6
     - Calendar swap
     - 1
     - none
     - Swaps the active bank from the first position 0 whose T0 is 2 or
       more edges after the edge that accepts the request's last word
   * - 7
     - Top status read
     - 2
     - register 0 or 1
     - Returns a status register of the top

A calendar entry is ``{valid, service[6:0]}``. Threshold accesses to a
service of ``SERVICES`` or more are ignored and read as zero. Every request
gets one response packet: a header word ``{opcode, slice, bank, tag}`` with
bit 8 replaced by an error flag for acknowledgements, then two data words for
reads. Writes and swaps answer with the header alone, once they have taken
effect.

.. list-table::
   :header-rows: 1

   * - Response
     - Words
     - Content
   * - Write, swap
     - 1
     - ``{opcode, slice, error, tag}``
   * - Read
     - 3
     - ``{opcode, slice, error, tag}``, data ``[31:16]``, data ``[15:0]``

A packet with an unknown opcode (0 or 8 to 15) gets a one-word response with
``error = 1``. A packet with too few words gets ``error = 1``, has no effect,
and gets the response length of its opcode. Words beyond those needed are
ignored, and so are bits ``[15:8]`` of the address word. A read's data is
zero when ``error`` is 1. A swap is never an error.

The response header is first offered (``cfg_out_valid`` sampled 1) 3 edges
after the edge that accepts the request's last word for a top status read
or a packet in error, and at most 18 edges after it for a request to a
slice. The longest is that of a calendar access to the active bank, which
waits for a cycle without a position in T1. A swap's header is offered 3
edges after the T0 of the position 0 at which the bank changes. Each
response word stays unchanged on ``cfg_out_*`` until it is taken.

.. list-table::
   :header-rows: 1

   * - Slice status
     - Bits ``[31:16]``
     - Bits ``[15:0]``
   * - 0
     - ``overflow_drops``
     - ``range_drops``
   * - 1
     - ``underruns``
     - ``frames`` (accepted words with ``cli_eof``)
   * - 2
     - ``data_words`` sent
     - ``just_words`` sent at assigned positions
   * - 3
     - ``SERVICES``
     - ``slice number``
   * - 4
     - 0
     - ``underrun_alarm`` in bit 0, bits ``[15:1]`` 0

The counters are 16 bits wide. From release 1.1 on, a read of register 0,
1 or 2 clears both of its counters, as section Status counters describes.
Register 4 holds the underrun alarm from release 1.3 on, and a read of it
clears the alarm alone. Up to release 1.2 register 4 reads as zero, like
every register above 3.

Top status register 0 holds the active bank and a multiframe count as they
stand after the edge that accepts the request's last word, and register 1
holds the design revision.

.. list-table::
   :header-rows: 1

   * - Top status 0
     - Bits
   * - ``[31]``
     - Active bank
   * - ``[30:16]``
     - 0
   * - ``[15:0]``
     - Multiframes started since reset, wrapping

.. list-table::
   :header-rows: 1

   * - Top status 1
     - Bits
   * - ``[31:16]``
     - 0
   * - ``[15:8]``
     - Major revision, 1
   * - ``[7:0]``
     - Minor revision, 2

Release 1.3 reads ``0x0000_0102`` in top status register 1. Releases 1.1
and 1.2 read ``0x0000_0101`` there, and release 1.0 reads zero. Top status
registers 2 to 255 read as zero, without error.

Requests are handled one at a time, in order: ``cfg_in_ready`` stays low
from the last word of a packet until its response has been accepted in full,
and is sampled 1 again from the edge after the one that takes the last
response word.

Status counters
---------------

Each counter of slice status registers 0 to 2 counts one kind of event, at
the edge given below. A client word counts at the edge after the slice
accepts it, and a position counts at the edge that loads its word into the
slice output register.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Counted at edge
   * - ``overflow_drops``
     - Word of a service below ``SERVICES`` dropped because the service's
       buffer is full
     - ``a + 1``
   * - ``range_drops``
     - Word with a service number of ``SERVICES`` or more, which is dropped
     - ``a + 1``
   * - ``frames``
     - Accepted word with ``cli_eof``
     - ``a + 1``
   * - ``underruns``
     - Justification word sent with ``primed = 1`` and ``fill = 0``
     - ``t + 5``
   * - ``data_words``
     - Data word sent
     - ``t + 5``
   * - ``just_words``
     - Justification word sent at an assigned position
     - ``t + 5``

Here ``a`` is the edge at which the slice accepts the word
(``cli_in_valid[0]`` and ``cli_in_ready[0]`` sampled 1), which is ``e + 1``
for a word that the top accepts at edge ``e``, or up to ``e + 5`` while the
word waits in the client's port buffer. ``t`` is the position's T0,
so ``t + 5`` is the first edge at which its word is on ``sub_out`` lane 0.

From release 1.1 on, a read of register 0, 1 or 2 returns both of its
counters and clears them. In release 1.0 the counters were never cleared
and counted from reset. A read is registered by the slice's configuration
node at edge ``R`` (``creq_out_*`` hold it in the cycle after ``R``). At
edge ``R + 1`` the response register takes the status word from the
counters as they stood before that edge, so the read returns every event
counted at ``R`` or earlier. At the same edge each counter of the register
is loaded with 1 if its event is counted at ``R + 1``, else with 0. An event
at the clearing edge is thus the first of the next count. For a read
registered at edge 100:

.. list-table::
   :header-rows: 1

   * - Event counted at edge
     - Returned by the read registered at 100
     - Returned by the next read of the register
   * - 100
     - yes
     - no
   * - 101 (the clearing edge)
     - no
     - yes
   * - 102
     - no
     - yes

No event is lost or counted twice. For every counter, the values returned by
successive reads plus the value at the end add up to the number of events
since reset, as long as no event came while the counter stood at 65,535. A
counter stops at 65,535 and stays there until it is read. The read returns
65,535 and clears the counter as any other read does, and the events that
came while it stood at the limit are lost.

At the top, a read whose last packet word is accepted at edge ``w`` is
registered by the node of slice ``k`` at ``R = w + 5 - (k mod 4)``, because
the request reaches column 3 first and every slice adds one register to the
chain. For example, a read of slice 6 whose last word is accepted at edge
200 is registered at 203 and clears at 204, so a frame whose word the top
accepts at edge 201 is returned by that read when the word does not wait in
the port buffer, and one accepted at 202 by the next.

A read clears only the register that it names, in the slice that it names.
Register 3 holds constants, and reads of it or of a register above 4 clear
nothing. A request answered with ``error = 1`` never enters the request
chain, so it reaches no slice and clears nothing. Neither does a top status
read. ``range_drops`` is built only where ``SERVICES`` is below 128, and
there it clears with register 0. At the built size of 128 services a 7-bit
service number is never out of range, so ``range_drops`` is the constant 0.

Underrun alarm
~~~~~~~~~~~~~~

From release 1.3 on, bit 0 of slice status register 4 is ``underrun_alarm``,
so that software can poll for underruns without clearing the counters of
register 1. Every underrun event sets the alarm at the edge that counts it
in ``underruns``, which is ``t + 5``, also while the counter stands at
65,535. A read of register 4 clears the alarm with the timing of the
counters. The read registered at edge ``R`` returns the alarm as it stood
before edge ``R + 1``, and at that edge the alarm is loaded with 1 if an
underrun is counted at ``R + 1``, else with 0. For a read registered at edge
100, with one underrun since the read of register 4 before it:

.. list-table::
   :header-rows: 1

   * - Underrun counted at edge
     - Read registered at 100 returns
     - Next read of register 4 returns
   * - 99
     - 1
     - 0
   * - 100
     - 1
     - 0
   * - 101 (the clearing edge)
     - 0
     - 1
   * - 102
     - 0
     - 1

The alarm holds no count, so two underruns between reads read as one. A
read of register 1 clears ``underruns`` and leaves the alarm set, and a read
of register 4 clears the alarm and leaves every counter. Reads of registers
0, 2 and 3, of registers above 4, of another slice, top status reads and
requests answered with ``error = 1`` leave the alarm as it is. Reset clears
it, so the first read of register 4 after ready time returns 0. Releases
1.0 to 1.2 have no alarm: their register 4 reads as zero, and a read of it
clears nothing.

Meetings on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Bank read against an ingress write
     - The engine's read goes first. The write waits for a cycle in which the
       engine does not read that bank, and the word counts as committed only
       from the edge after its write.
   * - State read against a write-back
     - A position of the same service as the position just before it takes
       the state from the bypass, not the memory. A read two or more
       positions later sees the written state.
   * - Calendar write against a swap
     - The write names its bank and lands in that bank. Because requests are
       handled one at a time and a write is answered only once it is done, no
       earlier request is on its way to a slice when a swap is decoded. The
       swap takes effect at the next multiframe start, in every slice at the
       same position, and its response follows that start, so no calendar
       request can reach a slice before the new bank has.
   * - Calendar write or read against an engine read of the same bank
     - The engine goes first, and the access waits for a cycle without a
       position in T1.
   * - Status read against a counter event
     - The read returns the events counted up to the edge at which the node
       registers it. An event at the next edge, at which the counters clear,
       counts in the next read (section Status counters).
   * - Read of register 4 against an underrun
     - The read returns the alarm as it stood before its clearing edge. An
       underrun counted at the clearing edge sets the alarm again, so the
       next read of register 4 returns 1 (section Status counters, Underrun
       alarm).
   * - Reset against an underrun
     - The reset wins. The alarm is 0 after the reset, whatever underruns
       came before it.
   * - Configuration read against an engine read of a threshold
     - Thresholds are registers, so both are served in the same cycle. A
       threshold write takes effect for positions whose T2 follows the write.
   * - Reset in any cycle of a client transfer
     - Every word accepted at edges 0 to 2 of the reset, and every word held, is discarded.
   * - Reset in any cycle of a configuration packet
     - A packet cut by the reset has no effect and gets no response. A
       response being sent is cut off.

Slice ports
-----------

The slice is placed eight times from one master. East-west lanes shift by one
place as they cross it, so one master serves every column.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - inner
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - inner
     - Synchronous reset from the top, active low
   * - ``scan_en``
     - in
     - 1
     - inner
     - Scan shift enable
   * - ``slice_id``
     - in
     - 3
     - inner
     - Slice number, tied in the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - outer
     - Scan chains
   * - ``pos_in_valid``, ``pos_in_index[9:0]``, ``pos_in_bank``, ``pos_in_mfs``
     - in
     - 13
     - east
     - Position from the sequencer
   * - ``pos_out_*``
     - out
     - 13
     - west
     - The same position, to the western neighbour
   * - ``cli_in_valid[3:0]``, ``cli_in_data[127:0]``, ``cli_in_sid[27:0]``, ``cli_in_sof[3:0]``, ``cli_in_eof[3:0]``
     - in
     - 4 lanes
     - west
     - Client lanes, own client on lane 0
   * - ``cli_in_ready[3:0]``
     - out
     - 4
     - west
     - Lane 0 from the ingress, lane ``i+1`` from ``cli_out_ready[i]``
   * - ``cli_out_valid[2:0]``, ``cli_out_data[95:0]``, ``cli_out_sid[20:0]``, ``cli_out_sof[2:0]``, ``cli_out_eof[2:0]``
     - out
     - 3 lanes
     - east
     - Lane ``i`` carries ``cli_in`` lane ``i+1``
   * - ``cli_out_ready[2:0]``
     - in
     - 3
     - east
     - Readies of the eastern lanes
   * - ``sub_in_valid[2:0]``, ``sub_in_data[95:0]``, ``sub_in_just[2:0]``
     - in
     - 3 lanes
     - west
     - Return lanes from the west
   * - ``sub_out_valid[3:0]``, ``sub_out_data[127:0]``, ``sub_out_just[3:0]``
     - out
     - 4 lanes
     - east
     - Lane 0 from the slice output register, lane ``i+1`` carries ``sub_in`` lane ``i``
   * - ``creq_in_valid``, ``creq_in_op[3:0]``, ``creq_in_slice[2:0]``, ``creq_in_bank``, ``creq_in_addr[7:0]``, ``creq_in_data[31:0]``
     - in
     - 49
     - east
     - Configuration request chain
   * - ``creq_out_*``
     - out
     - 49
     - west
     - The request, registered
   * - ``crsp_in_valid``, ``crsp_in_data[31:0]``
     - in
     - 33
     - west
     - Response chain from the west
   * - ``crsp_out_valid``, ``crsp_out_data[31:0]``
     - out
     - 33
     - east
     - Registered OR of ``crsp_in`` and the slice's own response

Lane ``i`` of ``cli_in`` and of ``cli_out`` sit at the same height, and so
do the return lanes, so that neighbours line up across the channel.

The request chain opcodes are those of the packet, plus 0 for no request.
``creq_in_valid`` is 1 for one cycle per request. Swaps, top status reads
and packets in error never enter the chain. A slice would ignore a swap or
a top status read too, so keeping them out is not visible at any port. It
spares the request registers of all eight slices a load for a request that
none of them takes, and no test can tell it apart (the top's mutant run
lists a swap let into the chain as a survivor). A slice ignores opcodes 0
and 6 to 15, and a status read of a register above 4 (above 3 up to release
1.2) returns zero. While ``sub_out_valid[0]`` is 0, ``sub_out_data`` and
``sub_out_just`` of lane 0 are 0, and while a slice sends no response its
share of ``crsp_out_data`` is 0, so that the chain's OR carries only the
answering slice's data.
A slice claims a request whose ``creq_in_slice`` equals ``slice_id``. For a
read it sends ``crsp_out_valid`` with the data once; for a write it sends
``crsp_out_valid`` with zero data once the write is done. Only one request
is in the chains at a time.

Slice timing
------------

The slice's ``rst_n`` is the top's registered reset, so at the slice it is a
synchronous reset. The slice is in reset at every edge where ``rst_n`` is
sampled low, and one such edge is enough to reset it. The slice's outputs
are defined from the second edge of a reset on. Let ``s`` be the first edge at which it is sampled high. The
walk writes one calendar word of both banks and, in its first 128 cycles,
one state entry, at each edge from ``s`` to ``s + 255``. ``cli_in_ready[0]``
is sampled 1 from edge ``s + 256`` on, and positions loaded into the slice's
position register before that edge count as unassigned. In the top, ``s`` is
``r + 3``.

A position driven on ``pos_in_*`` after edge ``t`` (the top's T0) is loaded
into the slice's position register at ``t + 1``. Its word is in the slice
output register, on ``sub_out`` lane 0, from edge ``t + 5``, and
``sub_out_valid[0]`` is 1 for exactly the cycles that follow a valid
position by five edges. The feedthrough lanes and ``pos_out_*`` have no
register.

At the slice a client word is accepted at edge ``e + 1`` when the top accepts
it at ``e``, or up to ``e + 5`` while it waits in the client's port buffer.
The bounds of the justification rule hold at the slice with ``e`` taken one
edge before the slice accepts the word.
