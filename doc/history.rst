Icefall-SSM release history
===========================

Icefall-SSM has kept the outline of RTL freeze and the pins of release 1.0
through every release. Release 1.5 is the released design, and its figures
are in the Icefall-SSM README. This history keeps what each release changed,
the run that signed it off, its figures and how it is rebuilt.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Sign-off run
   * - 1.0
     - dd20180
     - The first release
     - release_1 (on commit 5eff6d8) and release_2
   * - 1.1
     - 80306e8
     - Slice status counters clear on read, and a revision register, as
       an ECO on the 1.0 layouts
     - release_4
   * - 1.2
     - 56b8e29
     - A new base layout with islands of spare cells, at the function of
       1.1
     - release_6
   * - 1.3
     - 958075b
     - An underrun alarm, as a metal-only change on the 1.2 layouts
     - release_8
   * - Power baseline
     - 06f8f04
     - The 1.3 function folded into the sources and laid out anew (not a
       release)
     - baseline_3
   * - 1.4
     - f727b8d
     - Clock gates that lower the power, at the function of 1.3
     - release_10
   * - 1.5
     - 9f81e59
     - A full buffer starts a service whatever its threshold, a closed
       top abstract and the slice's constraints written by the timer, on a
       new layout, with the 64-service build beside it
     - release_12 and release_12_s64

Release 1.0
-----------

Release 1.0 is commit dd20180. Its figures come from two runs of
``make signoff``, each on a clean clone with an empty ``build``, which
rebuilt both levels from the RTL to GDS, ran the sign-off command whole on
the slice and then on the top, and ran the project's own checks. Run
release_1, on commit 5eff6d8, wrote the top's rows of ``runs/signoff.csv``.
Run release_2, on the release commit itself with nothing changed, gave the
same figures and compared both levels with those rows. In both, each level
ended ``SIGNOFF PASS``, and every own check passed. The run records are
``runs/release_1.rst`` and ``runs/release_2.rst``. Release 1.1's run
release_4 rebuilt 1.0 with the GDS written without time stamps (the only
change to its scripts) and found its synthesized and final netlists, LEF
and GDS equal to the hashes in ``signoff/release_1.0.sha256``, which are
also those of release_1 and release_2 (``runs/reproducible_1.rst``).

Release 1.1
-----------

Release 1.1 is commit 80306e8. It changes two registers (Icefall-SSM
interface, sections Status counters and Configuration packets). The slice
status counters clear on read, so each read of slice status register 0, 1
or 2 returns the events since the read before and starts the next count
with the event of the clearing edge. Top status register 1 returns the
revision, ``0x0000_0101``. Nothing else changes at the ports.

It was built as an ECO on the signed-off 1.0 layouts. At that commit the
1.0 RTL, benches and models stayed as released and locked, and the change
was three patches in ``eco/``, which make applied to a copy under
``build/eco``. Each level had one ECO stage on its 1.0 final database
(``flow/eco``). The changed cones of the 80 counter registers of the slice
and two read-data registers of the top were copied from the netlist of the
patched RTL, stopping at every old net that the equivalence checker proves
to carry the same function. The new cells were placed with every 1.0 cell
fixed, the logic that nothing read any more was swept, the touched nets
were routed again, and the new logic was repaired with buffers and its own
sizes. The 1.0 finish, view and GDS steps followed unchanged. No flip-flop
was added. The specification, section Release 1.1, has the details.
Release 1.2 folds the patches into the sources, and the patches, change
lists and ECO sign-off configurations remain in commit 80306e8.

Run release_4, ``make signoff`` on a clean clone of the release commit with
an empty ``build``, rebuilt release 1.0, checked its views against the
committed hashes, built the ECO of both levels on it, ran the sign-off
command whole on all four levels and the project's own checks on both
releases. It ended ``signoff: PASS, 109 checks`` (39 steps and their
detail lines) in 108 minutes. The sign-off command gave ``SIGNOFF PASS`` at
``ssm_slice`` and ``icefall_ssm`` (release 1.0) and at ``ssm_slice_eco``
and ``icefall_ssm_eco`` (release 1.1). The run record is
``runs/release_4.rst``.

.. list-table:: What the ECO kept and changed (sign-off, run release_4)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Kept from 1.0: ports, pins, pin order, outline, placement, clock tree
     - all (frozen check PASS)
     - all (frozen check PASS)
   * - Cells added, removed
     - 280, 158 (goals at most 300, 200)
     - 13, 4 (goals at most 40, 50)
   * - Cells moved, resized
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - 761 (goal at most 800)
     - 59 (goal at most 150)
   * - Setup and hold at sign-off
     - +34.3 ps and +7.9 ps (1.0: +52.2 ps and +7.9 ps)
     - +19.6 ps and +8.6 ps (1.0: +20.2 ps and +8.6 ps)

