Closure: mutants and coverage
=============================

The first full pass left 8 surviving mutants at the top and 7 in the partition, and two uncovered branches
at the top. The runs below are ``signoff run --only design,bench,coverage,mutants`` on each level with the
new bench, with the mutant draw that sign-off makes.

Tool lines
----------

Before (first full pass)::

    survivor 22 (all): rtl/lpd_partition_candidates.sv:172: u_candidates.written_slots[48] stuck at 0
    survivor 103 (control): rtl/lpd_top_control.sv:79: '~lanes_busy' stuck at 1 in '~lanes_busy & (&partition_idle)'
    branches 99.413 % (at least 90), 339 of 341 covered; not rtl/lpd_top_control.sv:96 (else), rtl/lpd_top_sequencer.sv:218 (cond_then)

After::

    top:       26 of 30 caught (all), 17 of 20 caught (control); branches 99.707 %, 340 of 341
    partition: 28 of 30 caught (all), 16 of 20 caught (control); lines and branches 100 %

What changed in the bench
-------------------------

- ``bypass`` pairs a photon with a candidate of each age, one, two and three words behind the previous
  photon of its pixel, at a window edge and inside it. It catches the stuck ``written_slots`` bit.
- ``registers`` raises one-cycle core events in both ``axi_aclk`` phases (a token dropped while drained,
  a shot with no qualifying slot, a held shot) and reads FLAGS, STATUS and ``HELD_SHOTS``. The dropped
  token while drained reaches the control branch that was uncovered.
- A new run ``stops`` closes an idle block at ``SHOT_PERIOD`` 256 and reads STATUS at the bound that the
  interface note now states, and sends the last shot's token at its stated bound with ``SHOT_PERIOD`` 8,
  over 16 trials. It catches mutant 103.
- An assertion in every run holds ``axi_bvalid`` and ``axi_rvalid`` low at every ``axi_aclk`` edge while
  ``axi_aresetn`` is low, and ``resets`` cuts a pending write and read response in both phases.

Each new check was seen to fail once on a bad copy of the RTL: the AXI reset before its fix, a token one
cycle past the bound, a ``written_slots`` bit held at 0, a flag not stretched over two cycles, and a held
shot sent as a pulse in place of a toggle.

What stays open
---------------

This list was written for the first bench changes and brought up to date with the sections below.

- The survivors that only hold a clock gate open or shut (top 22, 24, 94; partition 31, 101, 102) change
  power alone, which the ports do not show. The RTL now asserts each gate's rules in every bench run
  (section RTL assertions), but sign-off's mutant check reads the RTL without assertions, so they stay
  survivors. The formal miters (record ``closure_mutant_proofs``) give a power-up counterexample or no
  verdict for them.
- Of the other survivors, partition 7 and 107 and top 106 are proved to change no output of their module,
  top 29 under one assumption taken from the plan, and top 96 outside reset only (record
  ``closure_mutant_proofs``). Partition 91 is caught (section Held events after back-pressure).
- ``rtl/lpd_top_sequencer.sv:218`` (cond_then) is left out of coverage, with the assertion
  ``no_apply_at_fire`` as its reason, and the spacing queue assertion is in place (section RTL
  assertions).
- At other bench seeds the bench had failed on two model faults, now fixed, and two checks of the model
  got weaker with the fix (section Held events after back-pressure, last paragraphs). The late-shot check
  fires again (section Late shots after a disable).

Exact latency in every lane
---------------------------

Top mutant 19 inverts the clock at partition 3's root gate, which in a zero-delay simulation moves lane 3's
latency from 11 to 10 cycles, within the specified 12. The interface note now states that an isolated
pair's event is taken at the 11th edge after its photon in every lane, and ``latency`` checks exactly that
for each of the 10 pairs of every lane. On the mutant it fails as it should::

    ERROR cycle 617: lane 3: event 000600be80098188 taken 10 cycles after its photon (cycle 607), expected 11

``signoff run --only design,bench,coverage,mutants`` on both levels with this bench (folders of their own,
2 threads) gave::

    top:       27 of 30 caught (all), 17 of 20 caught (control); survivors 22, 24, 29, 94, 96, 106
    partition: 28 of 30 caught (all), 16 of 20 caught (control); survivors 7, 31, 91, 101, 102, 107

Top branches stay at 340 of 341, with the sequencer branch at line 218 uncovered.

RTL assertions
--------------

Sign-off's bench check rejects a bench that reaches inside the design, so the checks on internal state
went into the RTL, in a section ``ASSERTIONS`` at the end of each module. They add no logic: both
synthesized netlists are byte-identical with and without them (md5 of ``1_synth.odb`` and ``1_synth.v``
at both levels). A first version counted idle cycles in small registers that only assertions read, and
although Yosys removed them, the top's netlist came out 18 cells smaller. The counts are now ``$past``
chains. Verilator runs the assertions in every bench run.

