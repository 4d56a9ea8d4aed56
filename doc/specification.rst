Icefall-SSM specification
=========================

Icefall-SSM is the fine-grain OTN sub-slot multiplexer of our 100G access
chip. It takes the frames of up to 1,024 client services and carries them in
the payload of one ODU4. Eight slices each buffer up to 128 services and build
one ODUflex of 1,024 sub-slot positions. A position carries one 32-bit word in
each multiframe of 3.2 µs, which is 10 Mb/s. The top logic steps all slices
through the same multiframe, collects one word per position from each slice
and maps the eight ODUflex streams into the 80 tributary slots of a 128-bit
ODU4 payload stream. The block carries 8 × 1,024 × 32 bits every 3.2 µs, or
81.92 Gb/s.

The block is built in ASAP7 and runs on one clock, ``clk``, at 1.0625 GHz
(941 ps). Setup closes at the slow corner (SS, 0.63 V, 100 C), and hold is
checked at FF as well. What is seen at the ports of both levels is given in
the Icefall-SSM interface, and its tables are not repeated here.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
   * - Top
     - ``icefall_ssm``
     - 1
     - M1 to M7
   * - Slice
     - ``ssm_slice``
     - 8 (``u_slice0`` to ``u_slice7``), placed from one hardened master
     - M1 to M6

The block has two modes. In ``func`` the clock runs at 941 ps. In ``shift``
the same ``clk`` port runs at 10 ns and ``scan_en`` is 1.

The slice parameter ``SERVICES`` is the number of services that a slice
holds. Its default is 128 and it is not overridden at instantiation, because
all eight instances must match the hardened master. Any value from 64 to 128
is acceptable, and the first trial layout settles it (see Floorplan).
Throughput does not depend on it.

Each slice contains seven macros, 56 in the whole block.

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Work
     - Macros
   * - ``ssm_ingress``
     - Takes the slice's client from lane 0 and writes each accepted word
       into the buffer. Drops and counts words that would overflow their
       service or that name a service out of range
     - none
   * - ``ssm_buffer``
     - Four single-port banks holding 16 words for each service
     - 4 × ``fakeram_256x64``
   * - ``ssm_calendar``
     - Active and standby calendars of 1,024 entries each, four entries in a
       word. An entry is ``{valid, service[6:0]}``
     - 2 × ``fakeram7_256x32``
   * - ``ssm_engine``
     - The justification pipeline. Keeps the per-service state (read
       pointer, fill seen at the last visit, primed flag and counters) in
       the state memory, and the thresholds in registers
     - 1 × ``fakeregfile_128x64``
   * - ``ssm_slice_cfg``
     - One node of the configuration request and response chains
     - none
   * - ``ssm_client_feed``
     - Client lanes and their readies through the slice
     - none
   * - ``ssm_return_feed``
     - Return lanes through the slice
     - none

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Work
   * - ``ssm_sequencer``
     - Multiframe count, burst pattern and the position register (T0). Holds
       the active calendar bank and carries out swaps
   * - ``ssm_assembler``
     - Return registers of the eight slices, a four-word gearbox for each
       slice, the ODU4 word and the east output registers
   * - ``ssm_cfg_decoder``
     - Configuration packets in and out, both ends of the chains, swap
       arming and the top status
   * - ``ssm_client_port`` (8)
     - Port register and two-entry skid buffer of one client at the west
       edge
   * - ``ssm_reset_sync``
     - Synchronizes both edges of ``rst_n`` and drives the registered reset
       of the top logic and of each slice

Kit cells and macros are instantiated only inside the wrappers below. The
project keeps behavioural models of the three macros and of the clock
gate cell. The kit's fakeram model ORs writes into the array, its
fakeregfile model has the wrong ports, and the kit ships Verilog models only
for its RVT cells.

.. list-table:: Wrappers
   :header-rows: 1

   * - Wrapper
     - Contains
   * - ``ssm_sram_sp_256x64``
     - ``fakeram_256x64``
   * - ``ssm_sram_sp_256x32``
     - ``fakeram7_256x32``
   * - ``ssm_sram_tp_128x64``
     - ``fakeregfile_128x64``, used with one read port and one write port,
       both on ``clk``
   * - ``ssm_clock_gate``
     - ``ICGx1_ASAP7_75t_L``, with its test enable on ``scan_en``

A service number of ``SERVICES`` or more is out of range. The ingress drops
and counts its words, the engine treats a calendar entry that names it as
unassigned, and threshold accesses to it are ignored and read as zero. We
check the range explicitly because an unchecked number behaves differently in
RTL and netlist when ``SERVICES`` is below 128. In RTL the access reads X,
while in the netlist the upper address bits are gone and the access lands on
a lower service, and an equivalence check would not see the difference.

Multiframe and sequencer
------------------------

A multiframe is 3,400 cycles of 941.18 ps, which is 3.2 µs. Each position of
each slice is visited once in a multiframe and returns one 32-bit word, so a
position carries 32 bits every 3.2 µs (10 Mb/s) and a slice carries
10.24 Gb/s. On average a slice returns one word every 3.3 cycles.

The sequencer sends the 1,024 positions in 256 bursts of four consecutive
positions. Burst ``b`` carries positions ``4b`` to ``4b + 3`` and starts in
cycle ``floor(425 b / 32)`` of the multiframe. The average spacing,
3,400 / 256 = 13.28 cycles, is not a whole number, so the bursts start 13 or
14 cycles apart. Counting the gap from the last burst to the first burst of
the next multiframe, there are 72 gaps of 14 cycles and 184 of 13
(72 × 14 + 184 × 13 = 3,400). For example, bursts 0 to 5 start in cycles 0,
13, 26, 39, 53 and 66. The pattern is the same in each multiframe, so the
multiframe is held at 3,400 cycles and each position keeps its 10 Mb/s
without any adjustment.

A burst covers one calendar word. The cycles between bursts carry no
position. Calendar accesses from the configuration chain use them, and the
gearbox in the assembler empties in them before the next burst arrives.

Each position carries the active calendar bank and a multiframe start flag,
which is set with position 0. A swap therefore reaches all slices at the
same position (see Configuration).

Pipeline and latency
--------------------

The stages are listed in the Icefall-SSM interface, section Pipeline and
latency. Each macro read takes a separate stage. The address is registered
into the macro at the end of one cycle and its data is used in the next. The
fakeram views give an access time of 218 ps, and we budget 240 ps with a 10%
derate. Both figures rest on a typical-only model and are estimates.

The slice makes three reads in a row, one in each of the calendar, the state
memory and a bank. Besides the calendar data, T2 selects the committed pointer
and the threshold of the position's service from registers (a 128-way
selection) and compares the service with that of the previous position. T3 is
the single-cycle pointer loop. In one cycle it takes the state, computes the
fill and the decision, writes the new state back and forms the bank address.

A state write at the end of T3 is visible to a read registered at the next
edge. A position whose service is the same as that of the position just
before it registers its state read at the same edge as that write, and would
see the old state. The engine gives such a position the state computed for
the previous position (the bypass). Only the immediately preceding position
needs it, and this is what lets one service own adjacent positions.

Let the sequencer load position 0 of a burst at edge ``t``. Position ``j`` of
the burst is then loaded at ``t + j``, and without a wait its word would reach
the east output register seven edges later. A 32-bit word leaves the gearbox
as two halves in consecutive cycles while the words of a burst arrive one per
cycle, so word ``j`` waits ``j`` cycles behind the halves of the earlier
words.

.. list-table:: Latency of the four positions of a burst
   :header-rows: 1

   * - Position ``j``
     - Sequencer position register
     - Slice output register
     - Return register
     - Upper half at the east output register
     - Lower half
     - Latency in cycles
   * - 0
     - ``t``
     - ``t + 5``
     - ``t + 6``
     - ``t + 7``
     - ``t + 8``
     - 7 and 8
   * - 1
     - ``t + 1``
     - ``t + 6``
     - ``t + 7``
     - ``t + 9``
     - ``t + 10``
     - 8 and 9
   * - 2
     - ``t + 2``
     - ``t + 7``
     - ``t + 8``
     - ``t + 11``
     - ``t + 12``
     - 9 and 10
   * - 3
     - ``t + 3``
     - ``t + 8``
     - ``t + 9``
     - ``t + 13``
     - ``t + 14``
     - 10 and 11

The worst case is 10 cycles for the upper half and 11 for the lower half.
A 32-bit word is at the east output register only when its lower half is,
so the limit of 13 cycles counts to the lower half, and the latency must be
the same for all slices. The upper-half figure is reported beside it. It is, because all slices load the same position at
the same edge (the position bus has no register) and each return path has the
same registers (the return lanes have none inside the slices). The eight
halves of a burst leave in the eight consecutive cycles from ``t + 7`` to
``t + 14``. Longer bursts would raise the wait in the gearbox, so bursts stay
at four positions. The testbench measures the latency of each slice and
reports both halves.

Lane-indexed stations
~~~~~~~~~~~~~~~~~~~~~

The longest one-cycle bus paths have a fair but not generous margin (see
Sizes and margins). Should placed timing show that they can't close, we add
one station in each direction. A register simply added to a feedthrough lane
of the master would be passed a different number of times by the words of
different columns, and the slices would no longer agree. The stations are
therefore chosen by lane index.

On the return, each master registers only the lane that moves from index 1 to
index 2, and the top registers lanes 0 and 1 at the east end of each row. The
position then travels as four shifted copies, one for each column. A slice
takes its own position from copy 0 and passes copy ``i + 1`` on as copy ``i``.
Each master registers only the copy that moves from index 2 to index 1, and
the top registers copies 0 and 1.

.. list-table:: Stations with lane indexing
   :header-rows: 1

   * - Column
     - Return station
     - Position station
   * - 0
     - in column 2
     - in column 2
   * - 1
     - in column 3
     - in column 3
   * - 2
     - in the top, lane 1
     - in the top, copy 1
   * - 3
     - in the top, lane 0
     - in the top, copy 0

Each slice then passes one station each way, and the long paths of columns 0
and 1 are cut near the middle of the row. The worst case becomes 12 cycles
for the upper half and 13 for the lower, still within the limit and equal
for all slices. The slice ports change with it, since four copies of the
position enter a slice and three leave it. The first placement of both
levels decides between the two schemes before RTL freeze, from the placed
setup slack of each bus path at SS.

The first placement decided for the plain one-cycle buses (run place_1):
every bus path kept at least 107 ps of setup slack at SS, and after routing
at least 110 ps (run top_route_1), and 129.7 ps in the release layout (run
release_1). The stations are therefore not built, the
slice ports stay as in the interface, and the worst latency stays at 10
cycles for the upper half and 11 for the lower.

Service buffer
--------------

Each service has 16 words of buffer, 2,048 words in a slice, held in four
banks of 256 rows by 64 bits. Word ``w`` (0 to 15, the low four bits of the
pointer) of service ``s`` is placed in bank ``w[2:1]``, row ``{s, w[3]}``,
half ``w[0]``. An even word and the odd word after it share a row, and the
pairs of one service go to the four banks in turn. For service 5 this gives
the rows below.

.. list-table:: Buffer rows of service 5
   :header-rows: 1

   * - Words
     - Bank
     - Row
   * - 0 and 1
     - 0
     - 10
   * - 2 and 3
     - 1
     - 10
   * - 4 and 5
     - 2
     - 10
   * - 6 and 7
     - 3
     - 10
   * - 8 and 9
     - 0
     - 11
   * - 10 and 11
     - 1
     - 11
   * - 12 and 13
     - 2
     - 11
   * - 14 and 15
     - 3
     - 11

The banks have no write mask, so each write replaces a whole row. The
ingress holds the lower half of the open row of each service in registers.
An even word is written at once as the lower half of its row, and the odd
word after it rewrites the row from the held half. Each accepted word thus
reaches the bank in a separate write, and the last word of an odd-length
frame leaves without waiting for the next frame.

For each service the ingress keeps an accepted pointer, a committed pointer
and a write limit. A bank write waits for a cycle in which the engine does
not read that bank, so the committed pointer can trail the accepted one by a
few cycles. It advances only after the word's write, and the engine takes
the fill from it. This matters inside a burst. A row completed one to three
cycles before its service's position can still be waiting behind engine
reads of the same bank, and a fill taken from the accepted pointer would
read the row before the write and send the old word.