Open in 1.1: nothing on the pending list. The weaknesses of 1.0 stand (the
memories have no layout, DRC runs on drawn windows, one top control mutant
survives for the reason the interface gives). The ECO took 18 ps of the
slice's setup margin, on the clear path from the slice number to the
counters, and the request fields leave the slice up to 33 ps later at SS,
which the request bus absorbs (flat setup slack 382.8 ps, was 400.6 ps).
The two commits that followed the release commit (f2e030b and a73855c)
changed only documents and run records.

Release 1.2
-----------

Release 1.2 is commit 56b8e29. It keeps the function of release 1.1 and
gives both levels a new base layout with islands of spare cells, so that a
fix found after tape-out can be made in metal alone. Both levels are laid
out anew from synthesis, the slice with 32 islands and the top with 10. An
island holds two NAND2, two NOR2, two inverters, a buffer, an AOI22, an
OAI22, a flip-flop and a tie-low and a tie-high cell, with every input tied
low and every output open. The pins, outline, keep-out, floorplan, power
grid and bumps are those of 1.1, and software sees no difference (the
revision register still reads ``0x0000_0101``). The 1.1 patches are folded
into ``rtl/``, ``tb/`` and ``model/``, which the lock then held.

Both route stages also take out hold buffers that later setup repair made
surplus. This raised the flat functional setup slack, on the configuration
input, from +3.7 ps in the first 1.2 trial to +28.6 ps (1.1: +11.0 ps). The
slice's sign-off setup slack is +46.6 ps (1.1: +34.3 ps, 1.0: +52.2 ps). Its
worst path now runs from ``slice_id`` into a calendar's chip enable, across
the slice from the south pins to the macros in the north-east. Two hold
buffers stay on it, because on the route stage's estimates taking either
out would leave too little hold (run record margins_1). The specification
has the details in section Release 1.2, and the integration notes say what
changes for the chip.

Run release_6, ``make signoff`` on a clean clone of the release commit with
an empty ``build``, built both levels from the RTL to GDS, ran the sign-off
command whole on the slice and then on the top, and ran the project's own
checks on the final layouts. It ended ``signoff: PASS, 57 checks`` (22
steps and their detail lines) in 95 minutes. The run record is
``runs/release_6.rst``. ``make signoff`` at this release signed off 1.2
alone. It did not rebuild 1.0 and did not run the ECO stage. From release
1.3 on, ``make signoff`` built 1.2 first and checked it against
``signoff/release_1.2.sha256``.

.. list-table:: Release 1.2 against 1.1 (sign-off, runs release_4 and release_6)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Slice utilization
     - 51.68%
     - 51.94%
   * - SLVT share of cells, slice and top
     - 9.3% and 1.1%
     - 7.7% in the slice, 1.4% at the top
   * - Slice setup and hold at sign-off
     - +34.3 ps and +7.9 ps
     - +46.6 ps setup, +10.7 ps hold
   * - Top setup and hold at sign-off
     - +19.6 ps and +8.6 ps
     - +46.6 ps setup, +7.5 ps hold
   * - Flat setup at SS and hold at FF, functional
     - +11.0 ps and +8.1 ps
     - +28.6 ps and +7.4 ps
   * - Flat setup at SS and hold at FF, shift
     - +186.2 ps and +8.1 ps
     - +169.2 ps and +7.4 ps
   * - Static IR drop in the slice and above it, worse rail
     - 0.396% and 1.386%
     - 0.396% and 1.388%
   * - Power at TT with the workload, slice and block
     - 48.86 mW and 394.48 mW
     - 48.93 mW and 395.14 mW
   * - Spare cells, slice and top
     - none
     - 384 in 32 islands and 120 in 10, the spare check passes at
       placement and at finish
   * - Pins of both levels against 1.1
     -
     - 7 tables of orders and shapes equal to 1.1
   * - Liberty arcs moved against 1.1
     -
     - every pin kept; at SS the slice's minimum clock period went from
       911.5 to 867.7 ps, and at the top the hold of ``cfg_in_data`` rose
       by up to 77.4 ps and the clock to output of ``cfg_out_data`` by up
       to 73.9 ps (integration notes, section Release 1.2)

Open in 1.2: nothing on the pending list. The weaknesses of 1.0 stand (the
memories have no layout, DRC runs on drawn windows, one top control mutant
survives for the reason the interface gives). No change had used the spares
yet, so the metal-only method in the integration notes was untried, the
spare check had no list of used spares for it, and the spare flops were on
no scan chain. Some margins are smaller than in 1.1, each still positive:
the top's hold at sign-off (+7.5 ps, was +8.6 ps) and the flat hold (+7.4
ps, was +8.1 ps), both after the hold-buffer recovery, and the client-ready
bus into slice 7 (+88.3 ps, was +129.7 ps) on the new slice layout. The
first make signoff of 1.2 (run release_5, which wrote the sign-off records)
failed only on stale bad inputs of the assertion check, fixed before
release_6. Commits after the release commit change only documents, run
records and the 1.2 hash list.

