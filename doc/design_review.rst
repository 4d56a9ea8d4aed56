Icefall-SSM design review
=========================

The plan was reviewed before any design work by readers who had no part in
it, working concrete cases through it. A second reading of the plan and the
requirements added S1 to S3. Rows whose item begins with E belong to the
change of release 1.1. Rows 1.2-S1 and 1.2-S2 are the serious faults that a
reading of the release 1.2 plan found, and 1.2-N1 and 1.2-N2 its minor
points. That reading also checked the fold of the 1.1 patches, the island
area of 1.18 um2 and the slice utilization with 32 islands (51.62% to
51.86%, with room for about 40), and found them sound. Rows M1 to M4 are
the serious faults that a reading of the release 1.3 plan found, and the
files they name stay in the 1.3 release commit, 958075b. Rows P1 to P4 are
those of the plan for the step before release 1.4, which folds the 1.3
function into the sources and lays out a power baseline, and rows U1 to U5
give the mutants of that step's extra draws that no bench run can see.
Rows 1.4-R1 to 1.4-R3 are the serious faults that a reading of the release
1.4 plan found, and rows 1.4-U1 to 1.4-U3 the survivors and misses of its
verification that the locked benches cannot see. Rows D1 to D5 are the
serious faults that a reading of the plan for the 64-service build found,
and rows 1.5-U1 and 1.5-U2 what its first pass left that no bench run sees.
The minor
points of the release 1.3 plan are taken up in the specification, section Release 1.3: a used tie
cell has no input, so the spare check asks only that it drive a load; the
error read is a header-only status read sent after a good read of register
4; and the new OR keeps off the path from ``slice_id``. Each row gives the
failing case, what we did about it and the test or run that shows the fix.
A bench run is named as ``bench:run`` (``ssm_tb`` is the top bench,
``slice_tb`` the slice bench).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Service ``s`` accepts words 2 and 3 just before a burst that reads
       bank 1 for other services. The row write waits, but the write pointer
       already says 4, so the position of ``s`` reads the old row and sends a
       stale word as data.
     - high
     - Every accepted word is written at once (an even word as the lower
       half, the odd word rewrites the row from the held half), and the
       engine counts only committed words, whose bank write has happened.
     - ``slice_tb:r1`` (85 rows completed one to three cycles ahead, thresholds 0 and 1); ``ssm_tb:workload`` (row scenarios in slices 1, 2 and 7)
   * - R2
     - After power-up the calendar reads X, so the decision and ``odu_just``
       are unknown. After a reset in traffic, a service keeps its old read
       pointer in the state memory while its write pointer restarts, and
       stale words go out.
     - high
     - After reset each slice walks both calendars and the state memory,
       writing unassigned entries and the initial state. Readies stay low and
       positions count as unassigned during the walk, and the sequencer
       starts after it.
     - ``slice_tb:reset_traffic``, ``ssm_tb:resets``; the four-state run on RTL and synthesized netlists (``make fourstate-rtl fourstate-gates``)
   * - R3
     - At 117 um the 52% rule leaves too little cell area once taps, the
       clock tree, hold buffers and port buffers are added.
     - high
     - The slice is sized from a trial taken through the clock tree and hold
       repair, and the outline is fixed only from that.
     - run place_1 (trial: 51.60% on 126.144 x 126.36 um), run slice_route_1 (final: 51.85%)
   * - R4
     - A calendar write for slice 0 is still on the request chain when a
       swap takes effect, so it lands in the wrong bank or on a bank being
       read. Reads from different columns return after different delays and
       can merge.
     - high
     - Calendar requests name their bank. A swap is armed only once the
       chains are empty, calendar requests after a swap wait until the new
       bank has reached every slice, and one request is in the chains at a
       time.
     - ``ssm_tb:workload`` (write then swap with the multiframe start at offsets 0 to 8, all slices), ``ssm_tb:config`` (reads of different slices back to back)
   * - R5
     - With a registered reset the readies stay high for two edges after
       ``rst_n`` falls, so a word is accepted at the edge that clears the
       logic behind the port.
     - medium
     - Superseded by S3. The readies are registers cleared by the
       synchronized reset one edge before the logic, and every transfer
       accepted before that edge is discarded by the reset, as the interface
       states.
     - ``ssm_tb:reset_cycles``, ``slice_tb:reset_sweep``
   * - R6
     - A register in every master's return lane is passed 4 - k times by the
       word of column k, so the latency differs by slice and reaches 16
       cycles.
     - medium
     - No register in the master's lanes. If placed timing cannot close the
       one-cycle buses, stations go in by lane index so that every slice
       passes exactly one each way.
     - runs place_1 and top_route_1 (every bus keeps at least 110 ps after routing, so no stations); ``ssm_tb:workload`` (latency per slice, spread 0)
   * - R7
     - The last word of a five-word frame waits in the held half until the
       next frame of its service, which may never come.
     - medium
     - As R1: every word is written at once, so the last word of an odd
       frame is in the bank at once.
     - ``slice_tb:odd``, ``ssm_tb:workload`` (frames of odd length)
   * - R8
     - With ``SERVICES`` below 128, service 100 reads X in RTL but aliases
       another service in the netlist.
     - medium
     - Service numbers of ``SERVICES`` or more are dropped and counted at the
       ingress, unassigned in the calendar and read as zero at the
       thresholds.
     - ``slice_tb:config`` (threshold addresses 128 to 255), ``ssm_tb:lanes``
   * - R9
     - With one feed point per bump, the top grid alone drops about 2.7%, so
       a 2% top and 1% slice split cannot hold.
     - medium
     - The drop is shared as 0.5% in the slice and 2.5% above it, with feed
       points along the M9 straps at 50 um or less and denser straps beside
       the keep-out.
     - the sign-off command's ir check at both levels with the feed points: 0.396% and 0.374% in the slice, 1.250% and 1.386% above it (run release_1)
   * - R10
     - After reset every service's first visit finds an empty buffer, so a
       10-multiframe window measures 80.9 Gb/s against a limit of 81.9.
     - medium
     - The payload is measured over whole multiframes after one warm-up
       multiframe, with buffers primed and clients offered at their calendar
       rate.
     - ``ssm_tb:workload`` (81.92 Gb/s)
   * - R11
     - Client lane 3 into columns 1 to 3 and the readies into column 3 have
       no driver.
     - low
     - They are tied in the top, in the channels and at the row ends.
     - ``ssm_tb:lanes`` (garbage on idle inputs, nothing leaks), the four-state run
   * - R12
     - The plan counted a client lane as 42 bits and used an optimistic wire
       delay.
     - low
     - A lane is 43 signals with its ready, and the budgets use 45 ps per
       100 um on M7 and 55 to 77 on M4 to M6 at SS.
     - the specification, section Slice port budgets; run top_route_1 (flat bus slacks)
   * - S1
     - Service 5 is full with words 0 to 15 unread. Freeing space on every
       read lets word 16 be written as soon as word 0 is read, and the write
       of its row (no write mask) overwrites unread word 1.
     - high
     - Space is freed two words at a time, when the odd word of a row is
       sent, so a row is written only once both its words have left.
     - ``slice_tb:overflow`` (a service held at full buffer), ``ssm_tb:workload`` (slice 3 floods service 5)
   * - S2
     - 2,048 valid words per multiframe is 409 slot cycles plus three words,
       so a framer cannot tell from ``odu_mfs`` alone which slot a byte
       carries.
     - medium
     - The slot count runs on across multiframes, and ``odu_ts1`` marks
       every valid word whose byte 0 carries slot 1.
     - every ``ssm_tb`` run checks ``odu_ts1`` and the slot of every byte; ``ssm_tb:workload`` runs 17 multiframes, which start with slots 1, 49, 17, 65, 33 and 1
   * - S3
     - A ready gated combinationally by ``rst_n`` changes at any time, inside
       a neighbour's setup window, so a mapper can record a word as both
       accepted and refused.
     - medium
     - Both edges of ``rst_n`` are synchronized. The readies are registers
       cleared one edge before the logic behind them is reset, and these
       edges are part of the minimum reset length.
     - ``ssm_tb:reset_cycles`` (readies sampled 0 from edge 3), the four-state run (readies known from edge 3)
   * - E1
     - The GDS merge writes with the writer's default options, which put the
       time of the run into the header and every cell record, so a plain hash
       of the GDS never repeats and a rebuild of 1.0 can't be shown equal.
     - medium
     - Both merges write without time stamps, which changes no shape (KLayout
       XOR of the old and new GDS empty). The release 1.0 list of hashes of
       both levels' netlists, LEF and GDS is committed with its generator.
     - ``make release-sums-check`` in the ``make signoff`` of release 1.1
       (two release builds and two rebuilds give the same eight hashes), run
       rebuild_1 since 1.2; ``release-sums-bad``
   * - E2
     - The sign-off placement keep counts every start cell that is gone, and
       the ECO sweeps the dead 1.0 counter logic, so the keep fails on cells
       that had to go.
     - medium
     - The swept cells stand under ``except`` in the ECO's sign-off files,
       written from the ECO stage's own list, with the reason. Nothing else
       is listed.
     - signoff_slice_eco_1 (158 swept cells named, nothing else moved);
       ``make eco-except-check`` in the ``make signoff`` of release 1.1 (run
       release_4); ``eco-except-bad``
   * - E3
     - An event comes at the edge at which a status read clears its counter.
       A clear that loads 0 loses the event, and a read that takes the count
       after that edge returns it again in the next read.
     - high
     - The response register takes the counts from before the clearing edge,
       and the clear loads 1 into a counter whose event comes at that edge,
       so the event starts the next count.
     - ``slice_tb:config,clear`` (every counter with an event at the edge before, at or after the clearing edge, and every counter but ``underruns`` with events at all three); ``ssm_tb:clear`` (a frame at each of these edges in all eight slices, timed from the packet's last word)
   * - E4
     - Two reads of one register come in back-to-back packets. If the clear
       lagged the read, the second read would return part of the first one's
       count again.
     - medium
     - The read and the clear take place at the same edge.
     - ``slice_tb:config,clear`` (reads three edges apart with a drop and a frame at every edge); ``ssm_tb:clear`` (back-to-back packets in every slice)
   * - E5
     - A status read in a packet answered with ``error = 1`` returns zero. If
       it cleared the counters, their counts would be lost.
     - high
     - Packets in error never enter the request chain, so no slice sees them.
       Reads of register 3 and above and top status reads clear nothing.
     - ``ssm_tb:clear`` (packets with too few words or an unknown opcode, a top status read and a register above 3 between counted frames); ``slice_tb:config,clear`` (reads of registers 0, 2, 3 and above 3 leave register 1)
   * - E6
     - A counter that stands at 65,535 is read. If the limit held through the
       read, the next read would return 65,535 again for a counter that had
       been cleared.
     - medium
     - A read clears a counter whatever its value, and the limit holds only
       until the read.
     - ``slice_tb:config,clear`` (``overflow_drops`` and ``frames`` held at 65,535, read, then read again with the exact count since); ``ssm_tb:counters`` (every saturated counter read twice)
   * - E7
     - Two slices are read back to back. A clear decoded from the opcode and
       address alone would clear every slice that the request passes on the
       chain.
     - high
     - The clear comes from the node's claim, which compares the request's
       slice number with ``slice_id``.
     - ``ssm_tb:clear`` (two slices read back to back, twice, eight times); ``slice_tb:config,clear`` (a read for another slice leaves register 1)
   * - E8
     - At 128 services no service number is out of range, so ``range_drops``
       has nothing to count, and software cannot tell whether a read clears
       it.
     - low
     - The counter is built only for ``SERVICES`` below 128 and clears with
       register 0 there. The interface states that it is the constant 0 at
       128.
     - every ``slice_tb`` and ``ssm_tb`` run that reads register 0 checks the lower half against the model's zero
   * - E9
     - Software cannot tell release 1.0 from 1.1, whose status counters mean
       different things.
     - medium
     - Top status register 1 returns the revision, ``0x0000_0101``, where
       release 1.0 reads zero.
     - ``ssm_tb:revision`` (register 1 with random upper address bits, registers 2 to 255 zero, a read with too few words, before and after a reset)
   * - 1.2-S1
     - The plan tied the spare flop's clock pin low. Such a flop is an
       untimed register, so the placement, clock-tree and finish stages
       stop in their design check on unconstrained endpoints (in CI too),
       the top's tree groups take the flop in and find no arrival for it,
       and the chain-cover, scan bench and port-skew scripts fail on it. A
       ``dont_touch`` flop also stops the tree builder.
     - high
     - The spare flop's clock is on ``clk`` before the tree is built, so the
       tree balances it and it stays timed. Its D is tied low and it is not
       ``dont_touch``. It stays off the chains, and the chain cover and the
       scan bench writer leave out plain flops named ``spare_`` and print how
       many, while any other plain flop still fails them.
     - the design check of the slice's placement (CI) and of the clock-tree
       and finish stages of both levels; ``make spare-check`` at both
       levels, at ``STAGE=place`` in CI and at finish in ``make signoff``,
       which fails on a spare flop off the ``clk`` tree
       (``spare-check-bad``); ``make scan-shift`` through all 36 chains in
       ``make signoff``; ``make spare-scan-bad`` (a spare flop is left out,
       a plain flop under another name is refused)
   * - 1.2-S2
     - Once the lock holds the folded sources, a clean clone of the 1.0 or
       1.1 release commit fails the lock check at every level if the lock
       lies beside it. Nothing records the 1.1 views or pin orders, so a
       rebuilt 1.1 can't be shown equal to what was released and the 1.2
       pins can't be held to 1.1's.
     - medium
     - Before the fold (commit 65e8402), the hashes of the 1.1 views of both
       levels went into ``signoff/release_1.1.sha256`` and their pin-order
       tables into ``signoff/pin_orders_1.1``, from the clean-clone build of
       run release_4. Earlier releases are rebuilt from their release commit
       on a clone with no lock folder beside it, where the lock check does
       not apply.
     - run rebuild_1 (commit 80306e8 rebuilt, 8 of 8 files equal to each
       list, pin orders equal to ``signoff/pin_orders_1.1``);
       ``make pin-orders-kept`` in ``make signoff``, ``pin-orders-kept-bad``
   * - 1.2-N1
     - After the fold, the steps that apply ``eco/*.patch`` (CI,
       ``make signoff``, ``make handoff``) fail on sources that already
       carry them, and the 1.1 bench runs sit in the ECO design files.
     - low
     - The 1.1 bench runs moved into the main design files with the fold
       (commit 0f2e8e4). CI, ``make signoff`` and ``make handoff`` apply no
       patches and cover release 1.2 alone. The 1.1 patches, change lists,
       ECO design files and ECO sign-off configurations stay in release
       commit 80306e8, and the ECO stage scripts stay for the next change.
     - ``make ci`` (ci_trial6) and ``make signoff`` (release_6) at
       1.2
   * - 1.2-N2
     - The kit's decap cells have no Liberty view, so neither their benefit
       nor their leakage can be shown, and placed after routing they can
       break spacing to the wires.
     - low
     - No decap cells are placed at either level, and the specification and
       the integration notes say why.
     - the fill cell lists of both finish stages (fill cells only)
   * - M1
     - The plan changed the top's revision with a spare tie or inverter.
       Synthesis folded ``REVISION`` into the read-data register's next
       state: bit 0's one is a term of the top-status read of address 1 and
       bit 1 has none, so no retied pin gives ``0x0000_0102`` while every
       other read keeps its data.
     - high
     - The select of address 1 is decoded again from the netlist's
       top-status term of addresses 0 and 1 (``_06689_``) and
       ``address[0]`` with spares of island 4, taken out of bit 0's next
       state and ORed into bit 1's (six spares, ``flow/eco/top.tcl``).
     - ``ssm_tb:revision`` on the patched copy (CI and run release_8);
       equivalence of the 1.3 top with the synthesized patched RTL and
       sign-off of ``icefall_ssm_eco`` (runs signoff_eco_1 and release_8)
   * - M2
     - The plan put the alarm in bit 15 of slice status register 3 and
       cleared it on a read of register 3, which software reads at start-up
       as the slice's identity: an identity read after an underrun would
       show ``0x0080_8005`` in slice 5 and clear the alarm unseen.
     - high
     - The alarm is bit 0 of slice status register 4, which reads zero and
       clears nothing up to 1.2, and only a read of register 4 clears it.
       Register 3 stays constant.
     - ``slice_tb:config,clear,alarm`` (an underrun at each edge from two
       before to two after the clearing edge, reads of registers 0 to 3
       and 5 to 255 that keep the alarm, resets with the alarm set and a
       read in the first cycle after ready time); ``ssm_tb:alarm`` (an
       error read of register 4 after a good one clears nothing, a reset in
       mid-traffic); both fail on the 1.2 RTL (11 of 12 slice runs and 5
       top runs fail there)
   * - M3
     - The plan left the used spare flop off the scan chains, so it would
       capture unknown data in shift and its logic would be untestable
       while every scan check still passed on its ``spare_`` name.
     - high
     - The island's AOI22 with ``scan_en`` and its inverse is the flop's
       scan multiplexer, and the flop sits in chain 3 between
       ``underruns[5]`` and ``overflow_drops[8]`` (1,834 flops, longest
       chain 1,856). The chain cover and the scan bench leave out a spare
       flop only while its D is tied low and its QN open, and trace a used
       one as a non-inverting link.
     - ``make scan-shift`` through all 36 chains of the 1.3 netlists (runs metal_1 and release_8); chain cover
       ``1 used spare flops, 0 on no chain``; ``make spare-scan-bad`` (the
       used flop taken off its chain is refused)
   * - M4
     - Nothing held the change to Metal1 to Metal4 or kept the clock
       wiring: the router moves neighbouring wires and clock trunks, and
       ``[frozen]`` ``clock_tree`` compares only cells, places and sinks.
     - high
     - The changed nets are routed in a session of their own on Metal2 to
       Metal4, with every other net held as special wiring, and their wires
       are encoded into the 1.2 database, whose other wires are never
       rewritten. A net that only gains a pin and has wiring above Metal4
       gets a branch from its nearest load, so its wire stays. The ECO
       sign-off files hold Via4 and above under ``[frozen]`` ``layers``.
     - ``frozen`` at both ECO levels (19 of 19, layers included); the
       mask-layer list of the hand-off; the slice's clock latency at SS and
       FF equal to 1.2's; flat hold on the 1.3 layouts +7.4 ps in both
       modes (runs metal_1 and release_8)
   * - P1
     - The plan kept the 1.3 flow unchanged after the fold. ``make signoff``
       would still compare the new netlists with the 1.2 hash list, which
       must fail once they hold the alarm, and its ECO lane would run the
       1.3 stages on new databases whose net names (``net881``,
       ``net1046``) name other nets, so both ECO levels would fail
       equivalence. ``make handoff`` would write the baseline into the 1.2
       folder.
     - high
     - The 1.2 hash check, the ECO lane, the ECO levels and the checks
       that compared 1.3 with 1.2 leave ``make signoff``, CI and ``make
       handoff``. They stay in commit 958075b, where a metal-only fix to
       the 1.3 silicon starts on a branch. ``make handoff`` writes
       ``build/handoff/power_baseline``, and the spare check reads no used
       list.
     - ``make signoff`` of the baseline on a clean clone (run baseline_3);
       1.2 and 1.3 rebuilt from 958075b equal to their hash lists (run
       rebuild_2)
   * - P2
     - Neither level set a power window. The slice's workload run spent
       most of its 4,844 ns on the reset walk and the configuration before
       one multiframe from empty buffers, and the top's mostly on
       calendar-swap sweeps, so the 48.93 mW and the class split described
       configuration.
     - high
     - Both workload runs print ``window_start_ns`` and ``window_end_ns``
       at the edges where position 0 is sent, around one whole multiframe
       of steady traffic after priming, and ``[power]`` of both levels
       takes them. ``signoff/LEVEL_whole_run.toml`` measures the whole run
       as before, and ``make signoff`` gives both. The slice's static drop
       stays under its 0.5% share in steady traffic, so the grid is
       unchanged.
     - Power and IR drop of both levels with the window, and the whole-run
       figures (runs baseline_trial and baseline_3); the power study in
       the specification, section Power
   * - P3
     - The plan let the folded RTL rewrite the alarm. A natural rewrite
       sets it from the counter increment, which stops at 65,535, so it
       would never set again after saturation, and no bench saturates
       ``underruns``.
     - high
     - The three patches are folded byte for byte, in the order model,
       RTL, bench, and the alarm stays as 1.3 wrote it.
     - The sign-off lock check, which holds the folded ``rtl/`` and
       ``model/`` (CI and run baseline_3)
   * - P4
     - The lock still held 1.2's ``rtl/``, ``tb/`` and ``model/``, so
       every landing of the fold would fail the lock check, and a lock of
       the benches taken before the mutant cases would shut them out.
     - high
     - The lock holds the folded ``rtl/`` and ``model/``, and the benches
       stay open for the mutant cases and the power window. The first
       commit of the step is the fold.
     - CI on the first landing (lock check of both levels)
   * - U1
     - Two slice mutants change the order in which the reset walk visits
       addresses (``ssm_engine.sv`` line 65, ``ssm_calendar.sv`` line 40),
       and every slice run passes.
     - none
     - No test: the walk still writes every calendar word and state entry
       within its 256 edges and ready time does not move. Nothing reads
       the memories during the walk, and a reset restarts it, so after
       ready time no port can tell the orders apart. Listed as a survivor.
     - Slice draw with seed 3 (run mutants_slice_1); copies of the RTL with
       each mutant pass all 12 slice runs from memories filled with ones,
       including the read-back after a reset
   * - U2
     - The clock inverted at the clock gate of service 121's held lower
       half (``ssm_clock_gate.sv`` line 9), and every slice run passes.
     - none
     - No test: the register loads at the falling edge of the cycle in
       which the even word is stored, and its only reader, the odd word's
       row, is formed at a later edge, so its value at every rising edge is
       unchanged. In a layout it would be a half-cycle path. Listed.
     - Slice draw with seed 5 (run mutants_slice_1); an RTL copy with the
       mutant passes all 12 slice runs
   * - U3
     - The walk's state write enable (``walk_write & !walk_index[7]``,
       ``ssm_engine.sv`` line 275) stuck at 1 in slice 6, and every top
       run passes.
     - none
     - No test: the walk then writes the same zeros to the same 128 state
       entries a second time, and no position reads the state during the
       walk, so the memory holds the same contents at every edge. Listed.
     - Top draw with seed 2 (run mutants_top_1); an RTL copy with the
       mutant in all eight slices passes every top run
   * - U4
     - The clock inverted at the gate of write-queue entry 0 in slice 0
       (``ssm_clock_gate.sv`` line 9), and every top run passes.
     - none
     - No test: the entry loads the same row half a cycle early, and it is
       read only after the next edge, because the ingress ready keeps the
       queue to seven rows, so it is never full when a row is stored.
       Listed.
     - Top draw with seed 3 (run mutants_top_1); an RTL copy with entry 0
       inverted in every slice passes every top run
   * - U5
     - Bit 11 of the top's multiframe count stuck at 0
       (``ssm_sequencer.sv`` line 83), and every top run passes.
     - none
     - No test: top status 0 shows the bit only from multiframe 2,048,
       about 7.0 million cycles after reset, while the longest run lasts
       266,000. It is a long counter of the kind the mutant bars allow
       for. Listed.
     - Top draw with seed 5 (run mutants_top_1)
   * - 1.4-R1
     - The plan balanced the tree to the macro pins behind the new memory
       gates. The baseline clocks the macros ahead of the mean register
       (about 40 ps, the calendars 15 ps) to spare hold buffers at the
       memory inputs, and the step that builds this finds the macro pins on
       the clock port's net, which they leave once the gate is in the
       wrapper. Keeping the advance puts the gate's clock pin some 60 ps
       ahead of the macro pin, which would leave the calendar enable, with
       its ``slice_id`` compare, about 7 ps.
     - high
     - Each gate sits between its branch's feed buffer and the macro's pin
       buffer, and the step finds the macro pins behind the gates. The
       feed is chosen for the aim at the macro pin, tried at three points
       towards the macro, with the macro branches allowed 55 ps of slew.
       Every gate enable is timed at the gate pin. The calendar gates open
       on the walk, the bank's position read and a held calendar request
       for the bank, whatever slice it names, so ``slice_id`` stays at the
       macro's own enable.
     - Run release_10: gate pins 60 to 65 ps ahead of the macro pins;
       calendar gate enables +351.7 and +354.7 ps and the calendar chip
       enables +84.7 and +85.9 ps (baseline +67.1 ps); advance 19.4 and
       22.3 ps at the calendars, 25.2 to 35.2 ps at the buffer banks and
       19.3 ps at the state memory; 503 hold buffers against 522;
       utilization 51.97% (``make memory-gates``)
   * - 1.4-R2
     - The skid words sit in the west strip, whose tree hangs every sink on
       ``clk_strip`` and has no gated branch. A skid gate on that net would
       drive its 41 flops directly, about 130 ps late with about 190 ps of
       slew at SS, and these flops are port registers, which must stay
       within 30 ps of the mean.
     - high
     - Each skid gate has a driver of its own on the strip's run, moved up
       the run to the net that brings its registers nearest the strip's
       free registers, above the strip's delay buffers. One driver for all
       eight gates left the registers of port 4 30.0 ps late, because each
       gate's tree comes out a little different. The gated trees are built
       as the region's.
     - Run release_10: port registers of the top within 19.9 ps of their
       mean at SS; worst clock slew 49.1 ps at SS and 45.4 ps at TT;
       SIGNOFF PASS at the top
   * - 1.4-R3
     - The top repairs input hold to 5 ps, the flat run reads the top's
       inputs about 6 ps worse, and the new gates move the capture clocks of
       exactly the closest flat hold ends (``cfg_in_data`` into the decoder,
       ``cli_*`` into the skid words).
     - high
     - The data inputs of the gated registers (``cfg_in_data``,
       ``cli_data``, ``cli_sid``, ``cli_sof``, ``cli_eof``) are padded to
       11 ps at the port. ``cfg_in_valid`` and ``cli_valid`` keep 5 ps,
       since ``cfg_in_valid`` starts the top's worst setup path.
     - Run release_10: flat hold at FF +8.1 ps in both modes (baseline
       +3.5 ps functional); the closest flat hold ends are again
       ``cfg_in_data`` into the decoder; 1,423 port hold buffers against
       857
   * - 1.4-U1
     - The skid gate of client port 5 held closed, and every top run
       passes.
     - none
     - No test while the benches are locked. No top run stalls lane 5, so
       port 5 never loads its skid word (the other ports load theirs 30 to
       53 times). For the step after the release: flood client 5 until
       slice 5's ingress fills, as the workload run floods service 5 of
       slice 3, so that port 5 takes a word into its skid register. The
       bench already checks every accepted word. Listed as a miss in 1.4.
       Closed in release 1.5: once the workload's window has ended, every
       client offers a word at every edge, and the run fails if a lane
       never stalls, so every port loads its skid word.
     - ``make gates-closed`` (run gates_closed_1): 5 of 6 cases caught in
       1.4; run s64_pass_1: 12 of 12 at 128 services, the skid gates of
       all eight ports among them, and it joins ``make signoff``
   * - 1.4-U2
     - The calendar gate enables' request term stuck at 1 (``ssm_calendar``
       line 51, banks 0 and 1), and every slice run passes.
     - none
     - No test can see it: the gate only opens more often, and the macro's
       own chip enable still decides every access. The sign-off command
       did not replace these two mutants by proof, because its proof
       compares the gated macro clock pin, which does differ. The slice's
       control draw catches 18 of 20 (at least 14 are needed). Listed.
       Looked at again in release 1.5, when the benches opened: the only
       change is extra edges at the calendar's clock pin while its chip
       enable is low, the macro's model acts on nothing then, and no port
       carries the macro clock. A bench that reaches the clock pin, binds
       a checker into the wrapper or replaces the locked macro model is
       refused by the sign-off command's bench rules or breaks the lock,
       and a check on the macro's own pins is wrong by the specification,
       since the gate enable is wider than the chip enable on purpose (it
       failed the unmutated configuration run). Still listed, at both
       sizes.
     - The command's draw on the 1.4 RTL (run gates_closed_1); run
       s64_pass_1: the same two survivors at 128 and at 64 services
   * - 1.4-U3
     - The swap opcode sent down the request chain (``to_slice`` stuck at
       1 in ``ssm_cfg_decoder``), and every top run passes.
     - none
     - Known since 1.3: every slice ignores the swap opcode, so no port of
       the block sees the request. Listed. In release 1.5 the swap word
       was traced again: every node takes it into its request registers,
       none claims it, and nothing reads those registers while valid is
       low, so it stays listed.
     - The command's draw on the 1.4 RTL (run gates_closed_1): 19 of 20 in
       control logic; run s64_pass_1: the same survivor at both sizes
   * - D1
     - The plan checked the slice's side pins against the length of its
       edges. The 1.4 pin step stacks every side pin below the macro row
       on M4 at 0.144 µm, 403 slots a side, from 1.07 to 68.56 µm, and
       stops when the stack passes the macro floor. In a slice of about
       100 µm two stacked banks put that floor near 56 µm.
     - high
     - The pins stand on every second M4 track (0.096 µm) with the 1.4
       gap between buses, checked before the outline was fixed: the stack
       ends at 49.37 µm, 3.48 µm under the floor of 52.854 µm at the bank
       columns. The pin step still stops the floorplan if the stack
       passes the floor.
     - Run s64_pass_1: the slice floorplan's ``pins: 729 side pins from
       1.08 to 49.37 um``; its routed slice has no router violation
   * - D2
     - Every own script of 1.4 on the derivative holds its pins to the
       tables of 1.1, with offsets up to 68.556 µm and supply shapes
       124.416 µm wide, which no slice of about 100 µm can equal.
     - high
     - The derivative writes its own pin-order and pin-shape tables at its
       freeze (``signoff/pin_orders_s64``), later runs are held to them,
       and the order of the pins along each edge is held to that of 1.4.
       The 1.1 tables stay for the 128-service build.
     - ``make pin-orders-derivative VARIANT=s64`` and its bad input
       ``make pin-orders-derivative-bad`` (an edge order swapped); run
       s64_pass_1
   * - D3
     - A generate branch that picks the macro from ``SERVICES`` adds a
       scope to every macro's instance name, which the flow, the spare
       lists and the hash list name, so the 128-service netlist would no
       longer equal ``release_1.4.sha256``.
     - high
     - The build picks the wrappers' macros by a define
       (``SSM_SMALL_MEMORIES``), so the instance names stay
       ``u_macro``. The 128-service build was synthesized again before any
       derivative layout and compared with the 1.4 hash list.
     - Run s64_pass_1: both 128-service netlists equal the list, and the
       laid-out views too (8 of 8 files)
   * - D4
     - The plan stopped elaboration at every value but 64 and 128, against
       its own accepted range of 64 to 128 services.
     - medium
     - The 1.4 memories serve 65 to 128 services and the small ones
       exactly 64. Only a value outside 64 to 128, or the small memories
       at any value but 64, stops elaboration, with a message.
     - ``make elaboration-sizes``: 63, 64, 96, 128 and 129 services with
       each memory choice, 9 of 9 cases; ``make elaboration-sizes-bad``
   * - D5
     - The plan put the derivative's outline into the project's own
       sign-off files, where a later edit can grow it.
     - high
     - The outline is fixed at the end of the derivative's first full pass
       (its RTL freeze) and goes into the specification's limits of both
       derivative levels as ``die_area_um2`` goals: 113,660 µm² for the
       die and 9,776 µm² for the slice.
     - Run s64_pass_1 gives the outline. The specification's limits hold
       the goals, at most 113,661 and 9,777 µm², and run release_13_s64
       passes them at both levels
   * - 1.5-U1
     - An extra mutant draw of the 64-service slice (``--seed 2``): bit 6
       of ``in_sid`` stuck at 0 where the ingress picks its store slot, and
       every slice run passes.
     - none
     - At 64 services no output can change: every use of the store slot
       is gated by the range check, which drops the word of any service
       with bit 6 set. Listed as redundant logic of the smaller build.
     - The draw with ``--seed 2`` on the slice bench of release 1.5, by
       hand; the command's own draw passes at both sizes
   * - 1.5-U2
     - The assertion case ``ingress_ready_unguarded`` (the ingress ready
       without its queue guard) at 64 services, and every slice run
       passes.
     - none
     - The run that meets the guard at 128 services (``test=services``,
       seed 10) does not fill the ingress queue at 64. ``make
       assertions-bad`` therefore runs with the 128-service build only.
       Listed in ``signoff/pending`` for a slice run that fills the queue
       at 64 services.
     - Run s64_pass_1 (the bad inputs of the 64-service build)