Space is freed two words at a time, when the engine sends the odd word of a
row. The engine then advances the service's write limit. Freeing a word on
every read would lose data. Take a service with all 16 words stored, of which
word 0 has just been sent. If that freed a place, the next word accepted
would be word 16, which belongs in the row of words 0 and 1. Being even, it
is written at once, and the row write replaces the upper half, which still
holds word 1 before it is sent. With the rule, word 16 is stored only once
word 1 has left. The store condition is given in the Icefall-SSM interface,
section Client interface.

Justification
-------------

At each position the engine sends either the next word of the position's
service or a justification word. The fill is the committed count minus the
read count. Each service has a 4-bit threshold, which configuration sets, and
a primed flag, which reset clears. A service that is not primed waits until
its fill is above its threshold, sends its first word and becomes primed. A
primed service sends a word at each of its positions while it has one. When
it finds its buffer empty it sends a justification word, counts an underrun
and drops back to not primed. The table of cases, and the bounds on which
words a position counts, are in the Icefall-SSM interface, section
Justification rule.

Clients deliver frames at their own pace, while the calendar takes words at a
fixed rate. The threshold lets a service collect a few words before it
starts, so that short gaps in the client's delivery are taken up by the
buffer and do not appear as justification in the middle of a stream. The
primed flag adds hysteresis. Without it a service whose fill hovers at the
threshold would alternate between data and justification words. With it a
running service keeps sending until the buffer runs dry, and only then
collects its threshold again. A threshold of 0 starts a service with its
first word, and the largest threshold, 15, waits for a full buffer. A full
buffer starts a service whatever its threshold: it holds 16 unsent words, or
15 while the service's read count is odd, because space is freed two words
at a time.

ODU4 mapping
------------

The assembler registers the eight return lanes. A gearbox for each slice
splits each 32-bit word into two 16-bit halves, upper half first. Each valid
ODU4 word carries one half from each slice, with the half of slice ``k`` in
bytes ``k`` (upper 8 bits) and ``k + 8`` (lower 8 bits). A multiframe holds
1,024 words of each slice and so 2,048 valid ODU4 words, and
2,048 × 128 bits every 3.2 µs is again 81.92 Gb/s.

Tributary slot ``t`` (1 to 80) belongs to slice ``(t-1) mod 8``, so each
slice has ten slots. Five valid words carry the 80 slots, 16 in each word.
Byte ``b`` of the ``i``-th word of such a group (``i`` from 0 to 4) carries
slot ``16 i + b + 1``, and because 16 is a multiple of 8 the byte always
belongs to slice ``b mod 8``. The byte placement above and the slot numbering
therefore agree.

The slot count runs on across multiframes and does not restart at
``odu_mfs``. A multiframe has 2,048 valid words, and 2,048 = 409 × 5 + 3, so
it holds 409 groups of five and three words more. Restarting the count at
each multiframe would give slots 1 to 48 one byte more per multiframe than
slots 49 to 80 (410 against 409), and the slots would run at unequal rates.
With the count running on, each slot carries 2,048 bytes in five
multiframes, which is 1.024 Gb/s, and the slot that opens a multiframe
repeats every five multiframes. ``odu_ts1`` marks each word whose byte 0
carries slot 1, so the framer can find the groups.

Configuration
-------------

Requests arrive as packets of 16-bit words. Word 0 is a header with the
opcode, slice number, calendar bank and a tag. Word 1 is the address, and a
write adds two data words, upper half first. There are seven requests:
calendar write and read, threshold write and read, slice status read,
calendar swap and top status read. Each request gets one response packet,
which is a header alone for a write or a swap and a header with two data
words for a read. The field layout, the opcodes, the status registers and
the error cases are given in the Icefall-SSM interface, section
Configuration packets. The decoder handles one request at a time, and its
ready stays low from the last word of a packet until the response has been
taken.

The decoder turns a request into one word of the request chain, with its
valid, opcode, slice number, bank, address and data. It sends the word to the
east end of each row. Each ``ssm_slice_cfg`` registers the request and passes
it west, so a request reaches column 3 one edge after it leaves the decoder
and column 0 four edges after. A slice claims a request whose slice number
equals its ``slice_id``, which the top ties for each instance. Responses
travel east on the response chain. Each node ORs its own response into the
chain from the west and registers the result, and the chain into column 0 is
tied to zero. With one request in the chains at a time there is at most one
response on them, and the OR can't merge two. Several reads in flight would
not be safe, because a response from column 0 arrives six edges after one
from column 3. The register in each slice keeps each hop of the chains
within one slice and one channel, so the chains stay off the list of long
one-cycle paths.

Inside a slice the calendars are single-port macros that the engine reads in
T1. The engine goes first, and a calendar access from the chain waits for a
cycle without a position in T1, which the gaps between bursts provide.
Thresholds are registers, so a threshold access and an engine read are served
in the same cycle.

Calendar swap
~~~~~~~~~~~~~

In normal use the active calendar runs while the standby one is written, and
a swap request then exchanges them at a multiframe start. The rules are:

* Each calendar request names its bank, and a write lands in the bank that
  it names, whichever bank is active when it arrives.
* A swap is armed only once no earlier request is still on its way to a
  slice.
* The sequencer changes the active bank at the next multiframe start. The
  bank travels with each position, so all slices change bank at position 0
  of the same multiframe.
* The swap's response follows that multiframe start, and a calendar request
  received after the swap waits until the new bank has reached all slices.

Without these rules a write and a swap could pass each other on the chain.
A write to standby word 255 of slice 0 takes four edges to reach it, while a
swap decoded one edge later could meet a multiframe start one edge after
that. Slice 0 would then read the new bank before the write had landed, and
the write would go to the wrong bank or hit the macro while the engine reads
it. Since the decoder takes one request at a time, the chains are empty
whenever a swap is decoded.

Reset and start-up
------------------

The block has one clock domain and one reset, ``rst_n``, which is
asynchronous to ``clk``. ``ssm_reset_sync`` synchronizes both edges of
``rst_n`` in two stages and drives a registered reset to the top logic and
to the ``rst_n`` pin of each slice. The reset register has one copy for the
top logic and one for each row of slices, so that each copy can be placed
near its loads. All flip-flops are reset synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. The assertion is
synchronized as well, because a ready that followed ``rst_n``
combinationally would change inside a neighbour's setup window.

``cli_ready`` and ``cfg_in_ready`` are registered, and their registers are
cleared at the same edge as the reset register (edge 2 below), one edge
before the logic behind them is reset. A word can still be accepted in the
first edges of a reset, while the logic behind the port is still running, and
it is discarded with everything else when the reset arrives. No port
accepts a transfer while the logic behind it is in reset. The edges at which
each event is seen are given in the Icefall-SSM interface, section Reset and
start-up.

.. list-table:: Register stages of the reset, counted as in the interface
   :header-rows: 1

   * - Stage
     - Assertion sampled at edge
     - Release sampled at edge
   * - Synchronizer, first stage
     - 0
     - ``r``
   * - Synchronizer, second stage
     - 1
     - ``r + 1``
   * - Reset register
     - 2
     - ``r + 2``
   * - Logic
     - 3 (in reset)
     - ``r + 3`` (running)

The minimum reset length is 4 edges. It covers the three registers that the
assertion passes on its way to the logic (two synchronizer stages and the
reset register), and one edge more for a first stage that goes metastable and
loses its first sample. The logic is then in reset before the release reaches
it. The reset is synchronous, so once it reaches the logic a single edge
clears every register with a reset, including the pipeline valids, the
handshakes and the readies. The memories are not cleared by the pulse but by
the walk described next, so the minimum length does not depend on them.

After release each slice walks all 256 words of both calendars and all 128
entries of the state memory, writing unassigned entries and the initial
state. The two calendars are written in parallel, one word of each per edge,
and the state memory during the first 128 edges. During the walk the readies
stay low and all positions count as unassigned, and the sequencer starts
its first multiframe after it. Without the walk the macros would start with
unknown contents, so a four-state simulation would show X at ``odu_just``
from the first positions. After a reset in mid-traffic a service would keep
its old read pointer while its write pointer restarts at 0, and old words
would be sent.

The readies return at ``r + 264``. The figure is the sum of three edges of
synchronizer and reset register, 256 edges of walk and five edges of margin.
The margin covers the way from a slice's ingress ready to the port registers
at the west edge and leaves a few edges spare. The top raises both readies
from its own count, so the figure is the same for all slices and both
ports.

Throughput measurement
----------------------

The block's ceiling is 81.92 Gb/s and the specification's limit is
81.9 Gb/s. In a multiframe the whole block returns 8,192 words, and the
limit needs 8,190 of them to be data, which leaves room for two justification
words per multiframe. The testbench therefore measures the payload over
whole multiframes after one warm-up multiframe, with all positions assigned,
each service's buffer primed and each client offered words at its calendar
rate. The payload is the number of data words at the ODU4 output times 32
bits, divided by the length of the window.

The warm-up is needed because the first visit of each service after reset
finds an empty buffer. The resulting 1,024 justification words, taken in a
window of ten multiframes, would give 80.9 Gb/s, which reflects start-up and
not the throughput of the block.

Buses and feedthroughs
----------------------

The top may cross a slice only on M7, which runs north-south, so the
east-west traffic of each row passes through the slices as feedthroughs of
the master. Lanes shift by one place as they cross a slice, so one master
serves all four columns. Client lanes shift down. A slice takes its own
client from lane 0 and passes lane ``i + 1`` on as lane ``i``. Return lanes
shift up. A slice's own word leaves on lane 0, and return lane ``i`` leaves
as lane ``i + 1``. Each ready runs against its lane.

.. list-table::
   :header-rows: 1

   * - Bus
     - Fields and bits
     - Width
     - Route
     - Registers
   * - Position ``pos_*``
     - valid 1, index 10, bank 1, mfs 1
     - 13
     - Sequencer to the east end of each row, then west through each slice,
       which taps it into its position register
     - none, one cycle
   * - Return ``sub_*``
     - valid 1, data 32, just 1
     - 34 per lane, 4 lanes out and 3 in
     - Slice output register east through the slices of its row to the
       assembler. The south row turns north in the channel west of the
       keep-out
     - none, one cycle
   * - Client ``cli_*``
     - valid 1, data 32, sid 7, sof 1, eof 1, ready 1
     - 43 per lane with its ready, 4 lanes in and 3 out
     - Port register at the west edge, east through the row to the ingress
       of the slice
     - port register, one cycle
   * - Request ``creq_*``
     - valid 1, opcode 4, slice 3, bank 1, address 8, data 32
     - 49
     - Decoder to the east end of each row, then west
     - one in each slice
   * - Response ``crsp_*``
     - valid 1, data 32
     - 33
     - East along each row, then to the decoder
     - one in each slice

Lanes that nothing drives are tied in the top. These are client lane 3 into
the slices of columns 1 to 3 (in the channels), the return lanes and the
response chain into column 0, and the client readies into column 3 at the
east end of each row. Outputs that nothing reads are left open.

The bus plan gives each bus its stations, layers, feedthrough route and flat
setup and hold slack.

Floorplan
---------

The slices stand in two rows of four, numbered from west to east, with
slices 0 to 3 in the north row and 4 to 7 in the south row. The north row is
placed R0 and the south row MX, so each slice turns its inner edge to the
middle channel. Rotations are not used. The channels between slices are
8 µm wide, within the limit of 12 µm. A 10 µm strip at the west edge holds
the client port registers. The east column holds the top region in the north
and the keep-out for the line-side SerDes PLL in the south-east corner, with
a 10 µm channel between the keep-out and the slices.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - First estimate
     - Rule
   * - Slice
     - about 123 × 123 µm
     - (cell area + 3,792 µm² of macros) / 0.52, with the cell area of a
       trial taken through the clock tree and hold repair
   * - Die
     - about 638 × 266 µm
     - High enough for two slices, the middle channel and a 6 µm margin at
       the north and south edges (2 × 123 + 8 + 12 = 266), and 2.4 times as
       wide as high
   * - East column
     - about 112 µm wide
     - The die width less the west strip, four slices and three channels
       (638 - 10 - 492 - 24)
   * - Keep-out
     - about 102 × 166 µm
     - About 10% of the die (17,000 µm²) at the south-east corner, across
       the east column less its 10 µm channel
   * - Top region
     - about 112 × 100 µm
     - The east column north of the keep-out, holding the sequencer,
       assembler, decoder and the ODU4 and configuration port registers

Beside its channel the east column is only about 102 µm wide, so a keep-out
of 10% must be about 166 µm high, more than the south half of the die. It
reaches about 30 µm north of the middle channel, and the lower part of the
east edge of slice 3 faces it across the channel, as does all of slice 7. No
cells and no routing on any layer go into the keep-out, and the power grid
stops at its edge.