Release 1.3
-----------

Release 1.3 is commit 958075b. It adds an underrun alarm to each slice, bit
0 of slice status register 4, which every underrun sets and a read of that
register clears, and top status register 1 returns ``0x0000_0102``
(Icefall-SSM interface, sections Status counters and Configuration
packets). Nothing else changes at the ports. It is a metal-only change on
the 1.2 layouts: no cell is added, removed, moved or resized at either
level, and only the Metal2 to Metal4 and Via1 to Via3 masks differ from
1.2. At the release commit the main ``rtl/``, ``tb/`` and ``model/`` are
those of 1.2, which the lock then held, and the change is three patches in
``eco/``, which make applies to a copy under ``build/eco``. The power
baseline later folded them into the sources, and the files named below
stay in the release commit.

Each level has one ECO stage on its 1.2 finished database (``flow/eco``).
In the slice, 13 spare cells of islands 31 and 32 make the alarm flop with
its scan multiplexer (the island's AOI22), its next state, the decode of
register 4 and the OR into response bit 0. The flop sits in scan chain 3.
At the top, 6 spares of island 4 take the read of register 1 out of
read-data bit 0 and put it into bit 1, because synthesis folded the
revision into that logic. The changed nets (24 in the slice, 11 at the
top) are routed on Metal2 to Metal4 in a session that holds every other
net as special wiring, and their wires are then written into the 1.2
database, so every other wire and the clock tree stay as they were. The
used spares are listed in ``eco/ssm_slice.spares`` and
``eco/icefall_ssm.spares``, which the spare check reads. The specification
has the details in section Release 1.3 (run record metal_1 the trials), and
the integration notes say what changes for software and the chip.

Run release_8, ``make signoff`` on a clean clone of the release commit with
an empty ``build``, rebuilt release 1.2 from the sources and found its
views equal to ``signoff/release_1.2.sha256``, built both ECO stages on it,
ran the sign-off command whole on all four levels and ran the project's own
checks on both releases. It ended ``signoff: PASS, 117 checks`` (47 steps
and their detail lines) in 115 minutes, with ``SIGNOFF PASS`` at
``ssm_slice``, ``icefall_ssm``, ``ssm_slice_eco`` and ``icefall_ssm_eco``,
each compared with its sign-off record. The run record is
``runs/release_8.rst``, and the sign-off record of the ECO levels was
written by run signoff_eco_1. At 1.3 the test command ran 15 steps, in two
more lanes than later, and took 972 s (run ci_trial8).

.. list-table:: Release 1.3 against 1.2 (sign-off, runs release_6 and release_8)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Cells added, removed, moved, resized
     -
     - none at either level (frozen check PASS, base layers included)
   * - Spares used, slice and top
     -
     - 13 of 384 and 6 of 120
   * - Nets rerouted, slice and top
     -
     - 24 and 11 (goals at most 40 and 20)
   * - Masks that differ from 1.2
     -
     - M2, M3, M4, V1, V2, V3 at both levels
   * - Slice setup and hold at sign-off
     - +46.6 ps and +10.7 ps
     - +46.6 ps and +10.7 ps
   * - Top setup and hold at sign-off
     - +46.6 ps and +7.5 ps
     - +46.6 ps and +7.5 ps
   * - Flat setup at SS and hold at FF, functional and shift
     - +28.6/+7.4 ps and +169.2/+7.4 ps
     - the same
   * - Slice clock insertion at every sink, SS and FF
     -
     - within 0.5 ps of 1.2's (largest move +0.49 ps at SS)
   * - Power at TT with the workload, slice and block
     - 48.93 mW and 395.14 mW
     - 48.93 mW and 395.13 mW
   * - Static IR drop in the slice and above it, worse rail
     - 0.396% and 1.388%
     - 0.396% and 1.388%
   * - Liberty arcs moved against 1.2
     -
     - every pin kept; at the top none by more than 0.5 ps; in the slice
       the clock to output of ``creq_out_addr[7]`` +6.3 ps and the hold of
       ``slice_id[2]`` -5.9 ps at SS, the minimum period unchanged
   * - Scan chains
     - slice 1,808 to 1,856, top 340 to 812
     - slice chain 3 is 1,834 with the alarm flop (was 1,833); all 36
       shift through
   * - Pins of both levels
     - equal to 1.1's
     - equal to 1.1's (7 tables of orders and shapes)

Open in 1.3: nothing on the pending list. The weaknesses of 1.0 stand (the
memories have no layout, DRC runs on drawn windows, one top control mutant
survives for the reason the interface gives), and the margins of 1.2 are
unchanged. The drawn mutants of the sign-off command landed on none of the
new lines, so the alarm and revision logic were mutated by hand instead (12
slice mutants and one top mutant, each killed by the new bench runs; run by
hand, not in CI). The slice bench's mid-traffic reset case reads two values
inside the reference model to know that the alarm is set, and the top model
checks a read of register 4 only within bounds while an earlier read may
still be settling, so the top's ``alarm`` run checks its own values
exactly. The route of a metal-only change is found by trial: one branch had
to start from a load named by hand (``eco_anchors``), since from the
nearest load the router could not close beside the held wiring. The spare
check holds used spares to their island boxes and leaves their exact places
to the sign-off command's ``frozen`` check. ``make scan-shift`` checks the
chain lengths only when a length report is given, which ``make signoff``
makes sure of. The first make signoff of 1.3 (run release_7, commit
fbd02d2) was stopped on its one failure: the slice's used-spare list, which
the spare check refused because it still named a spare that the last layout
change had freed. The list was corrected before run release_8. Commits
after the release commit change only documents, run records and the 1.3
hash list.

Mutant draws beyond the sign-off command's own, made by hand on the 1.3
slice with seeds 2 and 3 (29 of 30 and 20 of 20; 27 of 30 and 19 of 20),
left survivors in logic that 1.3 does not change: a queue pop stuck at 1
for service 36 (``ssm_ingress.sv``, line 104), the order in which the reset
walk visits addresses (``ssm_engine.sv``, line 65, and ``ssm_calendar.sv``,
line 40), one in ``ssm_buffer.sv`` (line 20), and service 71's threshold
reset to 2 instead of 0 (``ssm_engine.sv``, line 103). They stay open
without a better test in this release. The power baseline kills three of
them and gives the reason for the reset-walk order. The last would fall to
a read of all 128 thresholds right after reset, the reset-walk order is not
visible at a port once the walk is over, and the other two were not
analysed. The command's own draw, which the sign-off bars judge, kills all
of its mutants in the slice.

The power baseline before release 1.4
-------------------------------------

Before release 1.4, main held the 1.3 function in its sources and a new
layout of both levels built from them (commit 06f8f04), which is the
baseline that the power work of 1.4 is measured against. The baseline was
signed off but was not a release, and 1.3 stayed the released design until
1.4.

The three 1.3 patches are folded byte for byte into ``rtl/``, ``tb/`` and
``model/`` (commit 5249584), which the sign-off lock holds, and the 1.3
bench runs moved into the main design files. The revision stays
``0x0000_0102``. Ports, pins, outline, floorplan, grid, bumps, spare
islands and every flow setting are those of 1.3, so the baseline differs
from 1.3 by the fold alone. Both levels were laid out anew from synthesis
with the alarm in the RTL, and every spare is free. The synthesized slice
netlist and the slice LEF equal those of 1.3 byte for byte. The 1.2 hash
check, the ECO lane and the ECO levels left ``make signoff``, CI and
``make handoff``. They stay in the 1.3 release commit, where a metal-only
fix to the 1.3 silicon starts on a branch. The baseline's ``make handoff``
wrote ``build/handoff/power_baseline``.

The spare check and the scan checks still take a used-spare list, for a
metal-only change on the new layout. The metal-only lane of release 1.3
(the patches in ``eco/``, the ECO stages, the ECO levels, the mask-layer
and clock-insertion checks and the 1.2 hash check) stays in commit 958075b.
A metal-only fix to the 1.3 silicon starts on a branch there, not on main,
because main's layouts are new and the 1.3 stages name nets of the 1.2
database.

Both workload runs measure power in a window of steady traffic: one whole
multiframe (3,400 cycles) after the reset walk, the configuration and the
priming of the buffers, in which each slice carries 1,024 data words of 128
services, one word per 3.32 cycles. ``make signoff`` also measures the
whole run, as 1.2 and 1.3 were measured, and studies where the power goes
(``make power-study``). The specification gives the study and a table of
levers in section Power. The benches gained cases for the mutants that
earlier draws left standing (runs mutants_slice_1 and mutants_top_1).

Run baseline_3, ``make signoff`` on a clean clone of commit 06f8f04 beside
the lock, with an empty ``build`` and an empty HOME, built both levels from
the RTL to GDS, ran the sign-off command whole on the slice and then on the
top, measured both levels over the whole workload run, studied the power
and ran the project's own checks. It ended ``signoff: PASS, 60 checks`` (25
steps and their detail lines) in 97 minutes, with ``SIGNOFF PASS`` at
``ssm_slice`` and ``icefall_ssm``, each compared with its sign-off record.
The run record is ``runs/baseline_3.rst``. The two runs before it
(baseline_1 and baseline_2) were stopped on an assertion case that still
held the 1.2 copy of the slice configuration unit and on a check of the
power study, both fixed before baseline_3 (``runs/baseline_1.rst``).
Releases 1.2 and 1.3 rebuild from 958075b to their hash lists (run
rebuild_2). On the baseline the test command took 956 s alone (run
ci_trial11).