- Each clock gate (partition root and the seven top units) is open in reset, open whenever its unit has
  work, and closed within a stated number of idle cycles. The interface note (section Clock gating) gives
  the rules and the bound of each unit.
- The partition's spacing queue is never pushed while it holds two shots.
- ``no_apply_at_fire`` in the hop sequencer fails if the only open shot is applied in the cycle in which
  the next shot fires. It is the reason of the coverage exclusion of ``lpd_top_sequencer.sv:218``, and
  coverage now reaches every line and branch left in at both levels.

As first written, the rule "open in reset" failed at the first edge of a reset on the hop sequencer, the
access bridge and the register file (``resets``, 209 times, and once each in ``registers`` and
``reprogram``)::

    [10881000] %Error: lpd_top_bridge.sv:164: Assertion failed in lpd_tb.dut.u_bridge: bridge gate closed in reset

These three units take the reset of their toggle pair ends through a register, so their gate opens at
the second edge of the reset. Their flops are cleared asynchronously, so the first edge costs nothing.
The interface note states that, and the assertion checks it from the second edge on. No other
assertion failed on the design.

Each assertion was seen to fail on a bad copy of the RTL: every enable held at 1 (all idle bounds), the
reset term dropped from every enable (all in-reset checks, and again for the bridge after the change
above), the work terms dropped from each enable in turn, every bound one cycle shorter, a sequencer that
fires without holding (the spacing queue check), and a summary that combines on any partition
(``no_apply_at_fire``). One bound was never reached. No test starts the block while a schedule window
access is in flight, so the sequencer's bound of 3 is derived and not exercised at 2.

Sign-off's mutant check reads the RTL without assertions (``read_slang --ignore-assertions`` and
``chformal -remove`` in its own script), so the assertions catch no mutant, and the survivors are the
same.

``signoff run --only design,bench,coverage`` with the assertions::

    top:        PASS bench 16 of 16, PASS coverage 7 of 7 (2 of 439 points left out in lpd_top_sequencer)
    partition:  PASS bench 15 of 15, PASS coverage 4 of 4

Held events after back-pressure
-------------------------------

Partition mutant 91 keeps the event stage's gate shut while its queue holds events and nothing else wakes
the partition. A single credit then opens the gate for one edge, and the send that follows waits for the
next wake. The interface note stated no timing for events after back-pressure, so it now states one
(section Event output): after ``event_ready`` has been low for at least 10 cycles, with no lane word taken
in the 22 cycles before it rises, a word is taken at each of the first six edges while ``event_ready``
stays high and the block holds an event. Six is what the top holds of one partition, since a credit takes
five cycles to go round, so a seventh word of the same partition may follow a gap. A monitor checks this
in every run, and ``backpressure`` now returns a single credit with lane 0 events waiting. On the mutant::

    ERROR cycle 4111: no event word at edge 6 after event_ready rose, 4 events held

``signoff run --only mutants`` on the partition then left 5 survivors (7, 31, 101, 102, 107) and on the
top the same 6 as before. Over bench seeds 1 to 60 of all twelve runs the check armed 1,295 times and
never failed.

Those runs at other bench seeds (``+seed=N``; sign-off runs the default seed) also showed two failures
that are not from this check and were already there: ``backpressure`` failed at seeds 34 and 59 on a
count window read (``counts of partition 1 pixel 66 read 10100000, expected {10000000}``), and at seeds
21, 55 and 58 on ``shot 86 fired late without being held``. Both were faults of the reference model, found
by tracing seeds 34 and 21:

- Seed 34. A count write to pixel 66 of partition 1 passed a queued photon of that pixel, as the interface
  note allows (section Where requests meet), and the photon's foreign pair at spacing 5 was counted after
  the write. The model kept the photon's start value from before the write, so it ruled out that order.
  A count write now also seeds every open word of its pixel that it may overtake with the written value.
- Seed 21. The disable was written one cycle before a shot came due while two shots were open. The shot
  fired held, one cycle late, and the core saw the disable three cycles later. The model stopped marking
  due shots at the write, so it called the shot late without being held. That error is no longer raised
  after a disable.

With the model fixed, all twelve runs pass at bench seeds 1 to 30 (360 runs), and the seeds above pass.
The count check still fails on a bad copy of the count stage that drops spacing-5 increments. Two things
got weaker, and we list them: 37 of the 360 runs now accept one to three count reads as order-free that
had looked exact, and a shot that fires late after a disable is bounded only by the upper limit on
``HELD_SHOTS``. The late-shot error can then no longer fire at all, since while running every late shot
has come due in the model. A count write cut off by a register-file reset seeds only the written value
in the model, not the words that it may pass; no run at seeds 1 to 30 reaches that case.

Late shots after a disable
--------------------------