Utilization is the area of all placed cells, taps and macros over the core
area, without fill and decap cells, and the target is 52%. The synthesized
cell area understates it, because layout adds taps, the clock tree, hold
buffers and port buffers. Each fakeram input needs about 50 ps of hold (524
inputs in a slice), and a slice has 743 signal pins. Sized from the
synthesized cell area alone, the slice would come out near 117 µm. That
leaves 3,326 µm² for cells, of which the per-service registers take
2,333 µm². The trial therefore runs through the clock tree and hold repair,
``SERVICES`` and the slice size are settled from it, and the outline is fixed
from them at RTL freeze. It does not grow afterwards.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen once both levels had been routed and the benches passed
(commit e609e3f, as the release history gives in section RTL freeze). The
sizing trial of run place_1 measured 51.60% on a slice of 126.144 x
126.36 µm (the rule asked for 125.82 µm of height, and one row pair was
kept as margin), and the routed slice measured 51.85% (run
slice_route_1). The outline follows from that slice.

.. list-table:: Outline at RTL freeze (runs place_1 and top_route_1)
   :header-rows: 1

   * - Item
     - Size
   * - Slice
     - 126.144 x 126.36 µm, 15,940 µm²
   * - Die
     - 654.480 x 272.700 µm, 178,477 µm², 2.40:1
   * - Slice columns (x)
     - 10.032, 144.144, 278.304 and 412.464 µm
   * - Rows (y)
     - south row 6.000 µm (MX), north row 140.400 µm (R0)
   * - Channels between slices
     - 7.968 to 8.040 µm (the slices snap to the pin tracks)
   * - West strip
     - x 0 to 10.032 µm
   * - Keep-out
     - x 548.608 to 654.480 µm, y 0 to 168.480 µm (9.99% of the die)
   * - Channel beside the keep-out
     - 10.0 µm
   * - Top region
     - x 548.608 to 653.940 µm, y 170.480 to 272.160 µm

The die area of 178,477 µm² and the slice area of 15,940 µm² stand as goals
in the sign-off configurations, and the outline never grows.

Pins
~~~~

Slice pins sit on the edge that the data flow uses. Lane ``i`` in and lane
``i`` out sit at the same height on both edges, so that neighbours line up
across the channel. East and west pins are on the horizontal layers M4 and
M6.

.. list-table:: Slice pins by edge (master in R0)
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Client lanes in with their readies, return lanes in, position out,
       requests out, responses in
   * - East
     - Client lanes out with their readies, return lanes out, position in,
       requests in, responses out
   * - Inner (south)
     - ``clk``, ``rst_n``, ``scan_en``, ``slice_id``
   * - Outer (north)
     - ``scan_in``, ``scan_out``

At the top the eight client ports are on the west edge in slice order from
north to south. The ODU4 output is on the east edge north of the keep-out,
and the configuration channel is on the north edge above the top region.
``clk``, ``rst_n`` and ``scan_en`` enter on the north edge over the channel
between columns 1 and 2. The scan ports are on the north edge west of the
middle and on the south edge west of the keep-out.

Macros
~~~~~~

Inside a slice the macros line the outer edge. All their signal pins are on
M4 along one long side, and they stand in facing pairs with the pins turned
to a common channel, MY on the west of a pair and R0 on the east. The pairs
are banks 0 and 1, banks 2 and 3, and the two calendars. The state memory
has no partner and turns its pins toward the engine. Along the outer edge
the seven macros take 92 µm of the 123 µm, which leaves about 31 µm for the
pair channels and the gaps between pairs. The engine, the ingress and the
feedthroughs fill the inner part of the slice.

Layers
~~~~~~

Slices route signals and supplies on M1 to M6. The top routes signals on M1
to M7 and crosses slices on M7 alone. M8 and M9 carry power.

Clocking
--------

There are no asynchronous clocks, and configuration runs on ``clk``. The top
clock tree starts at the ``clk`` pin on the north edge, runs down the channel
between columns 1 and 2 to a trunk in the middle channel and taps each
slice's ``clk`` pin at the centre of its inner edge. Branches from the trunk
serve the west strip and the top region. Inside each slice a separate tree
starts at that pin.

Registers in the top and in a slice that share a bus must see the clock at
nearly the same time. The top tree therefore reaches each slice pin earlier
than the top registers by the slice's insertion delay. That delay is measured
from the pin to the slice registers on the slice layout and is given to the
top's tree as the latency of the pin. The top's port registers at the
west strip, the ODU4 output and the configuration channel must stay within
30 ps of their mean arrival.

Clock gates use ``ssm_clock_gate``, and gates that synthesis infers use the
same kit cell. Their test enable is tied to ``scan_en``, so gated registers
shift in ``shift`` mode. ``scan_en`` is buffered as a tree, like a clock.

Power grid and IR drop
----------------------

The slice grid has M1 rails with M2 rails over them, and straps on M5 (at
2.7 µm) and M6, with M5 straps laid across the M4 supply pins of each macro.
The M2 rails carry more than half of the rail current and give the grid's
vias an M2 end cap, which the kit's V1 spacing rule needs beside the scan
flops (run slice_fix_1). The slice supply pins are on M6. The top runs its
grid on M8 and M9 and steps down through M7 to the slice supply pins and to
the top cells in the channels and the top region. Each slice column gets a
pair of M7 straps centred on the slice's pins. The grid is fed at bump pads
on M9, 50 µm apart or less on each rail and none over the keep-out, and each
bump feeds every M9 strap of its rail under its 16 µm pad. The plan asked
for denser M8 and M9 straps beside the keep-out, where slices 3 and 7 are
fed from one side only. At 1.6 µm the wide-metal spacing of 1.0 µm allows
no pitch below 5.2 µm, so the straps run at 5.4 µm over the whole core
instead, the density first planned for that band (run top_ir_1).

The macros are budgeted as accessed every cycle, at 3.0 mW for each
256x64 bank, 2.0 mW for each calendar and 2.5 mW for the state memory. That
is 18.5 mW in a slice and 148 mW in the block, or about 1.2 W/mm² over eight
slices of 123 µm before any logic.

The static IR drop may be at most 3% on each rail, and the drops of the two
levels add. We give 0.5% to the slice and 2.5% to the top. The top carries
all the current from the bumps down through M9, M8 and M7 to the slice pins,
while a slice grid of M5 and M6 straps spans one slice only and drops far
less.

Bumps of each rail stand on a square grid of 50 µm, the ground grid half a
pitch east of the power grid, and none lies over the keep-out. The bump's
pad is 16 µm square and sits on M9, so it touches every M9 strap of its
rail that runs under it, along the whole 16 µm. The drop analysis therefore
takes a bump as feed points along each of those straps, one for every strap
width (ten points a strap, three straps under most pads), and
``flow/top/pdn.tcl`` writes them into the sign-off configuration at the
floorplan stage. A single point at the pad's centre would push the whole
bump current into one strap width of M9, which is thin (0.4 ohm a square),
and overstate the drop near each bump. On the earlier grid (M8 and M9 at
10.8 µm) that one-point model read 3.76% on VDD and 4.09% on VSS (run
signoff_top_1), and points along the pad read 3.02% on VDD on the same
grid. With M8 and M9 at 5.4 µm the pad model read 2.16% and 2.30%, and with
the M7 pairs on the slice pins 1.25% and 1.39% (run top_ir_1). The slice
itself adds 0.396% and 0.374%, so the block stays under 1.8% on each rail
against 3%.

Threshold voltage mix
---------------------

Cells are LVT. SLVT is used only where a path needs it and never for more
than 35% of the cells of a level. RVT cells are not used.

Scan
----

Scan is full, with four chains in each slice and four in the top, 36 in all.
No chain holds more than 2,000 flip-flops, so a slice can hold at most 8,000.
The top brings all chains out, the top chains first and then four for each
slice in slice order, as listed in the Icefall-SSM interface, section Top
ports. The chains of a slice are stitched by placement and end at its outer
edge. In ``shift`` mode the clock runs at 100 MHz.

The top's chains follow its floorplan rather than a common length. Chains 0
and 1 take the client ports' registers in the west strip, north and south of
the middle channel, and enter from the north and south edges there. Chains 2
and 3 take the sequencer, decoder, assembler and reset registers of the top
region and enter from the south edge west of the keep-out. In run
top_route_1 the chains held 340, 340, 812 and 811 flip-flops. Balancing them
at about 576 would run chains 0 and 1 across the slice columns into the top
region and lengthen the scan wiring, for no gain in test time. All 36
chains shift together, so one load takes as many cycles as the longest chain
of the block, which is a slice chain of 1,833 flip-flops (18.3 µs at
100 MHz). The top's longest chain, 812, is less than half of that.

Sizes and margins
-----------------

Macro area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - In a slice
     - Area (µm²)
   * - ``fakeram_256x64``
     - 16.72 × 42
     - 4
     - 2,809
   * - ``fakeram7_256x32``
     - 8.36 × 42
     - 2
     - 702
   * - ``fakeregfile_128x64``
     - 8.36 × 33.6
     - 1
     - 281
   * - Total
     -
     - 7
     - 3,792

Per-service registers
~~~~~~~~~~~~~~~~~~~~~

The registers kept for each service are the part of the slice that scales
with ``SERVICES``. The pointers have five bits to tell a full buffer of 16
words from an empty one. The write limit moves two words at a time and needs
four.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Bits per service
   * - Accepted pointer
     - ``ssm_ingress``
     - 5
   * - Committed pointer
     - ``ssm_ingress``
     - 5
   * - Held lower half
     - ``ssm_ingress``
     - 32
   * - Write limit
     - ``ssm_ingress``
     - 4
   * - Threshold
     - ``ssm_engine``
     - 4
   * - Total
     -
     - 50

At 128 services this is 6,400 flip-flops, which take 2,333 µm² as scan
flip-flops of 0.3645 µm² (``SDFHx1_ASAP7_75t_L``). Against the 8,000 that
four chains allow, that leaves 1,600 for the pipeline, the configuration
node, the counters and the walk.

Slice pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - Position in and out
     - 26
   * - Client lanes, 4 in and 3 out with their readies
     - 301
   * - Return lanes, 3 in and 4 out
     - 238
   * - Request chain in and out
     - 98
   * - Response chain in and out
     - 66
   * - Clock, reset, scan enable, slice number and scan chains
     - 14
   * - Total
     - 743

Longest one-cycle path
~~~~~~~~~~~~~~~~~~~~~~

The longest one-cycle path is the return of slice 4, the west end of the
south row. Its word runs east through the feedthroughs of slices 5 to 7 and
then north in the channel west of the keep-out to the assembler, about
620 µm with repeaters. Repeated wire in this kit costs about 45 ps per 100 µm
on M7 and 55 to 77 ps per 100 µm on M4 to M6 at SS. Inside the slices the
lane runs on M4 to M6, and we take the whole length at that rate. A part on
M7 in the channel only shortens the path.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ps)
   * - Wire, 620 µm at 55 to 77 ps per 100 µm
     - 341 to 477
   * - Flip-flops, end gates, 5% OCV and 28 ps of uncertainty
     - about 225
   * - Path
     - 565 to 700
   * - Slack in 941 ps
     - 240 to 375

This is enough but not generous, which is why the lane-indexed stations are
designed in advance.

Slice port budgets
------------------

Every bus between the slices and the top is a one-cycle path, so each must
fit in 913 ps, the 941 ps period less 28 ps of setup uncertainty. One slice
master serves all four columns, so each budget is set for the column where
its path is longest, and every feedthrough gets at most 150 ps from pin to
pin. Port delays count from the mean clock arrival at the slice's registers,
and every minimum delay is 0. A feedthrough enters on one edge and leaves on
the other without a register, so its input and output delays add up to
913 - 150 = 763 ps.

