Clock gates held closed on the 1.4 RTL (gates_closed_1)
=======================================================

Release 1.4 (commit 2abedae) puts a clock gate in front of every memory
clock pin, each ingress group of 16 services, the configuration decoder's
holding registers and the client skid words. A gate that is stuck open only
adds clock edges, and the mutant draw judges that case. A gate that is stuck
closed stops the unit behind it, so a run of the locked bench must fail.

We wrote one patch for each such gate in ``tests/cases/gates_closed`` and ran
``make -j 2 gates-closed GATES_CLOSED_JOBS=2``. For each patch the target
copies the sources into ``build/checks/gates_closed/NAME``, applies the patch
and runs ``signoff run signoff/LEVEL.toml --only bench`` there. A case is
caught when some run ends on the bench's own ``BENCH FAIL`` or on an RTL
assertion. A build that breaks or a simulator that crashes does not count.
The sign-off command can't select single runs (``--only`` takes checks and
groups only), so each case runs the whole bench of its level.

Results
-------

.. list-table:: Gates held closed and the runs that fail
   :header-rows: 1
   :widths: 16 30 10 10 34

   * - Case
     - Gate held closed
     - Level
     - Runs failed
     - First failing run and its message
   * - ``buffer_bank1``
     - Buffer bank 1 (``ssm_buffer.sv``, ``clock_enable`` 0 for bank 1 only)
     - slice
     - 11 of 12
     - ``test=loop,seed=1``: service 94 sent data 00000000, expected 8c17ae02
       (word 2)
   * - ``state_write``
     - Write clock of the state memory (``ssm_engine.sv``)
     - slice
     - 12 of 12
     - ``test=loop,seed=1``: assertion ``t3_fill <= 16`` at
       ``ssm_engine.sv:275``. Five runs end on ``BENCH FAIL`` with wrong data
       first
   * - ``ingress_group3``
     - Ingress group 3, services 48 to 63 (``ssm_ingress.sv``)
     - slice
     - 9 of 12
     - ``test=odd,pairs,seed=3``: service 59 sent justification with at least
       3 words committed
   * - ``decoder_hold``
     - The decoder's hold gate ``u_hold_gate`` (``ssm_cfg_decoder.sv``)
     - top
     - 11 of 11
     - ``test=workload,seed=1``: ``cfg_in_ready`` sampled high while the
       request of edge 272 is open
   * - ``client4_skid``
     - Skid word of client port 4 (``ssm_client_port.sv``)
     - top
     - 2 of 11
     - ``test=workload,seed=1``: slice 4 service 16 sent data 8418e0c4,
       expected 7bea44bf (word 23). Also ``test=counters,seed=8``
   * - ``client5_skid``
     - Skid word of client port 5 (``ssm_client_port.sv``)
     - top
     - 0 of 11
     - Missed. The bench passes 14 of 14 items

The runs that pass with a gate closed are ``test=reset_sweep`` for bank 1,
``test=loop``, ``test=overflow`` and ``test=reset_sweep`` for group 3, and
every top run but the workload and counters for port 4. The skid cases add
a parameter to ``ssm_client_port`` and set it on one instance, because the
module has no index of its own. With no patch every run passes at both
levels, as the mutant check requires before its draw (below).

.. code-block:: text

   buffer_bank1: caught by 11 runs of ssm_slice, first run/test=loop,seed=1: BENCH FAIL 1141 errors, ...
   state_write: caught by 12 runs of ssm_slice, first run/test=loop,seed=1: %Error: ssm_engine.sv:275: Assertion failed ...
   ingress_group3: caught by 9 runs of ssm_slice, first run/test=odd,pairs,seed=3: BENCH FAIL 203 errors, ...
   decoder_hold: caught by 11 runs of icefall_ssm, first run/test=workload,seed=1: BENCH FAIL edge 274: ...
   client4_skid: caught by 2 runs of icefall_ssm, first run/test=workload,seed=1: BENCH FAIL edge 41564: ...
   client5_skid: MISSED, PASS  bench        14 of 14 items passed, 150 s
   gates-closed: FAIL, 1 of 6 cases missed

The skid word of port 5
-----------------------

To find out why port 5 passes, we ran the top bench once on a copy of the
RTL that printed every skid load (the copy was not kept). Port 5 loaded its
skid word in none of the eleven runs. The other seven ports loaded theirs
30 to 53 times, all in the workload and counters runs. The skid register
takes a word only when the lane stalls while the port accepts one, and the
workload feeds slice 5 at the rate of its positions plus 25% random words,
so its ingress queue never fills and lane 5 never stalls. Port 4, whose
slice is fed with frames, stalls often enough that a stale skid word reaches
the output.

The case stays in the target, which fails until a run stalls lane 5. A run
that floods client 5, as the workload floods service 5 of slice 3, would
fill the ingress queue of slice 5 and make the port take a word into its
skid register. The bench already checks every accepted word at the output,
so the stale skid word would then show as wrong data.

A patch that only rewords a comment in ``ssm_buffer.sv`` was run once to
see the target refuse a case that the bench can't see. It ended
``comment_only: MISSED, PASS bench 15 of 15 items passed`` and
``gates-closed: FAIL, 1 of 1 cases missed``, and was then removed.

Mutant draw and coverage on the same RTL
----------------------------------------

We also ran ``signoff run signoff/LEVEL.toml --only coverage,mutants -j 3``
at both levels, one after the other, with the locked benches. Both passed.

.. list-table:: The command's own draw on the 1.4 RTL
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All mutants
     - Control
     - Time
   * - slice
     - 235 of 235
     - 110 of 110
     - 30 of 30
     - 18 of 20
     - 1.8 + 3.8 min
   * - top
     - 483 of 483
     - 239 of 239
     - 30 of 30
     - 19 of 20
     - 5.4 + 20.7 min

On the 1.3 sources the slice's draw caught 20 of 20 in control logic. On
1.4 two mutants of the new calendar gate enables survive, and both only
widen the enable:

.. code-block:: text

   survivor 92 (control): rtl/slice/ssm_calendar.sv:51: 'access_held & (access_bank == 1'(b))' stuck at 1,
       in the logic of u_calendar.g_bank[1].bank_clock_enable
   survivor 93 (control): rtl/slice/ssm_calendar.sv:51: u_calendar.access_held stuck at 1 in
       'access_held & (access_bank == 1'(b))', in the logic of u_calendar.g_bank[0].bank_clock_enable

The gate then passes edges while the macro's own enable is low, and the
memory model ignores such an edge, so no port can see either mutant. The
command did not replace them. Its proof cuts the macro out and compares the
gated clock at the macro pin, which differs in the first frame, and its
analysis of idle RAM pins also found a difference, so neither mutant was set
aside. The specification's section Levers expects the proof to replace a
gate stuck on, and for these two gates it doesn't.

The top keeps its known survivor 97, ``opcode != OP_SWAP`` stuck at 1 in the
decoder's ``to_slice``, which sends a swap into the request chain where every
slice ignores it. Mutant 8 (the calendar's access grant held off in slice 0) hung
``test=lanes`` and counts as caught. One mutant at each level was set aside
by rule and redrawn (a macro address bit inverted at its pin).

Not done
--------

The patched benches were not run on netlists, and no other seed of the
mutant draw was tried. The skid gates of ports 0 to 3, 6 and 7 were not
held closed one by one. Their ports load the skid word in the same runs as
port 4, which suggests but does not show that the bench catches them.