.. list-table:: The baseline against release 1.3 (runs release_8 and baseline_3)
   :header-rows: 1

   * - Figure
     - 1.3
     - Baseline
   * - Slice setup and hold at sign-off
     - +46.6 ps and +10.7 ps
     - +54.4 ps and +8.3 ps
   * - Top setup and hold at sign-off
     - +46.6 ps and +7.5 ps
     - +54.3 ps and +7.6 ps
   * - Flat setup at SS and hold at FF, functional
     - +28.6 ps and +7.4 ps
     - +57.9 ps and +3.5 ps
   * - Flat setup at SS and hold at FF, shift
     - +169.2 ps and +7.4 ps
     - +224.7 ps and +6.4 ps
   * - Power at TT over the whole workload run, slice and block
     - 48.93 mW and 395.13 mW (runs of 4,844 and 59,064 ns)
     - 49.45 mW and 399.30 mW (runs of 5,391 and 59,138 ns)
   * - Power at TT in the window, slice and block
     -
     - 49.36 mW and 399.70 mW (one multiframe of steady traffic)
   * - Static IR drop in the slice and above it, worse rail
     - 0.396% and 1.388%
     - 0.406% and 1.400% (in the window)
   * - Slice utilization
     - 51.94%
     - 51.97%
   * - SLVT share of cells, slice and top
     - 7.7% and 1.4%
     - 8.0% and 2.2%
   * - Cells, slice (synthesized, placed) and top (placed, besides the
       slices)
     - 18,702 and 21,462; 12,630
     - 18,702 and 21,546; 12,418
   * - Latency, word and upper half, spread over the slices
     - 11 and 10 cycles, spread 0
     - 11 and 10 cycles, spread 0
   * - Scan chains, slice and top (36 in all)
     - slice 1,832, 1,856, 1,808, 1,834; top 340 to 812
     - slice 1,832, 1,838, 1,827, 1,833; top 340 to 812
   * - Spares used
     - 13 of 384 and 6 of 120
     - none (every spare free)