.. list-table::
   :header-rows: 1

   * - Bus
     - Longest case
     - Outside the slice (ps)
     - Port delays (ps)
     - Inside the slice (ps)
   * - Position
     - Sequencer register to the position register of column 0, through
       columns 3 to 1
     - 200 in the top (register, wire to the row's east end, channels) plus
       3 x 150
     - ``pos_in`` 650, ``pos_out`` 113
     - 263, ``pos_in`` to the position register
   * - Return
     - Output register of column 0 to the return register in the
       assembler, through columns 1 to 3
     - 3 x 150 plus 153 in the top (channels, wire to the assembler, setup)
     - ``sub_out`` 603, ``sub_in`` 160
     - 310, output register to ``sub_out``
   * - Client
     - Port register in the west strip to the ingress of column 3, through
       columns 0 to 2
     - 110 for the port register and its wire plus 3 x 150
     - ``cli_in`` 560, ``cli_out`` 203
     - 353, ``cli_in`` to the ingress
   * - Client ready
     - Ingress of column 3 to the skid buffer in the west strip, through
       columns 2 to 0
     - 3 x 150 plus 60 for the wire and setup at the port
     - ``cli_in_ready`` 510, ``cli_out_ready`` 253
     - 403, ingress to ``cli_in_ready``
   * - Configuration
     - Chain register of one slice to that of its neighbour
     - the neighbour's half and the 8 um channel
     - ``creq_*`` and ``crsp_*`` 465 each way
     - 448 on each side, 17 for the channel
   * - Reset
     - Registered reset in the top, buffered to every slice
     - 500
     - ``rst_n`` 500
     - 413

The slice number is tied in the top and only meets a request in the slice's
own compare, so it takes the request's 465 ps. The scan ports carry nothing
in functional mode and get 520 ps each way, the top's 470 ps plus 50 ps of
wire in the top. In scan shift every port gets 4.0 ns each way of the 10 ns
period. Every slice port is loaded with 3 fF, since it meets a neighbour's
port buffer across a channel of 8 um or less.

For example, the position for column 0 leaves the sequencer's register and
takes up to 200 ps to reach the east pin of column 3. It crosses columns 3,
2 and 1 in 450 ps, so it arrives at ``pos_in`` of column 0 at 650 ps and has
263 ps left to reach the position register. A budget of 120 ps a
feedthrough was tried first, but a port buffer and its load take about 70
ps of it before any wire, which leaves too little for 123 um.

Planned sizes
-------------

The first synthesis of the slice at ``SERVICES`` = 128 gave 19,060 cells
(7,089 flip-flops, 146 clock gates, 2.1% SLVT), and the top gave 5,653
cells besides the eight slices. The slice grows by about 126 cells a service
(10,922 at 64, 14,770 at 96, 16,911 at 112), so the 24,000 cells of the
first estimate would need about 168 services. ``SERVICES`` therefore stays
at 128, the largest accepted value, and the planned sizes are corrected
instead of padding the design: about 19,000 cells a slice, 5,700 in the top
and 158,000 in the block, of which 7,300 flip-flops a slice stay under the
8,000 that four chains of 2,000 allow. The figures come from synthesis at
the slow corner with registers kept.

Power
-----

Power is measured by the sign-off command at TT on the final netlist with
its extracted parasitics, with the activity of the workload run of each
bench. From the power baseline on, each level counts only a window of
steady traffic: one whole multiframe (3,400 cycles) that starts at the
edge where position 0 is sent, after the reset walk, the configuration and
the priming of the buffers. The workload runs print its edges as
``window_start_ns`` and ``window_end_ns``, and ``[power]`` of both levels
takes them. The slice's window carries 1,024 data words of 128 services in
1,024 positions, one word per 3.32 cycles, which is the average the
multiframe gives (section Multiframe and sequencer). The top's window
carries the same in every slice (8,192 words). Releases 1.2 and 1.3 were
measured over the whole workload run, and ``make signoff`` still gives that
figure beside the window (``signoff/LEVEL_whole_run.toml``).

.. list-table:: Power of the baseline (run baseline_3)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Window
     - 49.36 mW
     - 399.70 mW
   * - Whole workload run
     - 49.45 mW
     - 399.30 mW
   * - Release 1.3, whole run (release_8)
     - 48.93 mW
     - 395.13 mW

The top counts each slice at the slice's own figure, so eight slices make
up 394.90 mW of the top's 399.70 mW, and the top's own logic draws 4.80 mW.
``make power-study`` reads the power report, each instance's power and the
annotated activity of both levels, with the worst slack through each cell
from a timing session at SS, and writes ``build/power_study/LEVEL.txt``.
The figures below come from it, in the window, and the tables of run
baseline_3 are kept in ``doc/power``, those of release 1.4 in
``doc/power/release_1.4``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The memories dominate. The kit's memory Liberty charges 1.345 pJ on every
clock edge whatever the chip and write enables are, so each clock pin draws
2.86 mW at 1.0625 GHz, and the Liberty already counts every macro as
accessed in every cycle. The locked limits then add the specification's
budget (``power.macro_mw``: 3.0, 2.0 and 2.5 mW) to each macro on top of its
Liberty power. The seven macros of a slice thus count 42.28 mW, of which
23.78 mW is Liberty and 18.5 mW the budget, against the 18.5 mW that
section Power grid and IR drop plans for.

.. list-table:: Slice power by class, in the window (run baseline_3)
   :header-rows: 1

   * - Class
     - Power
     - Share
   * - Clock tree (buffers, inverters and clock gates)
     - 2.03 mW
     - 4.1%
   * - Sequential
     - 3.19 mW
     - 6.5%
   * - Combinational
     - 1.87 mW
     - 3.8%
   * - Memories, by their Liberty
     - 23.78 mW
     - 48.2%
   * - Memories, the budget that the limits add
     - 18.50 mW
     - 37.5%
   * - Total (leakage 0.96 mW of it)
     - 49.36 mW
     - 100%

By unit, the buffer draws 12.25 mW, the engine 6.45 mW and the
calendar 6.05 mW, almost all of it in their macros. The ingress draws
4.89 mW, which is most of the logic's power: 1,825 of its flops are
clocked in every cycle and change in fewer than 2% of them. They are the
``accepted``, ``committed`` and ``limit`` registers of each service (1,792
flops), and their clock pins and clock wiring draw about 2.9 mW. Every
other unit draws under 0.5 mW. Cells that synthesis flattened are given to
the units that read their outputs, in proportion to the loads, which
places 7.8% of the power by rule and leaves none unplaced.

The clock tree's buffers draw 1.96 mW and the 146 clock gates 0.06 mW.
The flops' clock pins draw about 2.7 mW (an estimate, from each flip-flop
type's energy per cycle with its other pins still). 5,304 of the slice's
7,362 flops (72%) sit behind a clock gate. The gates of the per-service
held words open in 0.1% of the cycles on average, those of the eight
ingress entries in 3.6%, the input gate in 28.9%, and the threshold and
configuration gates not at all in the window. Leakage is 0.96 mW, 94% of
it in the macros. Of the cells, LVT (92%) leaks 36 uW and SLVT (8%) 22 uW.
515 cells sit above the smallest drive of their function on paths with more
than 100 ps of setup slack at SS, mostly inverters and buffers that repair
added, but sizing them down would save about 0.007 mW.

At the top, the logic outside the slices draws 4.80 mW in the window.
1,192 of its 2,313 flops (52%) are gated, all in the assembler, with
enables high in 7.5% of the cycles for the slot gates and 30% for the
return gate. 639 ungated flops hold their value in 98% of the cycles or
more, mostly the client skid words (8 x 41) and the configuration decoder
(198), and draw about 1.06 mW of clock power. The top's logic sits below 1%
of its power, since the slices count 98.8%.

Levers
~~~~~~

The savings are estimates from the study's tables of run baseline_3, for one
slice unless stated. None has been built or verified.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Lever
     - Saving
     - Timing
     - Area
     - Verification
   * - Gate each memory clock with its access enable (an ICG in each
       memory wrapper)
     - 18.6 mW a slice (38%), 149 mW in the block: 2.856 mW a clock pin
       times the share of cycles in which its enable is low (0.70 to 1.00)
     - The enable reaches the gate half a cycle earlier than the memory
       input. The calendar's enable has 67 ps at its worst pin, and the
       memory inputs need hold repair again
     - Eight ICGx1 a slice, about 2.1 um2 (utilization 51.97% against 52%)
     - The memory model ignores a clock without enable, so benches see no
       change. A gate stuck on only costs power, which the mutant rules
       replace by proof. Equivalence needs the gates mapped as clock
       gates. The saving exists in the kit's model, and a real memory may
       draw little clock energy when disabled
   * - Clock gates over the ingress's per-service registers, one for each
       16 services
     - About 2.6 mW a slice (5%), 20 mW in the block: 2.89 mW of clock
       power on 1,792 flops, of which each group of 16 services needs the
       clock in about 11% of the cycles
     - The enable joins a path from the client input; it must include the
       reset
     - Eight ICGx1, about 2.1 um2
     - An RTL change in ``ssm_ingress``; the benches and equivalence
       cover it, and the new enables are control mutants
   * - One clock gate per service for those registers
     - About 2.8 mW a slice
     - As above
     - 128 gates, 33.6 um2, utilization 52.19%, over the specification's
       52%
     - As above
   * - Top: clock gates over the decoder's and the client skid words'
       holding registers
     - About 1.0 mW in the block (0.25%), of the 1.06 mW that they draw
     - Small
     - About 14 gates
     - RTL change at the top
   * - Size down cells with more than 100 ps of slack
     - 0.007 mW
     - Eats slack that hold and port budgets now use
     - Frees 14 um2
     - Equivalence only
   * - SLVT to LVT where slack allows
     - Under 0.02 mW (SLVT leaks 22 uW in all)
     - Up to the slack of each path
     - None
     - Equivalence only
   * - Drop the memory budget that the limits add to the Liberty power
     - 18.5 mW a slice, 148 mW in the block, in the counted figure only
     - None
     - None
     - Not ours to take: ``power.macro_mw`` is the specification's limit,
       and the lock holds it

With the first two levers the slice would count about 28 mW in the window,
of which 18.5 mW is the memory budget of the limits. Every other lever
saves less than 1% of the slice.

Release 1.1
-----------

Release 1.1 changes two things that software sees at the configuration
port. The slice status counters clear on read, so each read returns the
events since the read before it, and top status register 1 returns the
design revision, ``0x0000_0101``. Everything else behaves as in release 1.0.
The Icefall-SSM interface gives the exact edges in section Status counters
and the revision in section Configuration packets.

In the slice, the configuration node turns a claimed read of status register
0, 1 or 2 into a clear of that register's two counters, in the cycle in which
it holds the request. At the next edge the response register takes the old
counts, and each counter is loaded with its event of that edge instead of
adding it, so an event at the clearing edge starts the new count. In the
top, the decoder returns the revision as a constant. No port and no latency
changes.

Release 1.1 was built as an ECO on the frozen 1.0 design, and this section
describes it as it stands at its release commit, 80306e8. Since release 1.2
the main sources carry the change (section Release 1.2), and the patches,
change lists and ECO sign-off configurations named here are found in that
commit only. The ECO stage itself stays in the flow for the next change.

At 1.1 the 1.0 RTL, benches and reference models stayed as released, so make
could still rebuild the 1.0 databases from them. The changes were patches in
``eco/``: one for the RTL, one for the reference models and one for the
benches. Make applied them to a copy of the 1.0 sources in the order of
their file names, and since they touch different files the order does not
matter. Each level then got one ECO stage, which starts from that level's
1.0 final database, places only the changed logic and hands on to the 1.0
steps that follow. Each level had a sign-off configuration of its own for
1.1, with the same limits as 1.0 and a table of what the ECO must keep from
the 1.0 layout.

The ECO stage of a level works on that level's 1.0 final database, in five
steps.

#. The registers whose next state the change alters were named in
   ``eco/ssm_slice.changes`` and ``eco/icefall_ssm.changes``: the 80
   status-counter bits of the slice and two read-data bits of the top
   decoder. No register is added, since the clear is decoded from the
   request fields that the node already holds and the revision is a
   constant.
#. ``scripts/eco_cones.py`` copies the fan-in cone of each of those
   registers from the netlist of the patched RTL. The copy stops wherever
   the equivalence checker proves that a net of the old layout carries the
   same function, so unchanged logic is read from the layout and not built
   twice, and it never stops on an input port's own net, so the ports keep
   their load. Random simulation of both netlists fails the step if any
   other register, memory input or output port behaves differently, which
   would mean the list is short. The sign-off command's equivalence check
   then proves the final netlist equal to the patched synthesis.
#. The new cells are placed next to what they connect to, with every 1.0
   cell fixed, and the 1.0 logic that nothing reads any more is swept.
   Fill comes out first and goes back in at the finish step.
#. The nets whose pins changed are routed again, and the new logic is
   repaired on the extracted layout in two rounds. The first sizes new
   cells and adds buffers with every 1.0 cell held. The second may only add
   buffers, which takes new loads off 1.0 drivers. Hold is repaired only
   where it misses, so 1.0 paths get no new padding.
#. The 1.0 finish, view, GDS and hand-off steps follow unchanged, in the
   1.1 build tree.

The slice's clear reaches 80 registers spread over the slice from the slice
number, which has a 465 ps input budget, so the patch writes each counter as
two counts made ahead and a late select by the clear. Written with the
clear in the counter's enable, the same change missed setup by 135.5 ps
after routing.

.. list-table:: ECO figures, sign-off of release 1.1 (run release_4)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Cells added, removed
     - 280, 158
     - 13, 4
   * - Cells moved or resized
     - 0
     - 0
   * - Nets rerouted
     - 761
     - 59
   * - Setup and hold at sign-off
     - +34.3 ps and +7.9 ps (1.0: +52.2 ps and +7.9 ps)
     - +19.6 ps and +8.6 ps (1.0: +20.2 ps and +8.6 ps)

The top's patch needed no repair: its 13 cells decode the revision into two
bits of the read data, and 4 cells of the old decode of those bits fall dead.

Release 1.2
-----------

Release 1.2 is a new base layout of both levels with the function of
release 1.1. The 1.0 and 1.1 layouts hold no spare cells, so any later fix
would again need new base layers, as the 1.1 ECO did. Release 1.2 lays both
levels out again from synthesis with islands of spare cells, so that a fix
found after tape-out can be made in metal alone. The pins, outline,
keep-out, floorplan, power grid and bumps are those of 1.1, and the levels
keep their names and limits.

Sources
~~~~~~~

The three 1.1 patches are folded into the main sources (commit 0f2e8e4).
``rtl/``, ``tb/`` and ``model/`` are the 1.0 files with ``eco/model.patch``,
``eco/rtl.patch`` and ``eco/tb.patch`` applied by ``patch -p1`` in that
order, and they equal the 1.1 sources byte for byte. The sign-off lock holds
these files, so the RTL, benches and models of 1.2 are those of 1.1. The 1.1
bench runs moved from the ECO design files into the main ones. The slice's
configuration run is now ``+test=config,clear``, and the top gained the
clear and revision runs. The revision register still reads ``0x0000_0101``,
because the function is that of 1.1.

``make signoff`` builds and signs off 1.2 alone. It does not rebuild 1.0 and
does not run the ECO stage, which stays in the flow for the next change and
finds ``eco/`` empty until then.

Spare islands
~~~~~~~~~~~~~

An island contains the twelve cells below, all LVT, which take 1.18 µm².
Every master is one that the flow may use anyway, so nothing on the
don't-use list is placed.

.. list-table:: Contents of one island
   :header-rows: 1

   * - Kind
     - Master (``_ASAP7_75t_L``)
     - Cells
     - Row
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - upper
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - upper
   * - ``inv``
     - ``INVx1``
     - 2
     - upper
   * - ``buf``
     - ``BUFx2``
     - 1
     - upper
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     - upper
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - lower
   * - ``oai22``
     - ``OAI22x1``
     - 1
     - lower
   * - ``dff``
     - ``DFFHQNx1``
     - 1
     - lower
   * - ``tielo``
     - ``TIELOx1``
     - 1
     - lower

Every gate input and the flop's D are on the island's tie-low net, which
the ``TIELOx1`` drives, and every output is left open. The tie-high cell is
there for a fix that needs a constant 1. The gates and the tie net are
``dont_touch``, so that repair neither sizes nor buffers them.

The flop is connected differently. Its clock pin goes on ``clk`` before the
clock tree is built, so the tree builder balances it like any other
register, it stays timed, and a fix that uses it needs no clock wiring. It
is not ``dont_touch``, because the tree builder refuses such a flop, and the
flow may therefore size it within the ``DFFHQN`` family. The plan first tied
its clock low, but an unclocked register stops the design check of every
stage and fails the scan and skew scripts (Icefall-SSM design review, row
1.2-S1). The flop is not a scan flop and is on no chain. The floorplan
check's chain cover and the scan bench writer leave out a spare flop only
while its D is on its island's tie-low and its QN is open, and print how
many they left out. Any other plain flop still fails them. A used spare
flop behind its island's AOI22, wired as a scan multiplexer on ``scan_en``,
is traced as a chain member that passes its data unchanged (section
Release 1.3).

Spares are named ``spare_iNN_KIND_N``, with the island number from 01, the
kind from the table and the copy within the island (``spare_i07_nand2_1``).
The tie net of island 7 is ``spare_i07_lo``. The next change, its sign-off
``[frozen]`` list and the hand-off table find the spares by these names.

The islands are created on the globally placed cells, after the slice's
scan chains are stitched, and detailed placement legalizes them together
with the logic. From then on they are fixed. Each island takes two rows at
its centre, 2.322 µm of the lower row and 2.052 µm of the upper one. A
centre that falls on a macro, within 2 µm of one or on a hard placement
blockage stops the stage, because the planned count must hold. The
placement stage writes ``spare_plan.csv`` with each island's centre and box,
which is the span of its two rows widened by 3 µm on every side. The spare
check holds every spare to its island's box.

.. list-table:: Islands of each level
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Centres (µm)
   * - ``ssm_slice``
     - 32
     - 384 (3,072 in the eight copies)
     - A grid of 8 columns by 4 rows, x at 10.0, 25.14, 40.29, 55.43,
       70.57, 85.71, 100.86 and 116.0, y at 9, 29, 49 and 69, in the master
       as laid out (R0)
   * - ``icefall_ssm``
     - 10
     - 120
     - Six on a grid over the top region, x at 560, 590 and 620, y at 190
       and 230. Four in the west strip, one at the centroid of the cells of
       each pair of client ports (0 and 1, 2 and 3, 4 and 5, 6 and 7)

In the slice the islands stand in the cell area south of the macro row,
about 15 µm apart east to west and 20 µm north to south. The outer columns
stand 9 µm inside the core, clear of the port registers at the side pins,
and the top row stands 14 µm below the macro halos. At the top, the six
islands of the grid stand among the registers of the decoder, sequencer and
assembler, and the four in the west strip among the client ports. These are
the registers that a fix is likeliest to touch.

Utilization counts the spares like any other placed cell. The 32 islands
add 37.8 µm² to the slice, 0.24% of its core of 15,520 µm². In the trials
the slice measured 50.91% at placement and 51.95% at finish, before the
hold-buffer recovery below was added. The release run measured
51.94% against the target of 52%.

No decap cells
~~~~~~~~~~~~~~

Neither level places decap cells. The kit's decap cells are LEF spacers with
M1 obstructions and no Liberty view, so neither their benefit nor their
leakage can be shown. Placed after routing, as fill is, they can also break
the spacing to the wires. Fill uses the kit's fill cells alone.

Hold-buffer recovery
~~~~~~~~~~~~~~~~~~~~

Both route stages take out hold buffers that later setup repair has made
surplus. Hold repair pads short paths on estimated wires, and the route
stage's setup repair may then buffer the same paths. A hold buffer can thus
end up with far more hold slack than it provides, while its delay still
counts against setup.

After the last hold repair of the route stage, on global-route estimates,
every hold buffer on a path with less than 40 ps of setup slack is a
candidate, worst setup first. A candidate is removed when its hold slack,
less its own delay and a guard of 3 ps, still meets the stage's hold margin
in both the functional and the shift mode. The margin is 8 ps in the slice
and 5 ps at the top. The timing is updated after each removal, before the
next candidate is judged.

We added the step for two paths of the trial layouts. At the top, the flat
functional setup path from ``cfg_in_valid`` into the decoder's header
registers had fallen to +3.7 ps. Of its 290 ps inside the top, 77 ps were
three hold buffers with 34 to 37 ps of hold slack at FF in both modes. In
the slice, the path from ``slice_id`` into the chip enables of the
calendars carried two hold buffers with 32.5 ps of hold slack at FF in both
modes.

.. list-table:: Recovery at the top alone, trial on the 1.2 layouts
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - Hold buffers removed
     - 
     - 4 of 30 candidates
   * - Top functional setup at SS
     - +16.2 ps
     - +46.8 ps
   * - Flat functional setup at SS (1.1: +11.0 ps)
     - +3.7 ps
     - +33.6 ps
   * - Top and flat hold at FF
     - 
     - +8.4 ps

In the release run the route stages removed
5 hold buffers in the slice and
15 at the top (figure
``hold_buffers_recovered`` of each route stage).

Spare check
~~~~~~~~~~~

``scripts/spare_check.py`` reads a level's DEF and its placement's
``spare_plan.csv``, and fails on any of these faults:

* a spare that is missing, unplaced or of another master (the flop may
  differ in drive within ``DFFHQN``), or whose centre lies off its island's
  box
* an island with other than twelve cells, or a plan with another number of
  islands than the level's 32 or 10
* a spare input that is floating or on any net but its island's tie-low,
  and a tie-low that drives anything but its island's spare inputs
* a spare output with a load
* a spare flop whose clock is not on the ``clk`` tree

With a used-spare list (``--used``, the lists ``eco/LEVEL.spares`` of
release 1.3), a listed gate or flop must instead have every input on a net
with exactly one driver and every output loaded, a listed tie cell must
drive a load, and a listed name must be a spare of the layout. A spare on
the list that is still tied and open fails, as does a spare off the list
that drives a load. ``make spare-check-eco`` runs the check so on the 1.3
layouts.

``make spare-check`` runs both levels, on the placed layouts in CI
(``STAGE=place``, where the flops are still on the net of the ``clk`` port)
and on the final ones in ``make signoff``. ``make spare-tables`` writes the
hand-off tables from the final layouts, and only after the check passes.
``make spare-check-bad`` gives the check bad inputs made from the slice's
layout and plan (a spare missing, a spare moved, an input off the tie-low,
an output with a load, a flop clocked from another net and a plan one
island short; with a used list, a used spare left tied, a free spare
connected, a listed name that is no spare, a used input floating and one on
an undriven net), and wants the exact line of each.

Records of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current sources no longer build release 1.0 or 1.1, because they carry
the 1.1 change and the flow makes no ECO. Before the fold (commit 65e8402), the
hashes of the 1.1 views of both levels (synthesized and final netlists, LEF
and GDS) went into ``signoff/release_1.1.sha256``, beside the list of 1.0,
and the pin-order tables of both levels into ``signoff/pin_orders_1.1``, all
from the clean-clone build of run release_4. The shape of every pin and
summaries of the 1.1 Liberty views (``signoff/liberty_1.1``) were written
later from the same build. ``make pin-orders-kept`` holds the 1.2 pins to
those tables, and ``make liberty-compare`` holds the 1.2 views to those
summaries pin by pin and lists the arcs that moved.

An earlier release is rebuilt from its release commit on a clone with no
lock folder beside it. The lock now holds the 1.2 sources, so its check
would fail every level of an earlier release, and it does not apply there.
Run rebuild_1 rebuilt 1.0 and 1.1 in this way from commit 80306e8 and found
the eight views of each release equal to their lists. The Icefall-SSM
release history gives the commands in section Rebuilding earlier releases.

Release 1.3
-----------

Release 1.3 adds an underrun alarm that software can poll and raises the
minor revision. Two registers change at the configuration port, and nothing
else changes at the ports of either level.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - Slice status 4, bit 0
     - 0 (register 4 reads zero)
     - ``underrun_alarm``
   * - Top status 1
     - ``0x0000_0101``
     - ``0x0000_0102``

Every underrun event sets the alarm at the edge that counts it in
``underruns``, which is ``t + 5`` of its position. A read of slice status
register 4 returns the alarm and clears it at the edge that takes its
value, the clearing edge of section Status counters of the Icefall-SSM
interface, and an underrun at that edge sets it again. The interface gives
the edges with an example. Reads of registers 1 and 4 are independent. A
read of register 1 returns and clears ``underruns`` but leaves the alarm
set, and a read of register 4 leaves every counter. A monitor can thus poll
register 4 as often as it likes without taking counts from the software
that collects statistics from register 1. Register 3 still holds constants
and clears nothing, and registers above 4 still read zero and clear nothing.

We put the alarm in a register of its own because register 3 is the
slice's identity. Software reads it to find ``SERVICES`` and the slice
number, and the top testbench reads it at start-up for the same reason. The
first plan placed the alarm in bit 15 of register 3 and cleared it by a read
of register 3. After an underrun, an identity read of slice 5 would then
have returned ``0x0080_8005`` instead of ``0x0080_0005``, and the same read
would have cleared the alarm, so a poller could miss the underrun. Register
4 read zero and cleared nothing up to release 1.2, so no earlier use of it
changes meaning.

Reset clears the alarm together with the counters, so the first read of
register 4 after ready time returns 0. The alarm register has no reset pin,
because the spare flop that holds it in the layout has none. The slice's
reset is synchronous anyway, so the RTL writes it into the next state
(``rst_n & (underrun | (alarm & !clear))``), and the register behaves at
every edge as a register with a synchronous reset would.

In the top, the revision is a constant of the configuration decoder, which
returns ``0x0000_0102`` for a read of top status register 1.

At the release commit the main sources stay those of release 1.2, which
the sign-off lock then held, so make can still rebuild the 1.2 databases
there. Main has since folded the patches in (section The power baseline
before release 1.4). The change is three patches in
``eco/`` (RTL, reference models and benches), which ``make eco-source``
applies to a copy of the sources, as at release 1.1. The slice bench run
``test=config,clear,alarm`` places one underrun at each edge from two before
to two after the clearing edge of a read of register 4. Between an underrun
and the read that must still find the alarm set, it reads registers 0 to 3
and 5 to 255, register 4 of another slice, and a threshold and a calendar
word at address 4. It also resets the slice with the alarm set, at chosen
edges around an underrun and in mid-traffic, and reads register 4 in the
first cycle after ready time. Every slice run, and every top run that reads
all status registers, also reads register 4 and checks it against the
reference model. The top bench run ``test=alarm`` reads the alarm in all
eight slices. It sends a header-only status read after a good read of
register 4, so that the address registers of the decoder and of every node
hold 4, and checks that the read is answered with ``error = 1`` and clears
nothing. It then resets the block in mid-traffic with every alarm set. The
run ``test=revision`` expects ``0x0000_0102``.

Layout
~~~~~~

Release 1.3 is a metal-only change on the 1.2 layouts of both levels, made
from their spare cells without adding, removing, moving or resizing a cell.
Each level has one ECO stage on its 1.2 finished database
(``flow/eco/slice.tcl``, ``flow/eco/top.tcl``, with the shared procedures in
``flow/eco/metal.tcl``), run in three sessions of the router. The patch
session reconnects the spares that the change lists and writes the patched
layout. The route session reads it, holds every net that the change does
not touch as special wiring, which the global and detailed routers only
route around, and routes the changed nets on Metal2 to Metal4. The load
session reconnects the spares on the 1.2 database again and encodes the
routed wires into it, so every other wire stays the database's own, and the
router's check runs on the whole layout. The release's finish and view
steps then run in the ECO tree (``make eco-layout-slice``,
``make eco-layout-top``). A net that only gains a pin and has wiring above
Metal4 keeps its wire and gets a branch from one of its loads, so that the
held layers stay as they are.

.. list-table:: Spares used by release 1.3 (``eco/ssm_slice.spares``,
   ``eco/icefall_ssm.spares``)
   :header-rows: 1

   * - Level
     - Island
     - Cells
     - Function
   * - Slice
     - 32, between the underrun register and the response register
     - DFFHQNx1, AOI22, OAI22, two NOR2, NAND2, two INV
     - alarm register with its scan multiplexer, its clear, the read of
       register 4 and the OR into response bit 0
   * - Slice
     - 31, west of 32
     - NOR2 x2, INV x2, OAI22
     - decode of address 4 and the alarm's next state
   * - Top
     - 4, north of the decoder
     - NOR2 x2, NAND2 x2, INV x2
     - select of top status register 1, out of read-data bit 0 and into
       bit 1

The alarm flop holds the alarm at Q and gives its complement at QN. The
island's AOI22 is its scan multiplexer, with ``scan_en`` on one pair and its
complement on the other, so the functional input takes the complement of
the next state. The flop sits in slice chain 3 between ``underruns[5]`` and
``overflow_drops[8]``, which makes that chain 1,834 flops long (the longest
stays 1,856). In shift it passes the data of the link unchanged. Every input
of the new logic comes from a buffered branch: the claim from its first
inverter, so the alarm's clear stays off the path from ``slice_id``, address
bit 7 from the request register's inverter, and the reset from an INVx4 of
its tree. The OR into response bit 0 joins after the status word, in the
term of the response gate that already holds the claim and the reset, so
the claim does not pass the new gates on its way to the response register.

Synthesis folded the revision into the top's read-data logic, so no tie can
change it. The top-status read of addresses 0 and 1 is one net of that
logic (``_06689_`` low). With ``address[0]`` it gives the read of register 1,
which is taken out of bit 0's next state and ORed into bit 1's. Island 1,
the other island near the decoder, stays free.

The change touches 24 nets in the slice (20 routed whole and 4 branches)
and 11 at the top, and only Metal2 to Metal4 and Via1 to Via3 differ from
the 1.2 GDS at either level. The sign-off files of the ECO levels
(``signoff/ssm_slice_eco.toml``, ``signoff/icefall_ssm_eco.toml``) hold the
1.2 ports, pins, pin order, outline, placement, base layers and clock tree
and Via4 and above under ``[frozen]``, with goals of no cell added, removed,
moved or resized. The run record metal_1 gives the trials and their
figures, and section Release 1.3 of the integration notes what changes for
the chip.

The power baseline before release 1.4
-------------------------------------

Release 1.4 is to lower power at the same function on a new base layout.
Its benches and models are held fixed while it runs, so the step before it
moves the 1.3 function into the main sources, gives the known surviving
mutants a test, and lays out and signs off the folded sources as the
baseline that 1.4 is measured against. The baseline is not a release, and
1.3 stays the released design.

Sources
~~~~~~~

``rtl/``, ``tb/`` and ``model/`` are the 1.2 files with the model, RTL and
bench patches of 1.3 applied in that order, byte for byte. The alarm stays
as 1.3 wrote it, cleared through its next state, which is the slice's
normal style since its reset is synchronous. A rewrite that set the alarm
from the counter's increment would stop setting it once ``underruns``
saturates, and no bench saturates that counter, so we kept the 1.3 text.
The revision stays ``0x0000_0102``. The 1.3 bench runs
(``slice_tb:config,clear,alarm`` and ``ssm_tb:alarm``) moved into the main
design files.

Build
~~~~~

The build of 1.3 on 1.2 leaves main with the patches: the 1.2 hash check,
the ECO stages, the ECO levels and the checks that compared 1.3 with 1.2.
On the new databases the 1.3 stages would name nets that now hold other
logic (``net881``, ``net1046``), so they could not run there. They stay in
commit 958075b, where a metal-only fix to the 1.3 silicon starts on a
branch. Ports, pins, outline, floorplan, grid, bumps, spare islands and
every flow setting stay those of 1.3. ``make handoff`` writes
``build/handoff/power_baseline``, and the spare check runs with every spare
free. Releases 1.2 and 1.3 were rebuilt from 958075b and equal their hash
lists (run rebuild_2).

Each level's sign-off file includes a common part
(``signoff/LEVEL.common.toml``) and adds the power window. A second file a
level (``signoff/LEVEL_whole_run.toml``) takes the whole workload run
instead, and ``make signoff`` runs only its power check. The sign-off
command counts a hardened slice at its own power only from a whole
sign-off report, so at the top that run counts the top's own logic and
``make signoff`` adds each slice at its whole-run figure.

Power window
~~~~~~~~~~~~

The slice's workload run assigns every position of the calendar, primes
the buffers while the 384 configuration writes run, feeds each client at
its calendar rate, and starts the sequencer late enough that every service
is visited once before the window. The window is the next whole
multiframe, from 2,005.05 to 5,207.85 ns of a 5,391 ns run. The top's
workload keeps its swap sweeps and primes the buffers after them, and its
window is a whole multiframe from 51,450.6 to 54,650.0 ns of a 59,138 ns
run. Both windows start at the edge where position 0 is sent. In steady
traffic the slice's static drop is 0.41%, under its 0.5% share, so the grid
is unchanged.

Surviving mutants
~~~~~~~~~~~~~~~~~

Draws made on the 1.3 slice with seeds 2 and 3 had left four survivors in
logic that 1.3 did not change. The slice bench now kills three of them, in
runs other than the workload:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case that kills it
   * - Ingress queue pop stuck at 1 for service 36 (``ssm_ingress.sv``)
     - ``pairs`` in run ``test=odd,pairs``: two words of every service are
       stored with no positions running, then one lap visits each service
       twice, twice in rotated order, and a third round stores one word a
       service, which the first visit must send and the second must not
   * - Service 71's threshold reset to 2 (``ssm_engine.sv``)
     - ``pairs`` as above, and ``config``, which reads all 256 threshold
       addresses right after ready time
   * - A buffer write that waits for every engine read, not only reads of
       its own bank (``ssm_buffer.sv``)
     - ``stream`` in run ``test=r1,stream``: 83 positions on consecutive
       edges, 80 reading bank 0, with words for banks 1 to 3 accepted 28
       edges before their positions
   * - The order of the reset walk (``ssm_engine.sv``, ``ssm_calendar.sv``)
     - None. The walk still writes every calendar word and state entry
       within its 256 edges and ready time does not move, nothing reads the
       memories during the walk, and a reset restarts it, so after ready
       time no port can tell the orders apart. It stays listed.

The extra draws were repeated on the folded sources with seeds 2 to 5 at
both levels (runs mutants_slice_1 and mutants_top_1). In the slice, the new cases
raised the catches from 29, 27, 30 and 28 of 30 to 30, 28, 30 and 29 (all
20 of 20 in control logic). At the top, new cases in the thresholds run
(every threshold written inverted and read back), in the test words (the
upper half inverted by the running number) and in the counters run (eight
words in a row in every service) raised the catches from 27, 29, 29 and 28
of 30 to 30, 29, 30 and 29. The command's own draw catches 30 of 30 and 20
of 20 in the slice and 30 of 30 and 19 of 20 at the top, as before. These
survivors stay listed, with their reasons in the design review, rows U1 to
U5:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why no bench run sees it
   * - Slice, seed 3
     - The reset walk's address order (two mutants)
     - The order leaves no trace after ready time (above)
   * - Slice, seed 5
     - The clock inverted at the gate of one service's held lower half
     - The register loads at the falling edge of the cycle in which the
       even word is stored, and its only reader takes it at a later edge
   * - Top, seed 2
     - The walk's state write enable stuck on in one slice
     - The walk writes the same zeros to the same entries a second time,
       and nothing reads the state memory during the walk
   * - Top, seed 3
     - The clock inverted at the gate of write-queue entry 0 in one slice
     - The entry loads the same row half a cycle early, and it is never
       read before the next edge, because the ingress ready keeps the
       queue to seven rows
   * - Top, seed 5
     - Bit 11 of the multiframe count stuck at 0
     - Top status 0 shows it only from multiframe 2,048, about 7.0 million
       cycles after reset, and the longest run is 266,000 cycles

Mutants that invert a clock at a gate would show in a layout as a
half-cycle path, which timing judges.

Release 1.4
-----------

Release 1.4 lowers the power in steady traffic at the function, ports and
revision (``0x0000_0102``) of release 1.3. It adds clock gates where the
baseline's study found registers and memories clocked in cycles that do
not use them, and lays out both levels anew from synthesis. Its figures are
read in the window of the power baseline (run baseline_3, commit 06f8f04),
and the benches, models and limits are those of the baseline, held by the
sign-off lock.

Clock gates
~~~~~~~~~~~

Every new gate is an instance of ``ssm_clock_gate`` (an ``ICGx1``), like
the gates already in the design. The slice has 162 gates (146 before), the
top 14 (5 before).

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Gate
     - Clocks
     - Enable
   * - Buffer bank ``b`` (4)
     - one 256x64 macro
     - The bank's own chip enable: a read or a granted write of bank ``b``
   * - Calendar bank ``b`` (2)
     - one 256x32 macro
     - The walk, a position read of bank ``b``, or a calendar request for
       bank ``b`` held in the configuration node (``access_held``),
       whatever slice it names
   * - State memory read and write (2)
     - the ``rclk`` and ``wclk`` pins of the 128x64 register file
     - The read enable (a position with an assigned service in T2) and the
       write enable (T3 write-back or the walk)
   * - Ingress group ``g`` (8)
     - ``accepted``, ``committed`` and ``limit`` of services ``16g`` to
       ``16g+15`` (224 flops)
     - Reset, a word of the group in the input register, the queue's head
       of the group, or a freed row of the group
   * - Configuration decoder (1)
     - every decoder register but ``cfg_in_ready`` (197 flops)
     - Reset, ``cfg_in_valid``, or any state other than ``RECEIVE``
   * - Skid word of client port ``k`` (8)
     - the port's 41-bit skid word
     - The skid load (lane stalled and a word accepted)

A gate enable may be wider than the loads it covers, because each register
or macro keeps its own enable and the gate only stops edges that would not
change it. The memory models ignore an edge with the chip enable low, so
no port can tell a gated memory from an ungated one. The calendar gates
leave out the ``slice_id`` compare and the grant on purpose: their clock
pins run some 60 ps ahead of the macro pins, and the compare stays only at
the macro's chip enable, where it had 67 ps in the baseline. In the decoder,
``chain_valid`` and ``chain_data`` no longer follow the response chain while
the decoder waits in ``RECEIVE``, but they are read only in ``SLICE`` and
are loaded again in ``DECODE``, so the answers are unchanged. Both levels
reset synchronously, so every gate in front of registers with a reset
opens on reset. In the skid word the load enable moved into the gate, so
its flops lost their hold multiplexers.

In shift mode every gate is held open by ``scan_en``, the memory gates
too. A memory then sees every clock edge, as in release 1.3, and its own
chip and write enables decide as before, so shifted values can write a
memory exactly where 1.3 let them and nowhere else. We did not close the
memory gates during shift (``SE`` tied low), which would have saved shift
power, because the enables would then be timed from shifting flops in shift
mode, and keeping the shift behaviour of 1.3 needs no argument about which
writes a closed gate suppresses. The sign-off command times the gated
memories in shift mode and found them met.

Layout
~~~~~~

The layouts keep the pins, outline, floorplan, grid, bumps and spare
islands of 1.3. The flow changed only where the gates needed it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Slice: each memory gate sits between its macro's feed buffer and
       pin buffer, and the clock tree step finds the macro pins behind the
       gates
     - The macro pins left the clock port's net, and the baseline's early
       memory clock must hold at the macro pin
   * - Slice: the feed buffer is tried at its tree net's nearest pin and a
       third and two thirds of the way to the macro; macro branches may
       reach 55 ps of slew at SS (``cts(macro_branch_slew)``; the tree
       keeps 50)
     - The gate delays the branch by about 25 ps, so the feeds must hang
       higher up the tree, whose nets are far from the macros
   * - Slice: cells with more than 100 ps of setup slack take the smallest
       drive that keeps 75 ps of setup, 10 ps of hold and 120 ps of slew
       (``flow/common/size_down.tcl``, 359 cells, 18.2 um2)
     - The sixteen gates and their trees take about 4 um2 and the slice
       had 4.7 um2 left under 52%
   * - Slice: the routed ECO pads only ends under the hold margin (the
       router's own procedure for it is a hook in ``tools/``)
     - Two shift ends 0.3 ps short on the gated layout made the repair pad
       243 other ends (19 um2), past 52%
   * - Top: each skid gate has a driver of its own on the strip's run,
       searched for the strip's mean below the strip's delay buffers
     - The strip's sinks all hung on ``clk_strip``, and with one driver for
       the eight gates port 4's skid registers were 30.0 ps late
   * - Top: the region's gated driver is searched from the region's root
       net on, five nets deep (``gate_search_depth``)
     - With the decoder's gate among them, the gated registers ran 31.8 ps
       early from the first net the baseline tried
   * - Top: the data inputs of the gated registers (``cfg_in_data``,
       ``cli_data``, ``cli_sid``, ``cli_sof``, ``cli_eof``) are padded to
       11 ps of hold at the port (``gated_port_hold_margin``)
     - The flat run reads the top's inputs about 6 ps worse than the top
       alone, and the gates moved the capture clocks of its closest hold
       ends

The memory clocks keep most of their advance. The table gives them from
the signed-off slice at SS (``make memory-gates``, run release_10). The
calendars meet their 15 ps, and the other memories come 5 to 21 ps short
of 40 ps, because the nets higher up the tree read over 55 ps of slew
with a feed on them. The slice still needed fewer hold buffers than the
baseline (503 against 522).

.. list-table:: Memory clocks in the slice, SS (run release_10)
   :header-rows: 1

   * - Memory
     - Gate clock pin
     - Macro pin
     - Ahead of the mean register (681.6 ps)
     - Gate enable slack
     - Macro enable slack
   * - Buffer banks 0 to 3
     - 585.2 to 593.6 ps
     - 646.4 to 656.4 ps
     - 25.2 to 35.2 ps (aim 40)
     - +99.3 to +151.2 ps
     - +153.9 to +212.6 ps
   * - Calendar banks 0 and 1
     - 597.5 and 599.6 ps
     - 659.2 and 662.2 ps
     - 22.3 and 19.4 ps (aim 15)
     - +354.7 and +351.7 ps
     - +84.7 and +85.9 ps (baseline +67.1)
   * - State memory, read and write
     - 599.0 ps
     - 662.2 ps
     - 19.3 ps (aim 40)
     - +412.2 and +497.2 ps
     - +467.2 and +552.4 ps

Power
~~~~~

.. list-table:: Power in the window and over the whole run (runs baseline_3 and release_10)
   :header-rows: 1

   * - Figure
     - Baseline
     - Release 1.4
     - Goal
   * - Slice ``power_mw``, window
     - 49.36 mW
     - 27.86 mW
     - at most 29.0 mW
   * - Slice without the memory budget, window
     - 30.86 mW
     - 9.36 mW
     - at most 10.5 mW
   * - Top's own logic, window
     - 4.80 mW
     - 4.04 mW
     - at most 4.1 mW
   * - Block ``power_mw``, window
     - 399.70 mW
     - 226.94 mW
     - at most 236 mW
   * - Block without the memory budget, window
     - 251.70 mW
     - 78.94 mW
     -
   * - Slice and block, whole workload run
     - 49.45 and 399.30 mW
     - 27.50 and 223.21 mW (the top's own logic 3.19 mW)
     -

The four goals stand as ``[[goal]]`` entries in ``signoff/ssm_slice.toml``
and ``signoff/icefall_ssm.toml``. The sign-off still adds the
specification's memory budget (18.5 mW a slice, 148 mW in the block) on
top of the memories' Liberty power, so that part of each figure cannot
move. Of the slice's saving of 21.50 mW, 18.58 mW is in the memories'
Liberty power. That part is an estimate: it rests on the kit's memory
model, which charges 1.345 pJ on every clock edge and nothing on an edge
that a gate stops. A real memory may draw less when disabled, and then the
gates would save less. The rest of the saving, 2.92 mW a slice, is in cells
of the kit's library.

.. list-table:: Slice power by class, in the window (``make power-study``)
   :header-rows: 1

   * - Class
     - Baseline
     - Release 1.4
   * - Clock tree (buffers, inverters and clock gates)
     - 2.03 mW
     - 1.08 mW
   * - Sequential
     - 3.19 mW
     - 1.07 mW
   * - Combinational
     - 1.87 mW
     - 2.01 mW
   * - Memories, by their Liberty (an estimate)
     - 23.78 mW
     - 5.20 mW
   * - Memories, the budget that the limits add
     - 18.50 mW
     - 18.50 mW
   * - Total (leakage)
     - 49.36 mW (0.96 mW)
     - 27.86 mW (0.97 mW)

.. list-table:: Slice power by unit, in the window, without the memory budget
   :header-rows: 1

   * - Unit
     - Baseline
     - Release 1.4
   * - Buffer (4 macros)
     - 12.25 mW
     - 2.45 mW
   * - Engine (state memory)
     - 6.45 mW
     - 2.50 mW
   * - Calendar (2 macros)
     - 6.05 mW
     - 1.17 mW
   * - Ingress
     - 4.89 mW
     - 1.85 mW
   * - Client and return feeds
     - 0.79 mW
     - 0.93 mW
   * - Configuration node, own logic and spares
     - 0.44 mW
     - 0.46 mW

The memory gates open as often as their memories are used: the active
calendar bank and both state memory ports in 30.1% of the cycles (one
position every 3.32 cycles), the buffer banks in 11.7% to 17.0%, and the
inactive calendar bank not at all. The macros' clock pins draw 4.27 mW
(22.85 mW before). The ingress group gates open in 5.9% to 7.9% of the
cycles, and the ingress's clock and register power fell from 4.37 mW to
1.33 mW. The feeds, which hold no gate, drew 0.14 mW more. The 359 cells
sized down for area save too little to show, as the baseline's study found
(under 0.01 mW).

.. list-table:: Top power by unit, in the window (own logic)
   :header-rows: 1

   * - Unit
     - Baseline
     - Release 1.4
   * - Configuration decoder
     - 0.42 mW
     - 0.02 mW
   * - Client ports
     - 2.03 mW
     - 1.57 mW
   * - Assembler
     - 2.04 mW
     - 1.98 mW
   * - Sequencer, reset synchronizer, own logic and spares
     - 0.30 mW
     - 0.47 mW
   * - Total
     - 4.80 mW
     - 4.04 mW

The decoder gate and the skid gates stayed closed through the window,
since no configuration runs there and no lane stalls. The top's clock tree
grew by 45 buffers for the eight skid drivers and the gated trees, and the
padding of the gated data inputs added 566 port hold buffers in the clock
tree stage, so the sequencer, the reset synchronizer and the top's own
cells drew 0.16 mW more. The top's own logic ends 0.06 mW under its goal.

Slack
~~~~~

.. list-table:: Slack at sign-off and flat (runs baseline_3 and release_10)
   :header-rows: 1

   * - Figure
     - Baseline
     - Release 1.4
   * - Slice setup and hold
     - +54.4 and +8.3 ps
     - +50.1 and +7.9 ps
   * - Top setup and hold
     - +54.3 and +7.6 ps
     - +58.3 and +8.6 ps
   * - Flat setup at SS and hold at FF, functional
     - +57.9 and +3.5 ps
     - +43.5 and +8.1 ps
   * - Flat setup at SS and hold at FF, shift
     - +224.7 and +6.4 ps
     - +287.9 and +8.1 ps
   * - Slice utilization
     - 51.97%
     - 51.97%

The release gave up 4.3 ps of setup in the slice and 14.4 ps of flat
functional setup, whose worst path now runs from ``cli_valid[4]`` into the
lane register of client port 4. The flat functional hold rose from +3.5 to
+8.1 ps, because the gated registers' data inputs are padded to 11 ps.

Verification
~~~~~~~~~~~~

The locked benches pass at both levels on the RTL and on the final
netlists. The sign-off command's mutant draw catches 30 of 30 and 18 of 20
in control logic in the slice, and 30 of 30 and 19 of 20 at the top. Two of
the slice's control mutants hold a calendar gate's request term at 1, so
the gate opens more often. No port can see that, since the macro's chip
enable still decides the access, and the command did not replace them by
proof, because its proof compares the gated clock pin itself. The table of
levers above expected that proof to take such mutants, and it does not.
Both are listed in the design review (row 1.4-U2).

``make gates-closed`` holds one gate closed in a patched copy of the RTL
and runs the locked bench of its level, which must fail on its own
verdict or on an assertion. It is run by hand, not in ``make signoff``
(run gates_closed_1, six minutes with two jobs).

.. list-table::
   :header-rows: 1

   * - Gate held closed
     - Level
     - Runs that fail
   * - Buffer bank 1
     - slice
     - 11 of 12 (``test=loop`` sends a wrong word first)
   * - State memory write
     - slice
     - 12 of 12 (the fill assertion in ``ssm_engine``)
   * - Ingress group 3 (services 48 to 63)
     - slice
     - 9 of 12
   * - Configuration decoder
     - top
     - 11 of 11
   * - Skid word of port 4
     - top
     - 2 of 11 (``test=workload`` and ``test=counters``)
   * - Skid word of port 5
     - top
     - none: no top run stalls lane 5, so port 5 never loads its skid word.
       It is listed as a miss (design review, row 1.4-U1) with the case for
       the step after the release.

The equivalence checker proves the slice's synthesized netlist (``make
equivalence-slice``) and its placed netlist (``make
equivalence-slice-place``, in CI) equal to the RTL. The reference and the
netlist hold the same 162 ``ICGx1`` cells, which the checker reads from the
kit's Liberty as integrated clock gates (``latch_posedge_precontrol``).
The sign-off command proves every register's clock and every macro pin,
the gated macro clocks included, equal between the synthesized and the
final netlists at both levels. Coverage stays at 235 of 235 lines and 110 of 110
branches in the slice, and 483 of 483 and 239 of 239 at the top.

Release 1.5: the 64-service build
---------------------------------

Release 1.5 adds a second build of the block for chips that carry at most
64 client services in each ODUflex. It is the same RTL with ``SERVICES`` =
64, built with smaller memories into a smaller outline. Ports, revision
(``0x0000_0102``), pipeline, latency and throughput are those of release
1.4. In both builds a service that is not primed now also starts on a full
buffer (section Justification), the top's abstract closes the die less the
keep-out to the chip's routing, and the slice's hand-off constraints are
written by the timer. Both builds were laid out anew and signed off at the
same commit (runs release_12 and release_12_s64).

Builds and names
~~~~~~~~~~~~~~~~

The build picks its size, memories and names with defines that the RTL
reads, so that both builds compile one set of modules and no generate
branch changes an instance name. ``make VARIANT=s64`` builds the
64-service levels beside the 128-service ones in the same build folder.

.. list-table:: Defines of a build
   :header-rows: 1

   * - Define
     - 128 services
     - 64 services
     - Effect
   * - ``SSM_SERVICES``
     - 128 (default)
     - 64
     - ``SERVICES`` of every slice
   * - ``SSM_SMALL_MEMORIES``
     - not set
     - set
     - the buffer-bank and state-memory wrappers hold the small macros
   * - ``SSM_NAMES_S64``
     - not set
     - set
     - the hardened modules are ``ssm_slice_s64`` and ``icefall_ssm_s64``

The netlists, LEF, Liberty, GDS and SPEF of the 64-service build carry the
names ``ssm_slice_s64`` and ``icefall_ssm_s64``, so both builds can stand
in one library. Every level folder of the build is named after its level.

The 1.4 memories serve 65 to 128 services (row ``{s, w[3]}`` below 256,
state entry below 128), and the small memories serve exactly 64. The slice
stops elaboration with a message at any other ``SERVICES``, and with the
small memories at any value but 64. ``make elaboration-sizes`` shows it at
63, 64, 96, 128 and 129 services with each memory choice (9 of 9 cases,
four seconds).

The defines leave the 128-service build as it was: before the change of
the start rule, synthesis and layout of that build with these sources gave
the views of release 1.4 byte for byte (run rebuild_5, commit 5163cff).

Memories
~~~~~~~~

.. list-table:: Macros of a slice
   :header-rows: 1

   * - Memory
     - 128 services (1.4)
     - 64 services
   * - Buffer bank (4)
     - ``fakeram_256x64``, 16.72 x 42.0 µm
     - ``fakeram7_128x64``, 16.72 x 21.6 µm, row ``{s[5:0], w[3]}``
   * - Calendar bank (2)
     - ``fakeram7_256x32``, 8.36 x 42.0 µm
     - the same
   * - State memory (1)
     - ``fakeregfile_128x64``, 8.36 x 33.6 µm
     - ``fakeregfile_64x64``, 8.36 x 28.0 µm

The new macros have the pin names and Liberty timing of those they replace
with one address bit fewer, so the wrappers drop the top address bit, which
in-range services never set. The reset walk then writes state entries 0 to
63 twice, which is harmless. The project's models of the two macros are in
``macros/models``. The memory gates of 1.4 stay, one for each clock pin.
The limits count the 128x64 banks and the 64x64 register file at 2.5 mW
each, 16.5 mW of memory a slice. Out-of-range services (64 to 127) are
handled as the section on units gives, and ``range_drops`` is built.

Sizes
~~~~~

The first synthesis of the 64-service slice gave 11,022 cells (4,146
flip-flops, 90 clock gates, 2.7% SLVT, 1,907 µm² of cells), against about
10,700 planned. The top is unchanged at 5,385 cells (2,303 flip-flops, 14
clock gates). The planned sizes are corrected to about 11,000 cells a slice
at synthesis and 13,300 placed, and about 93,400 in the block at synthesis.

The sizing trial ran through the clock tree and hold repair on a slice of
100.224 x 99.9 µm (``cts-slice-trial``): 13,331 cells with 2,460 µm² of
cells and 62 µm² of taps, 50.65%, setup +24.3 ps at SS and hold +16.6 and
+8.2 ps at SS and FF. At 52% with the 2,381 µm² of macros that asks for a
core of 9,429 µm², so the slice is 98.928 x 98.82 µm. Routed and finished,
it holds 13,164 cells at 51.72%.

Slice floorplan
~~~~~~~~~~~~~~~

The 1.4 row of macros is about 112 µm wide with its channels, more than
this slice. The banks are half as tall now, so they stand in two columns of
two along the outer edge, at the west, where the client words enter. The
state memory and the calendars stand at the east beside the engine. Each
column, and the state memory, turns its pins west into a channel of its
own, and the calendars face each other over theirs, which gives each of the
four scan chains a channel. The two banks of a column stand 1.08 µm apart,
because banks that abut left the router shorts between their pin wires and
the supply bars at the common edge. Rows stop 0.81 µm short of a macro
(0.54 µm at 128 services), because at 0.54 µm the top rail under the state
memory lost every via to the straps.

.. list-table:: Macros of the 64-service slice (master in R0, lower-left corners)
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - Banks 0 and 1
     - (10.268, 76.368) and (10.268, 53.664) µm
     - R0
   * - Banks 2 and 3
     - (36.384, 76.368) and (36.384, 53.664) µm
     - R0
   * - State memory
     - (62.500, 69.984) µm
     - R0
   * - Calendars 0 and 1
     - (71.940, 55.968) and (89.696, 55.968) µm
     - MY and R0

The four pin channels are 9.396 µm wide. The bank columns reach lowest, so
the macro floor for the side pins is 52.854 µm (the lower banks' edge less
the row halo).

Side pins
~~~~~~~~~

The slice has 729 side pins and 403 slots on each side edge. At the 1.4
pitch of 0.144 µm the stack would reach 68.6 µm, above the macro floor, so
the pins stand on every second M4 track, 0.096 µm apart, with 0.96 µm
between buses as before. The stack runs from 1.08 to 49.37 µm, 3.48 µm
under the floor, and the pin step stops the floorplan if it ever passes
the floor. The order of the pins along every edge is that of 1.4, and the
end pins keep their places relative to the centre of the inner edge and
the pin channels. The pins of the build are held to tables of its own,
written at its freeze (``signoff/pin_orders_s64``, ``make
pin-orders-derivative VARIANT=s64``), and their order along each edge to
that of 1.4.

Power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid follows the 1.4 rules on the new outline: M1 and M2 rails, M5
straps at 2.7 µm and M6 straps at 5.4 µm, which are the slice's supply
pins. The spare islands keep the density of 1.4, one island of twelve cells
for about 500 µm² of slice: 20 islands, five columns from 10 µm inside the
west edge to 10 µm inside the east edge, and four rows from 9 µm up to
14 µm below the bank columns.

Top floorplan
~~~~~~~~~~~~~

The top follows the 1.4 rules from the slice's abstract: the die is two
slice heights, the 8 µm middle channel and 6 µm margins high, and 2.4
times that wide. The west strip is 10 µm, the channels between slices 8 µm,
and the keep-out takes a tenth of the die at the south-east corner, across
the east column less its 10 µm channel. The ODU4 output is on the east edge
north of the keep-out and the configuration channel on the north edge.

The top region is about 40% smaller than at 128 services. Its cells take
12.4% of it after placement (7.3% at 128 services) and those of the west
strip 18.8% (15.1%), so the die needs no more height. Placed timing at SS,
with scan flops, clock gates, derates and uncertainty, is +121.4 ps at the
top and +42.7 ps in the slice, well within 5% of the period. The top has
four spare islands on a 2 by 2 grid over the top region, the density of
1.4's six, and one in the west strip for each pair of client ports, eight
in all.

Timing and power
~~~~~~~~~~~~~~~~

Both levels are laid out from synthesis to GDS on the flow of the
128-service build with the settings above, and the sign-off command passed
whole at both in release 1.5 (run release_12_s64). Power is read at TT in
the window of steady traffic of each level's workload run. The 64-service
top's window (48,251.2 to 51,450.6 ns) is earlier than the 128-service top's,
because it has half as many services to prime before it.

.. list-table:: The 64-service build beside the 128-service build, release 1.5 (runs release_12_s64 and release_12)
   :header-rows: 1

   * - Figure
     - 64 services
     - 128 services
   * - Slice setup and hold, sign-off
     - +51.7 ps, +8.9 ps
     - +50.3 ps, +7.5 ps
   * - Top setup and hold, sign-off
     - +91.3 ps setup, +8.2 ps hold
     - +60.9 ps setup, +8.5 ps hold
   * - Flat, functional (SS setup, FF hold)
     - +79.9 ps, +8.4 ps
     - +50.3 ps, +8.1 ps
   * - Flat, shift
     - +255.6 ps, +8.4 ps
     - +297.9 ps, +8.1 ps
   * - Static IR drop, slice and top
     - 0.364% and 0.905%, worse rail
     - 0.206% and 0.788%, worse rail
   * - Slice power in the window
     - 24.86 mW (8.36 mW without the 16.5 mW memory budget)
     - 27.77 mW (9.27 mW without the 18.5 mW budget)
   * - Slice by class: clock tree, sequential, combinational, memory Liberty
     - 0.77, 0.91, 1.45 and 5.24 mW
     - 1.07, 1.07, 1.93 and 5.20 mW
   * - Block power in the window
     - 203.10 mW (top's own logic 4.18 mW)
     - 226.08 mW (top's own logic 3.96 mW)
   * - Clock slew, worst pin at SS (own check)
     - 50.7 ps in the slice and 45.5 ps at the top
     - 45.0 ps and 52.6 ps
   * - Slice cells placed, utilization
     - 12,786, 51.39%
     - 21,582, 51.88%
   * - Scan chains
     - slice 987 to 1,076 flops, top 340 to 812
     - slice 1,705 to 1,912, top 340 to 812

The power study's tables of both levels are in ``doc/power/release_1.5_s64``.
The memories' Liberty power hardly changes, since the kit gives the small
macros the same energy an edge as the large ones. The saving is in the
per-service registers and in the 2 mW of budget that the limits no longer
add.

Verification at both sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The benches and the reference model take ``SERVICES`` and the name of the
design from the build's defines, which the design files give, and every
run passes at 128 and at 64 services on the RTL and on the synthesized and
final netlists of both builds. At 64 services each out-of-range case of
the interface has a check: the slice's ``range`` test (run
``overflow,range``) sends words of services 64 to 127, which must be
dropped and counted in ``range_drops``, names them in calendar entries,
which must send justification, writes thresholds at ``s + 64``,
``s + 128`` and ``s + 192``, which must leave service ``s`` unchanged and
read as zero, and runs ``range_drops`` to 65,535 and clears it with
register 0, with drops one edge before, at and after the clearing edge.
The top's lanes, random, clear and counters runs do the same at its ports,
and in the counters run half of the odd slices' flood goes to service 127,
so that ``range_drops`` saturates. Each of these checks was seen to fail on
a copy of the RTL with the range check taken out of the ingress, the
engine or a threshold path. At 64 services the workload carries 81.92 Gb/s
with every service's buffer primed, in the same window as at 128.

After the workload's window every client offers a word at every edge and
the run fails if a lane never stalls, so every client port loads its skid
word. ``make gates-closed`` then catches every case and runs in ``make
signoff``.

The top bench's eleven runs take 36.9 s of processor time together at 128
services on a quiet machine (44.2 s before) and 27.4 s at 64. The counters
run takes most of it: ``data_words`` and ``just_words`` need 64
multiframes (217,600 cycles) to pass 65,535, and no shorter run can
saturate them. In the sign-off command's own runs, beside other work, the
same runs read up to 52 s.

Outline at the freeze
~~~~~~~~~~~~~~~~~~~~~

The first full pass is the build's RTL freeze, and its outline is fixed
from the routed slice at 52%. It never grows.

.. list-table:: Outline of the 64-service build (run s64_pass_1)
   :header-rows: 1

   * - Item
     - Size
   * - Slice
     - 98.928 x 98.82 µm, 9,776.1 µm²
   * - Die
     - 522.288 x 217.620 µm, 113,660.3 µm², 2.40:1
   * - Slice columns (x)
     - 10.032, 116.928, 223.872 and 330.816 µm
   * - Rows (y)
     - south row 6.036 µm (MX), north row 112.848 µm (R0)
   * - Channels between slices
     - 7.968 to 8.016 µm
   * - West strip
     - x 0 to 10.032 µm
   * - Keep-out
     - x 439.744 to 522.288 µm, y 0 to 137.700 µm (10.0% of the die)
   * - Channel beside the keep-out
     - 10.0 µm
   * - Top region
     - x 439.744 to 521.748 µm, y 139.700 to 217.080 µm

The specification's limits of both levels hold the outline as a goal: a
die area of at most 113,661 µm² and a slice area of at most 9,777 µm², the
figures above rounded up.