The model fix for seed 21 (section above) stopped the late-shot check altogether. The model now follows
the core's view of ``CONTROL.enable``. The interface note (section Registers) gives 4 cycles for the core
to see a CONTROL write. The sequencer's last shot is set on ``laser_shot`` at that fourth edge, and the
bench samples it one edge later, so after a disable write taken at edge w:

- A shot sampled up to edge w + 5 is a normal shot. One that came due by then without firing is marked
  held, which raises both limits on ``HELD_SHOTS``.
- A shot sampled after w + 5 with ``CONTROL.enable`` still 0 raises the late-shot error.
- The error "fired late without being held" stands as before. Since every due shot is marked while the
  core runs, it can only catch a fault in that marking.

A stop by a register-file reset or a core reset keeps the old tolerance (``grace``, 12 cycles in most
runs) and raises only the upper limit, since the interface note gives no latency for it.

``make bench-late-shot-bad`` builds a copy of the RTL whose hop sequencer registers its fire condition,
so that every shot fires one cycle late, and runs ``hop``, ``stops`` and ``backpressure`` at seed 1. It
passes only when the bench fails with the late-shot error. ``stops`` reports it at the disable that lands
on the last shot::

    ERROR cycle 6407: shot 23 fired late, 6 cycles after the disable write was taken, at most 5

With the previous model the same copy failed ``stops`` only on what followed (``HELD_SHOTS 0, expected 4
to 4`` and ``4 expected events never arrived``), and the late shot itself was accepted.

==========================================  ==============================================  ===============================
case                                        previous model                                  this model
==========================================  ==============================================  ===============================
shot due up to 5 edges after the write      upper limit of HELD_SHOTS raised                marked held, both limits raised
shot sampled 6 to 12 edges after the write  accepted, except in the sweep of ``registers``  late-shot error
bad copy, ``stops``, seed 1                 HELD_SHOTS and lost events                      late-shot error at cycle 6407
==========================================  ==============================================  ===============================

On the RTL all twelve runs pass at bench seeds 1 to 30 (360 runs), with ``make bench-seeds
BENCH_SEEDS="$(seq -s ' ' 1 30)"``, which builds the bench with Verilator at four jobs (section Bench
seeds in CI). To see that the new window is reached, we built a copy of the model that prints each shot
and each held mark inside it, in the build folder and not kept. Over the same 360 runs it marked 155 due
shots as held inside the window (31 of them at edge w + 5) and saw 341 shots fired there (90 at w + 5),
in ``registers`` and ``stops`` at every seed, ``backpressure`` at 8 seeds and ``resets`` at 5. No
``HELD_SHOTS`` read of those runs failed its check.

Bench seeds in CI
-----------------

Sign-off's bench check runs the default seed only. CI now also runs ``make bench-seeds``, which builds the
bench on the RTL with Verilator from the sources that the design file names, the kit's SRAM models and a
latch model of the clock gate cell that the recipe writes into the build folder. It runs every run that
the design file names at each seed of ``BENCH_SEEDS``, four at a time, and fails on any run that fails,
times out (30 s) or lacks the bench's final ``BENCH PASS``. The build gives uninitialized variables random
values (``--x-initial unique``) and each run passes its bench seed to ``+verilator+seed`` as well, so the
power-up values change with the seed.

=====================================  ===========  ======
where                                  bench seeds  runs
=====================================  ===========  ======
sign-off's bench (CI and sign-off)     1, default   12
CI step ``bench-seeds``                2 to 201     2,400
this record (section above)            1 to 30      360
=====================================  ===========  ======

The C++ is compiled at -O0. At -Os the bench's main initial block, one function of about 100,000 lines,
took over three minutes to compile, and at -O0 the build takes 25 to 30 s while no run takes over 2 s.
We timed the step on our build machine while other jobs ran (load average 9 to 18). The twelve runs of
one seed took 4.4 to 4.9 s one after another (seeds 1 to 3), and seeds 2 to 201 took 282 s at four at a
time, or 1.4 s a seed. With the build the step takes about 310 s, so CI goes from about 430 s to about
740 s, inside the 15 minutes we allow ourselves against the aim of 20.

``bench-seeds`` was seen to fail three ways, each with exit status 2:

- On the late-shot copy above, at seed 1 (``bench-seeds: 0 passed, 3 failed``).
- With a run name that does not exist, ``BENCH_RUNS="hop nosuch" BENCH_SEEDS=2`` (``FAIL no BENCH PASS
  at the end seed 2 nosuch``, after the bench's ``unknown test nosuch``).
- With ``BENCH_TIMEOUT=0.2`` on ``hop`` (``TIMEOUT after 0.2 s seed 2 hop``).

Not run here: ``make ci`` as a whole, since it rebuilds flow stages, and sign-off's own bench with the new
model. Seed 1 ran only in our build. ``bench-late-shot-bad`` is not a CI step.