The baseline left these open, besides the weaknesses of 1.3. The flat
functional hold slack was +3.5 ps, positive but below 1.3's +7.4 ps
(release 1.4: +8.1 ps). Five survivors of the extra mutant draws stay
listed with their reasons (design review, rows U1 to U5). The top bench's
runs take 49 to 70 s together, over the 40 s the sign-off command asks for.
The memories count both their Liberty power and the specification's
budget, which the locked limits add, so 42.3 mW of the slice's 49.4 mW are
memory. The levers of the specification's section Power are estimates, and
release 1.4 built the first three.

Release 1.4
-----------

Release 1.4 is commit f727b8d. It lowers the power in steady traffic at the
function, ports, pins and revision (``0x0000_0102``) of release 1.3. Both
levels were laid out anew from the RTL with clock gates on the seven
memories of each slice (one for each clock pin, eight a slice), on the
ingress's per-service pointers and limits (one for each group of 16
services), on the top's configuration decoder and on the client skid words
(commit 2abedae). The specification gives the gates, their enables, what
they do in scan shift, the layout changes and the power study beside the
baseline's, in section Release 1.4. The benches, models and limits are
those of the power baseline, and the sign-off lock holds them.

Run release_10, ``make signoff`` on a clean clone of f727b8d beside the
lock with an empty ``build`` and an empty HOME, ended ``signoff: PASS, 60
checks`` in 106 minutes, with ``SIGNOFF PASS`` at ``ssm_slice`` and
``icefall_ssm``, each compared with its sign-off record, and every own
check passing. Every power goal of the release is a goal in the level's own
sign-off file and passed. ``make handoff`` then wrote
``build/handoff/release_1.4`` and ``make release-sums`` the list
``signoff/release_1.4.sha256`` (run record ``runs/release_10.rst``). The
candidate before it (run release_9) gave the same layouts and ``SIGNOFF
PASS`` at both levels, but its ``make assertions-bad`` refused a slice case
that still held the baseline's copy of the configuration node, which
commit ccfe4dc refreshed.

After the release, commit 3d6cdf8 moved the routed slice ECO's hold repair
of the ends under the margin into the tool set's hook in ``tools/``, which
runs the same commands. A clean-clone build of it equals the 1.4 hash list
in all 8 files (run rebuild_4). Before that, the test command took 17
minutes on commit 37b3c8a at low priority beside a sign-off run (run
ci_trial12) and 871 s alone on commit e24b2ca (run ci_trial13).

.. list-table:: Release 1.4 against the power baseline (runs baseline_3 and release_10)
   :header-rows: 1

   * - Figure
     - Baseline
     - Release 1.4
     - Goal
   * - Slice power in the window
     - 49.36 mW
     - 27.86 mW
     - at most 29.0 mW
   * - Slice power without the memory budget that the limits add
     - 30.86 mW
     - 9.36 mW
     - at most 10.5 mW
   * - Top's own logic in the window
     - 4.80 mW
     - 4.04 mW
     - at most 4.1 mW
   * - Block power in the window
     - 399.70 mW
     - 226.94 mW
     - at most 236 mW
   * - Slice and top setup and hold at sign-off
     - +54.4/+8.3 ps and +54.3/+7.6 ps
     - +50.1/+7.9 ps and +58.3/+8.6 ps
     - no negative slack
   * - Flat setup at SS and hold at FF, functional and shift
     - +57.9/+3.5 ps and +224.7/+6.4 ps
     - +43.5/+8.1 ps and +287.9/+8.1 ps
     - no negative slack
   * - Slice utilization
     - 51.97%
     - 51.97%
     - at most 52.0%

Most of the saving is in the memories' clock power (18.58 mW of the
slice's 21.50 mW), which rests on the kit's memory model and is an
estimate. The memory budget that the limits add (18.5 mW a slice) stays in
every figure. Open in this release: the skid gate of client port 5 held
closed passes every locked top run, because no run stalls lane 5, and two
slice control mutants that only open a calendar gate more often survive the
sign-off command's draw (design review, rows 1.4-U1 and 1.4-U2). Both are
listed for the step after the release, when the benches open again.

Release 1.5
-----------

Release 1.5 is commit 9f81e59. It mends one fault of function and three of
the hand-off, in both builds, and lays out both levels of both builds
anew:

- A service that is not primed now also starts when its buffer is full,
  whatever its threshold (commit cbe5ec6). Space is freed a row of two
  words at a time, so while a service's read count is odd its buffer is
  full at 15 unsent words, and in 1.4 a threshold of 15 was then never
  exceeded. The slice bench's ``full`` case (commit 6f08084) fails on the
  1.4 engine and passes on 1.5.
- The top's abstract obstructs M1 to M9 over the die less the keep-out
  (commit 93bdeb9), held by ``make abstract-check``.
- The slice's hand-off SDC files are written by the timer (commit 6a83dc7).
- The bus plan's slack tables are those of the 1.5 layouts, and ``make
  signoff`` compares them with its own flat run (commits c009fad,
  23588d5, 9f81e59).
- The routed slice ECO repairs slew where the extracted slew is over
  (commit 7ed4415). A first candidate, run release_11 on commit 23588d5,
  found three pins of the 64-service slice over the slew limit at SS in
  the sign-off command's electrical check and was stopped. The
  128-service slice has no such pin and its views are unchanged by the
  ECO's new round.

Run release_12, ``make signoff`` of the 128-service build on a clean clone
of 9f81e59 beside the lock with an empty ``build`` and an empty HOME, ended
``signoff default: PASS, 64 checks`` in 84 minutes, with ``SIGNOFF PASS``
at ``ssm_slice`` (28 passed) and ``icefall_ssm`` (29 passed), and every
power goal of the release passed (3 of 3 in the slice, 6 of 6 at the top). Run release_12_s64, ``make signoff VARIANT=s64`` on a
second clean clone beside it, ended ``signoff s64: PASS, 59 checks`` in 56 minutes, with ``SIGNOFF PASS``
at ``ssm_slice_s64`` (27 passed) and ``icefall_ssm_s64`` (29 passed). Both levels of each
build were signed off with ``--record``, since the slice bench's
overflow run now holds the ``full`` case. The views of the 128-service
build equal ``signoff/release_1.5.sha256``, which was written from a build
of the same sources before the run (run record ``runs/release_12.rst``).

.. list-table:: Release 1.5 against release 1.4 (runs release_12 and release_10)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Slice and top setup and hold at sign-off
     - +50.1/+7.9 ps and +58.3/+8.6 ps
     - +50.3/+7.5 ps and +60.9 ps setup, +8.5 ps hold
   * - Flat setup at SS and hold at FF, functional and shift
     - +43.5/+8.1 ps and +287.9/+8.1 ps
     - +50.3/+8.1 ps and +297.9/+8.1 ps
   * - Slice and block power in the window
     - 27.86 mW and 226.94 mW
     - 27.77 mW and 226.08 mW
   * - Slice cells at synthesis and placed, utilization
     - 18,688 and 21,585, 51.97%
     - 18,736 and 21,582, 51.88%
   * - Slice port registers about their mean at SS
     - 21.5 ps
     - 27.1 ps

Targets and results of releases 1.0 to 1.3
-------------------------------------------

The limits are those of the targets table in the Icefall-SSM README, where
release 1.4 has its column. Where a figure of a release equals that of the
release before, its column says so.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0 (release_1, release_2)
     - Release 1.1 (release_4)
     - Release 1.2 (release_6)
     - Release 1.3 (release_8)
   * - Sign-off of the slice and of the top
     - ``SIGNOFF PASS`` at both; ``make signoff`` PASS on all 53 lines
     - ``SIGNOFF PASS`` at all four levels; ``make signoff`` PASS on all
       109 lines, both releases
     - ``SIGNOFF PASS`` at both; ``make signoff`` PASS on all 57 lines
     - ``SIGNOFF PASS`` at all four levels; ``make signoff`` PASS on all
       117 lines, both releases
   * - Antenna, both levels
     - not applicable at both levels, because the kit has no antenna
       rules, and left to the chip's own check (Icefall-SSM integration
       notes, section Open items)
     - same
     - same
     - same
   * - Payload carried
     - 81.92 Gb/s
     - same
     - same
     - same
   * - Latency, position register to the whole word at the output
     - 11 cycles in every slice (10 to the upper half), spread 0, on RTL
       and on both netlists from random starts
     - same
     - 11 cycles (10 to the upper half), spread 0
     - same
   * - Setup and hold, flat, both levels routed and extracted
     - +11.5 ps at SS, +8.1 ps at FF (func); +186.2 and +8.1 ps (shift)
     - +11.0 and +8.1 ps (func); +186.2 and +8.1 ps (shift)
     - +28.6 ps and +7.4 ps (func); +169.2 ps and +7.4 ps (shift)
     - same
   * - Slowest bus, flat
     - +129.7 ps setup at SS (client ready, slice 7), +45.8 ps hold at FF
       (return, slice 3)
     - +129.7 ps and +45.9 ps
     - +88.3 ps setup at SS (client ready, slice 7), +45.6 ps hold at FF
       (return, slice 3)
     - same
   * - Slice sign-off slack
     - +52.2 ps setup, +7.9 ps hold
     - +34.3 ps setup, +7.9 ps hold
     - +46.6 ps setup, +10.7 ps hold
     - same
   * - Top sign-off slack
     - +20.2 ps setup, +8.6 ps hold
     - +19.6 ps setup, +8.6 ps hold
     - +46.6 ps setup, +7.5 ps hold
     - same
   * - Static IR drop, slice
     - 0.396% on VDD, 0.374% on VSS
     - 0.396% on the worse rail, as in 1.0
     - 0.396% on VDD, 0.374% on VSS
     - same
   * - Static IR drop above the slices
     - 1.250% on VDD, 1.386% on VSS (1.65% and 1.76% with the slice,
       against 3%)
     - 1.386% on the worse rail (VSS), as in 1.0
     - 1.252% on VDD, 1.388% on VSS
     - same
   * - Clock-tree slew at every pin of the tree, each corner and mode
     - slice 45.3 ps, top 44.7 ps, both at SS
     - same
     - slice 44.8 ps, top 44.7 ps, both at SS
     - same
   * - Port registers about their mean arrival
     - slice 15.0 ps, top 9.5 ps, at SS
     - slice 14.9 ps, top 9.5 ps
     - slice 16.6 ps, top 9.7 ps, at SS
     - same
   * - Slice utilization
     - 51.62% on 126.144 x 126.36 um
     - 51.68%
     - 51.94%, spares included
     - same (no cell added)
   * - SLVT share of cells
     - 9.0% in the slice, 1.1% at the top
     - 9.3% in the slice, 1.1% at the top
     - 7.7% in the slice, 1.4% at the top
     - same
   * - Channels between slices
     - 7.968 to 8.040 um
     - same
     - same
     - same
   * - Keep-out
     - 9.99%, nothing inside on any layer
     - same
     - 9.99%, nothing inside on any layer
     - same
   * - Die area
     - 178,477 um2 (slice 15,940 um2)
     - same
     - same
     - same
   * - Scan chains
     - slice 1,832 to 1,833, top 340 to 812; all 36 shift through
     - same
     - slice 1,808 to 1,856, top 340 to 812; all 36 shift through
     - slice 1,808 to 1,856 (chain 3 is 1,834 with the alarm flop), top
       340 to 812; all 36 shift through
   * - Slice cells (synthesis)
     - 18,719 (7,329 flip-flops)
     - 18,598 for the patched RTL; the layout keeps 1.0's and adds the ECO
     - the RTL and synthesis of 1.1; the layout adds 384 spare cells
     - 18,702 for the patched RTL; the layout keeps the cells of 1.2 and
       uses 13 spares
   * - Top cells besides the slices (synthesis)
     - 5,653 (2,303 flip-flops)
     - 5,657 for the patched RTL
     - the RTL and synthesis of 1.1; the layout adds 120 spare cells
     - 5,657 for the patched RTL; the layout keeps the cells of 1.2 and
       uses 6 spares
   * - Mutants caught, all and control logic
     - slice 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20
     - same
     - same
     - same, on the patched copy
   * - Pins of both levels
     -
     - unchanged: the slice LEF equals 1.0's byte for byte, and the pin
       orders of both levels are equal
     - 7 tables of orders and shapes equal to 1.1
     - 7 tables of orders and shapes equal to 1.1, as in 1.2
   * - Spare cells
     - none
     - none
     - slice 32 islands, top 10, 12 cells each; the spare check passes at
       placement and at finish
     - 13 of 384 used in the slice and 6 of 120 at the top; the check
       passes with the used-spare lists
   * - Power at TT
     - measured over the whole workload run only
     - same
     - same
     - 48.93 mW and 395.13 mW over the whole run (the baseline: 49.36 mW
       and 399.70 mW in the window)

RTL freeze
----------

The RTL was frozen at commit e609e3f, and any later change to it needs a
reason from a report, a review or a failing test. The outline follows from
the routed slice (126.144 x 126.36 um at 51.85%). The die is 654.480 x
272.700 um (178,477 um2), with the keep-out at x 548.608 to 654.480 um, y 0
to 168.480 um, and channels of 8 um. The specification gives it in section
Outline at RTL freeze, and the locked limits of both levels hold the die
area as a goal.

Since the freeze the RTL has changed in these ways:

- The slices' three assertions were put back for simulation only (commit
  2b59cc9, for a weakened test), which leaves the netlists unchanged.
- Release 1.1 changed it only through ``eco/rtl.patch``, applied to a copy,
  while the 1.0 RTL stayed locked as released.
- Release 1.2 folds that patch into ``rtl/`` (commit 0f2e8e4), and the lock
  then held the folded RTL, benches and models.
- Release 1.3 changed it only through ``eco/rtl.patch`` again, and the
  power baseline folds the three 1.3 patches byte for byte (commit
  5249584).
- For release 1.4 the lock released ``rtl/`` and took the benches, models,
  memory and clock-gate models and the limits, and the RTL gained the clock
  gates of section Release 1.4 of the specification (commit 2abedae). No
  register, port or function changed.
- For the 64-service derivative the RTL reads build defines that choose the
  number of services, the memories and the names of the hardened levels
  (commit 0691bc4). Without them it describes the 128-service design of
  release 1.4.

Rebuilding earlier releases
---------------------------

Release 1.4 is rebuilt from commit 5163cff, whose sources also hold the
64-service build: on a clean clone, ``make handoff-slice handoff-top`` and
``make release-sums-check`` (1.4 by default there) ended ``release_sums: PASS, 8 files
equal`` in run rebuild_5 (6 minutes 30 seconds with six threads).

Releases 1.2 and 1.3 are rebuilt together from the 1.3 release commit,
958075b, which builds 1.2 and the 1.3 metal-only change on it. Clone it
into a folder of its own, with no sign-off lock folder beside the clone and
an empty ``build``. The lock now holds the folded sources, so its check
would fail every level of an earlier release, and it does not apply there.
In the clone, run::

    make handoff-slice handoff-top
    make eco-layout-slice eco-layout-top

With eight threads for each tool this takes about 10 minutes for both
releases (9 minutes 39 seconds in run rebuild_2). Then compare the views
with the lists of the current checkout, where ``BUILD`` is the clone's build
folder::

    scripts/release_sums.py check --build BUILD --list signoff/release_1.2.sha256
    scripts/release_sums.py check --build BUILD --tree eco --list signoff/release_1.3.sha256

Each must end ``release_sums: PASS, 8 files equal``, as both did in run
rebuild_2, and again in run rebuild_3. The 1.3 list was committed after the
release commit, so it is taken from main. ``make handoff`` and ``make
handoff-1.3`` in the same clone write the hand-off folders of both
releases.

Releases 1.0 and 1.1 are rebuilt together from commit 80306e8 in the same
way, with ``make handoff-slice handoff-top pin-orders`` and ``make eco-top
eco-run-pin-orders``, and compared with ``signoff/release_1.0.sha256`` and
``signoff/release_1.1.sha256`` (about 12 minutes with four threads in run
rebuild_1). The 1.0 commit itself, dd20180, writes its GDS with time
stamps, so its GDS never matches the list, and the 1.0 flow of 80306e8
differs from it in that alone.
