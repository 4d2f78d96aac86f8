Closure: proofs for the surviving mutants
=========================================

Sign-off's mutant check leaves six survivors at each level, and its own equivalence proof does not finish on
designs of this size. The bench sees only the ports. For each survivor we tried to prove that it changes no
output of the smallest module that encloses it, or else to find the output that it does change. The proofs
are SymbiYosys miters, run by ``make mutant-proofs`` outside CI, two at a time and ten minutes each
(``top22`` forty). The figures below come from one such run on the RTL of commit aa755d5, but for the rows
of ``top22``, ``top22_in_reset``, ``top22_no_b5``, ``top_control_start`` and ``top_control_no_start``, which
come from single runs of those jobs on a busy machine (section Root gate and sequencer gate survivors). The
proofs read the RTL with its assertions ignored, so the assertions added since then do not change them.

How the miters are built
------------------------

A miter holds the module as written and a copy in which the one expression of the mutant is edited. The
copy is made at run time in ``build/proofs/``. Both copies take the same inputs, and every output is
compared in every cycle after the first reset, valid or not. Top 96 and partition 107 differ only inside a
reset. For those two we prove the claim outside reset as well, and then show with a miter of each reading
module that the difference inside the reset reaches none of its outputs.

Every miter assumes the following:

- A0: both copies power up in one state, every register equal in the first cycle.
- Each reset is low from the first cycle and, once low, stays low for at least 8 core cycles (interface
  note, section Resets: 4 ``axi_aclk`` cycles). The proofs of the reset unit itself take the ports
  instead, each sampled low by at least 4 ``axi_aclk`` edges, with both clocks modelled.
- A1: ``test_mode`` is low (interface note, section Top ports).

The SRAM macros are replaced by a model whose read returns a free word, the same in both copies. The miter
checks instead that both copies make the same accesses, with the same enable, address and write data at
each macro clock edge, so that real macros with equal contents would return equal words. Where the mutant
reaches a clock gate's enable, the kit's gate is modelled as a latch and an AND and the proof runs with
``multiclock on``, with every input changing only at the rising clock edge. Elsewhere the gate passes the
clock, which both copies share.

Each further assumption is named in ``tests/formal/proofs.py``. It is either proved about the neighbouring
module by a job of its own or taken from the plan. Every job runs ``abc pdr``; no proof covers a 64-bit sum.

Results
-------

===============  ===========================  ============================  ==============  =======  ==============  =====
survivor         proof                        module                        assumptions     engine   result          time
===============  ===========================  ============================  ==============  =======  ==============  =====
top 96           ``top96``                    ``lpd_top_skid``              none            abc pdr  proved          1 s
                 ``top96_in_reset``           ``lpd_top_skid``              none            abc pdr  counterexample  1 s
                 ``top_control_busy``         ``lpd_top_control``           A3              abc pdr  proved          277 s
                 ``part_photon_data_reset``   ``lpd_partition``             B6              abc pdr  undecided       602 s
partition 107    ``part107``                  ``lpd_partition_window``      A2              abc pdr  proved          10 s
                 ``part107_in_reset``         ``lpd_partition_window``      A2              abc pdr  counterexample  6 s
                 ``part_ports_busy``          ``lpd_partition_ports``       none            abc pdr  proved          2 s
                 ``part_issue_busy``          ``lpd_partition_issue``       A4              abc pdr  proved          7 s
                 ``part_gate_reset``          ``lpd_partition``             none            abc pdr  proved          3 s
partition 7      ``part7``                    ``lpd_partition_counts``      A7              abc pdr  proved          3 s
top 29           ``top29``                    ``lpd_partition_issue``       A4, A8          abc pdr  proved          10 s
top 106          ``top106``                   ``lpd_top_bridge``            B1, B2, B3, B4  abc pdr  proved          31 s
partition 91     ``part91``                   ``lpd_partition``             none            abc pdr  undecided       602 s
partition 102    ``part102``                  ``lpd_partition``             none            abc pdr  undecided       602 s
top 94           ``top94``                    ``lpd_partition``             none            abc pdr  counterexample  228 s
partition 31     ``part31``                   ``lpd_partition``             none            abc pdr  undecided       602 s
partition 101    ``part101``                  ``lpd_partition``             none            abc pdr  counterexample  503 s
top 24           ``top24``                    ``lpd_partition``             none            abc pdr  undecided       602 s
top 22           ``top22_in_reset``           ``lpd_top_sequencer``         B5, C1, C2      abc pdr  counterexample  483 s
                 ``top22``                    ``sequencer_bridge``          B5, C1, C2      abc pdr  proved          1140 s
neighbour facts  ``top_reset_live``           ``lpd_top_reset``             none            abc pdr  proved          0 s
                 ``part_slot_reset``          ``lpd_partition_candidates``  none            abc pdr  proved          0 s
                 ``part_spacing_reset``       ``lpd_partition_spacing``     none            abc pdr  proved          1 s
                 ``part_chain_access``        ``partition_chain``           A5, A6          abc pdr  proved          3 s
                 ``part_issue_access``        ``lpd_partition_issue``       none            abc pdr  proved          1 s
                 ``part_ports_reset``         ``lpd_partition_ports``       none            abc pdr  proved          0 s
                 ``part_slot_latency``        ``lpd_partition``             B7              abc pdr  proved          158 s
                 ``top_summary_grant``        ``lpd_top_summary``           none            abc pdr  proved          0 s
                 ``top_skid_reset``           ``lpd_top_skid``              none            abc pdr  proved          0 s
                 ``top_bridge_reset``         ``lpd_top_bridge``            none            abc pdr  proved          0 s
                 ``top_sequencer_reset``      ``lpd_top_sequencer``         none            abc pdr  proved          1 s
                 ``top_control_reset``        ``lpd_top_control``           none            abc pdr  proved          0 s
                 ``top_reset_pair``           ``lpd_top_reset``             none            abc pdr  proved          3 s
                 ``top_bridge_slot_start``    ``lpd_top_bridge``            B3              abc pdr  proved          1 s
                 ``top_control_start``        ``lpd_top_control``           A3              abc pdr  proved          2 s
seen to fail     ``top97_caught``             ``lpd_top_skid``              none            abc pdr  counterexample  1 s
                 ``part97_caught``            ``lpd_partition_issue``       A4              abc pdr  counterexample  3 s
                 ``top14_caught``             ``lpd_partition``             none            abc pdr  undecided       602 s
                 ``part107_no_a2``            ``lpd_partition_window``      none            abc pdr  counterexample  6 s
                 ``part7_no_a7``              ``lpd_partition_counts``      none            abc pdr  counterexample  2 s
                 ``part_chain_short_reset``   ``partition_chain``           A5, A6          abc pdr  counterexample  4 s
                 ``top29_no_a8``              ``lpd_partition_issue``       A4              abc pdr  counterexample  2 s
                 ``top106_short_pair_reset``  ``lpd_top_bridge``            B1, B2, B3, B4  abc pdr  counterexample  3 s
                 ``top_reset_pair_eleven``    ``lpd_top_reset``             none            abc pdr  counterexample  3 s
                 ``top22_no_b5``              ``sequencer_bridge``          C1, C2          abc pdr  counterexample  437 s
                 ``top_control_no_start``     ``lpd_top_control``           A3              abc pdr  counterexample  7 s
===============  ===========================  ============================  ==============  =======  ==============  =====

The run's own summary, as ``tests/formal/mutant_proofs.py`` prints it, ends::

    MISS  top24            TIMEOUT     602 s  abc pdr
    MISS  part31           TIMEOUT     602 s  abc pdr
    MISS  part91           TIMEOUT     602 s  abc pdr
    MISS  top94            FAIL        228 s  abc pdr
    MISS  part101          FAIL        503 s  abc pdr
    MISS  part102          TIMEOUT     602 s  abc pdr
    MISS  top22            FAIL        344 s  abc pdr
    MISS  part_photon_data_reset TIMEOUT     602 s  abc pdr
    MISS  top14_caught     TIMEOUT     602 s  abc pdr
    33 as expected, 9 missed
    make: *** [mk/proofs.mk:9: mutant-proofs] Error 1

and SymbiYosys's last lines for a proof and for an undecided one read::

    SBY  4:17:11 [top106] summary: engine_0 (abc pdr) returned PASS
    SBY  4:17:11 [top106] DONE (PASS, rc=0)
    SBY  4:39:56 [part91] summary: engine_0 (abc pdr) did not return a status
    SBY  4:39:56 [part91] DONE (TIMEOUT, rc=8)

A proof row is met on PASS, and a row under seen to fail on FAIL, which is a counterexample. Every other
outcome fails the target, so ``make mutant-proofs`` fails today.

The assumptions named in the table:

=====  ==============================================================  ======================================
name   assumption                                                      source
=====  ==============================================================  ======================================
A2     the window's ``slot_valid`` is low in reset                      ``part_slot_reset``
A3     the control unit's ``resetting`` is high in reset                ``top_reset_live``
A4     the spacing queue is empty in reset                              ``part_spacing_reset``
A5     an issued access is a valid word                                 ``part_issue_access``
A6     no access is issued in reset                                     ``part_ports_reset``
A7     a classified access or foreign pair is valid outside reset       ``part_chain_access`` (A5, A6)
A8     a partition with no current shot meets no pushed shot until      plan, sections Core-domain copy and
       every summary it handed in is credited                           Shot closing; ``top_summary_grant``
B1     a count slot is answered at the ninth edge, and only then        ``part_slot_latency`` (B7)
B2     the toggle-pair reset lasts at least 10 core cycles unless the   ``top_reset_pair``
       core reset came with it; ``pair_live`` rises one edge after it
B3     the partitions are live no earlier than 3 edges after a core     ``top_reset_pair``
       reset
B4     a log grant answers a log request                                ``top_summary_grant``
B5     B2 without its length, as the sequencer sees it                  ``top_reset_pair``
B6     no photon, slot, push or close reaches a partition in a core     ``top_skid_reset``,
       reset                                                            ``top_bridge_reset``,
                                                                        ``top_sequencer_reset``,
                                                                        ``top_control_reset``
B7     no slot is sent before the fourth edge after a core reset        ``top_bridge_slot_start`` (B3)
C1     ``running`` rises only after ``start``                           plan, section Core-domain copy
C2     a sum is applied only while a shot is open                       plan, sections Shot closing and Hop
                                                                        sequencer
=====  ==============================================================  ======================================

Survivor by survivor
--------------------

**Top 96**, the skid's ``spare_valid`` never reset. Outside reset the skid's outputs are equal
(``top96``). Inside a reset they are not (``top96_in_reset``): the spare flag is still set in the first
cycle of the reset, so ``busy`` stays high for that cycle, and at the next edge ``lane_data`` takes the spare
word in place of the port's word, with ``lane_valid`` low::

    failed assertion miter._witness_.check_flatten_u_check_busy__assert_formal_clock_v_44_15 at formal_clock.v:44.7-44.18 step 11
    step               8   9  10  11
    rst_n              1   1   1   0
    gate.spare_valid   0   0   0   1
    gold.busy          0   1   1   0
    gate.busy          0   1   1   1

``busy`` goes only to the control unit as ``lanes_busy``, and the control unit is in the same reset. Its
outputs ignore ``lanes_busy`` while its reset is low (``top_control_busy``, with the unit's gate modelled).
``lane_data`` goes to the partition, whose own reset comes three edges later. Whether the partition
ignores ``photon_data`` while its port reset is low, given B6, was not decided: ``part_photon_data_reset``
is undecided after 10 minutes, with the partition's gate passed through. The survivor is therefore proved
outside reset and on its ``busy`` path, and open on its ``lane_data`` path.

**Partition 107**, the window's ``compare_valid`` never reset. Outside reset the window's outputs are equal
given A2 (``part107``). Inside a reset ``busy`` stays high for the first cycle (``part107_in_reset``). The
window's ``busy`` reaches the port registers, the issue stage and the root gate enable. The port registers'
and the issue stage's outputs ignore it while their reset is low (``part_ports_busy``, ``part_issue_busy``
with A4), and the gate enable is high in reset whatever it is (``part_gate_reset``). The survivor therefore
changes no output of the partition. The composition of the four proofs rests on reading
``lpd_partition``'s wiring, not on a proof of the whole partition.

**Partition 7**, the count update without ``class_valid``. The count stage's outputs are equal given A7
(``part7``). A7 holds because an access bit travels six stages behind its valid bit, and an 8-cycle reset
flushes all six with the issue stage's access low (``part_chain_access``). With a 5-cycle reset a stale
access bit reaches the count stage after the reset (``part_chain_short_reset``), and without A7 the mutant
writes the count SRAM (``part7_no_a7``). The survivor is proved.

**Top 29**, a token with no current shot that waits for summary room. The issue stage's outputs are equal
given A8 (``top29``). Without A8, a token that meets a pushed shot after a close, with both summaries still
uncredited, is taken at once as written and held by the mutant (``top29_no_a8``)::

    failed assertion miter._witness_.check_flatten_u_check_issue_token__assert_formal_clock_v_44_15 at formal_clock.v:44.7-44.18 step 13
    step                9  10  11  12  13
    spacing_empty       0   0   1   1   0
    gold.has_current    0   1   1   0   0
    gold.summary_room   2   2   1   0   0
    gold.token_accept   1   1   0   0   1
    gate.token_accept   1   1   0   0   0

A8 is taken from the plan: a close comes only while stopping, the block is drained only once every closed
shot is applied, and a shot is pushed only after a start. The summary unit returns every partition's
credit in the cycle of the apply (``top_summary_grant``). A8 itself is not proved at the top, so this
survivor is proved at the issue stage under a stated assumption.

**Top 106**, a count access accepted while the last slot is in flight. Busy and the slot flag are cleared
together except by a register-file reset, which clears ``busy`` and leaves the slot to finish. The bridge's
outputs are equal given B1 to B4 (``top106``). The margin is one cycle. A slot sent in the cycle in which
the register-file reset reaches the bridge is answered 9 edges later and its flag clears at the 10th, while
with a 4-cycle ``axi_aresetn`` the toggle pair is live again no earlier than the 11th edge. ``top_reset_pair`` proves the 10-cycle pair
reset from the interface note's reset length and the synchronizers, ``top_reset_pair_eleven`` shows that 11 cycles are not guaranteed, and
``top106_short_pair_reset`` shows that the mutant sends a slot early with an 8-cycle pair reset. No bench
stimulus within the specified reset length catches it. The survivor is proved.

**Gates held open: top 94, partition 31, 101 and 102.** Each of these makes the partition's root gate
enable constant 1. We ran each as a miter of the whole partition with the gate modelled. Top 94 gives a
counterexample in 4 minutes, and it is a power-up case::

    failed assertion miter._witness_.check_flatten_u_check_event_data__assert_formal_clock_v_44_19 at formal_clock.v:44.7-44.18 step 15
    step                 0     1     2     3     4     5  ...    15
    rst_n                0     0     0     0     0     0  ...     1
    gold.reset_n         1     0     0     1     1     0  ...     0
    gold.gate_enable     0     1     1     0     0     1  ...     1
    gold.u_events.send   1     0     0     0     0     0  ...     0
    gold.event_data   0x10  0x10  0x10  0x10  0x10  0x10  ...  0x10
    gate.event_data   0x10   0x0   0x0   0x0   0x0   0x0  ...   0x0

The partition's reset synchronizer powers up released, the gate enable is low and the event stage powers up
with an event ready to send. The open gate loads ``event_data`` at the first edge, the modelled gate does
not, and the reset that follows does not clear ``event_data``. The partition's ``event_data`` then differs,
with ``event_valid`` low, until the next event. That power-up state cannot arise in operation
(``class_event`` without ``class_valid``), and sign-off's own proof starts from zeros. The top's merge
reads ``event_data`` only with ``event_valid``, which was read, not proved. Partition 101 gives the same
counterexample in 8 minutes. Partition 31 and 102 are undecided after 10 minutes. The signals that the
four mutants change feed only the root gate enable, so the four mutated partitions are the same design and
top 94's counterexample holds for all of them.

**Partition 91**, the event stage's ``active`` without ``queue_held``. The partition miter is undecided after
10 minutes. Reading the event stage, we expect a real difference at the partition's ports: when a single
event credit comes back while events wait in the event queue and nothing else keeps the gate open, the
credit opens the gate for one edge, which only raises ``credits``; the send that follows needs a second
edge, which the mutant's gate does not give until the next wake. The event then leaves later, in order,
when the next credit, photon, push or close arrives. A bench stimulus for it, not run:

- with ``event_ready`` low, send pairs in one lane only until that partition has four words in its merge
  queue and at least one more event waiting (five or more events);
- stop the photons and wait 12 cycles, so that the partition is idle;
- raise ``event_ready`` for one cycle, so that one word of that partition leaves and one credit returns,
  then hold it low for 10 cycles;
- raise ``event_ready`` and record the cycle of each word. As written, we expect the partition's words to
  leave in consecutive cycles, and with the mutant the fifth word two to three cycles after the fourth.

The interface note then stated no bound on event timing under back-pressure. It now states one (section
Event output), and the ``backpressure`` run checks it and catches this mutant (record ``closure_tests``).
The fifth word was not late on the mutant, as expected above; the seventh was, by one cycle.

**Top 24**, the root gate not opened by the reset. The partition miter is undecided after 10 minutes. In
the mutant the gated flops see no edge during a reset unless a port register wakes the gate, so the gated
registers without a reset (the window bounds and the pipeline's data) keep their power-up or earlier
values through the reset. Whether one of them reaches an output before it is written again was not
shown.

**Top 22**, the sequencer's gate held open. The sequencer miter with B5, C1 and C2 (``top22_in_reset``)
gives a counterexample inside a core reset. The sequencer's ``resetting`` comes from the toggle-pair reset,
which follows the core reset one cycle later, so in the first cycle of a core reset the modelled gate is shut. A schedule read
taken at the edge where the core reset falls is then never captured by the macro's read register, while
the open gate captures it. ``schedule_read_data`` differs from the second cycle of the reset until the
first gated edge::

    failed assertion miter._witness_.check_flatten_u_check_schedule_read_data__assert_formal_clock_v_44_19 at formal_clock.v:44.7-44.18 step 21
    step                       17    18    19    20    21
    rst_n                       1     1     0     0     0
    resetting                   1     1     0     0     1
    gold.unit_enable            1     1     0     0     1
    gold.schedule_read_data  0x20  0x20  0x20  0x20  0x20
    gate.schedule_read_data  0x20  0x20  0x20  0x20  0x80000000

``schedule_read_data`` goes to the bridge, which loads it into ``reply_data`` only with ``memory_stage2``,
and the toggle-pair reset clears that flag one cycle into the core reset. A first run without C1 and C2 let
``apply_valid`` come while no shot was open, and the sequencer then differed outside reset as well. That was
a fault of the environment, not of the design.

The proof ``top22`` therefore takes the sequencer and the bridge together, wired to each other and to their
resets as in ``lpd_top`` (``tests/formal/sequencer_bridge.sv``), and compares every output of the pair in
every cycle after the first reset. With B5, C1 and C2 it is proved. The proof needs one strengthening, which
it asserts and proves as well: both copies' shot timers agree while ``running`` is high. A run without it and
a first run with it stopped undecided at 600 s, the second with 18 of its 20 properties proved, so the job
now has 40 minutes.
The mutant's timer counts down while the sequencer is idle and the other copy's holds, and the next start
clears both. C1 is now proved about the control unit (``top_control_start``). Without B5 the bridge takes
the differing word into ``reply_data`` (``top22_no_b5``)::

    failed assertion miter._witness_.check_flatten_u_check_reply_data__assert_formal_clock_v_44_19 at formal_clock.v:44.7-44.18 step 15
    step                                  0            1            2      3  ...     15
    rst_n                                 0            0            0      0  ...      1
    pair_rst_n                            1            1            1      1  ...      1
    gold.u_bridge.memory_stage2           1            1            1      0  ...      0
    gold.reply_data             0x800000000  0x800000000  0x800000000  0x400  ...  0x400
    gate.reply_data             0x800000000  0x800000000  0x800000000    0x0  ...    0x0

Seen to fail
------------

The same script was run on mutants that the bench catches, and on proofs with one needed assumption
dropped or shortened. Each must end in a counterexample, and each did but one:

- ``top97_caught`` (top mutant 97, ``spare_valid`` stuck at 1 in ``spare_valid | taken``): the skid's
  ``photon_ready`` differs 3 cycles after the reset.
- ``part97_caught`` (partition mutant 97, ``has_current`` never reset): the issue stage's ``issue_flag``
  differs, the same class of mutant as top 96 and partition 107.
- ``top14_caught`` (top mutant 14, ``release_free`` stuck at 1), on the whole partition with the gate
  modelled: undecided after 10 minutes, so it shows nothing about that miter. The counterexamples of top
  94 and partition 101 come from the same miter and show that it can fail.
- ``part107_no_a2`` drops A2, ``part7_no_a7`` drops A7 and ``top29_no_a8`` drops A8.
- ``top22_no_b5`` drops B5, and the bridge takes the differing schedule word into ``reply_data``.
  ``top_control_no_start`` leaves the start out of C1, and the first start gives the counterexample.
- ``part_chain_short_reset`` shortens the reset to 5 cycles, ``top106_short_pair_reset`` shortens the
  pair reset of B2 to 8 cycles, and ``top_reset_pair_eleven`` asks for 11 cycles where 10 are proved.

The first of them, ``top97_caught``::

    failed assertion miter._witness_.check_flatten_u_check_photon_ready__assert_formal_clock_v_44_15 at formal_clock.v:44.7-44.18 step 11
    step                8   9  10  11
    rst_n               1   1   1   1
    gold.photon_ready   0   1   0   1
    gate.photon_ready   0   1   0   0

What was not proved
-------------------

Proved at the enclosing module, with every assumption proved about a neighbour: partition 7, partition
107 and top 106. Proved under one assumption taken from the plan and not proved at the top: top 29 (A8) and
top 22 (C2, at the sequencer and the bridge together). The rest stays open:

- Top 96 is open on its ``lane_data`` path into the partition (``part_photon_data_reset`` undecided).
- Top 94 and partition 101 change the partition's ``event_data``, with ``event_valid`` low, after a reset
  from a power-up state that operation cannot reach, and so do partition 31 and 102, which make the same
  design although their own runs are undecided. A proof from a power-up state of zeros, as sign-off's own
  proof starts, was not run.
- Top 24 is undecided. The bench catches it from a zero start, which sign-off's mutant check does not run
  (section Root gate and sequencer gate survivors). Partition 91 is undecided here and is now caught by the
  bench.
- The in-reset legs of top 96 and partition 107 join the proofs of the reading modules by reading the
  wiring of ``lpd_top`` and ``lpd_partition``. No proof of a whole level finished.
- The macro model keeps no contents; the proofs hold for any words that both copies read alike. The
  gate-passing model in the bridge, summary and reset-value proofs leaves out the units' own clock gates,
  which those mutants do not reach. Only ``abc pdr`` was run; k-induction was not tried.
- ``top14_caught`` is undecided, so the partition-level miter was seen to fail only on the survivors
  themselves.

No survivor was turned into a bench test by these runs. Partition 91 was caught afterwards by a bench check.

Root gate and sequencer gate survivors
--------------------------------------

Six survivors had no verdict after the runs above: top 22, 24 and 94 and partition 31, 101 and 102. Each
changes only a clock gate's enable. Top 22 holds the hop sequencer's gate open. Top 94 (partition 2 alone)
and partition 31, 101 and 102 (every partition) hold the partition's root gate open, so the four mutated
partitions are one design. Top 24 drops the reset term from partition 0's root gate enable. We looked for a
bench test of each from the interface note, and found none that sign-off's mutant check can see. Top 22 is
now proved, top 24 is caught by the bench from a start that the mutant check does not use, and the other
four are traced below. The bench gained no test and no run.

=============  =====================================  ============================================================
survivor       mutant                                 fate
=============  =====================================  ============================================================
top 22         sequencer gate held open               proved at the sequencer and the bridge together (``top22``),
                                                      on revision 1 and on revision 2's patched copy
top 24         partition 0's root gate shut in reset  caught at the ports from a zero start by the runs
                                                      ``latency`` and ``workload`` (``make bench-reset-gate-bad``),
                                                      traced unobservable from the mutant check's start of ones
top 94         partition 2's root gate held open      traced unobservable at the top's ports
partition 31   root gate held open                    traced unobservable at the top's ports
partition 101  root gate held open                    traced unobservable at the top's ports
partition 102  root gate held open                    traced unobservable at the top's ports
=============  =====================================  ============================================================

How we looked
~~~~~~~~~~~~~

We made a copy of the RTL for each mutant with its edit (for top 24 and top 94 in all four partitions, since
the edit is in the module), built the bench on it as ``make bench-seeds`` builds it, with a block added to a
copy of the bench that prints every top port at every ``clk`` edge, and compared each run with the same run
on the RTL. The twelve runs ran at bench seeds 1 to 5 from three power-up states (zeros, ones and random,
``+verilator+rand+reset+0``, ``1`` and ``2``), 180 runs a mutant, with the RTL's assertions off
(``+verilator+noassert``), since the gate assertions stop a mutated run at its first reset. The copies and
the printing bench stayed in the build folder and are not kept.

No top port differed in any cycle, data with its valid bit low included, for top 22, top 94 and partition
31, 101 and 102 at any of the three starts, and for top 24 from ones and from random starts. From zeros
every top 24 run failed. Sign-off's bench check runs each run from zeros. Its mutant check runs the bench
without a mutant from zeros and from ones, and each mutant from ones alone (``+verilator+rand+reset+1`` in
every ``mutants/runs/N.log.cmd``).

Top 24
~~~~~~

From zeros, the partition's reset synchronizer powers up asserted, so its ``reset_n`` is low from the first
edge and never falls. The flops behind the root gate are then cleared only at a clock edge, which the gate
without its reset term does not give, and they keep their power-up zeros through the reset, among them the
event room (reset value 16), the summary room (2) and the event credits (4). The bench's first wait for a
shot times out. ``make bench-reset-gate-bad`` runs ``latency`` and ``workload`` on such a copy at seed 1::

    FAIL no BENCH PASS at the end seed 1 latency (2 s)
    FAIL no BENCH PASS at the end seed 1 workload (2 s)
    ERROR cycle 21565: waited 20000 cycles for 1 shots
    ERROR cycle 3240: 0.0000 photons a cycle, expected 3.9961

On the RTL the same two runs with the same flags pass (``bench-seeds: 2 passed, 0 failed``), so the target
fails there, as it should.

From ones, the synchronizer powers up released, and its falling edge clears every flop with a reset, gated
or not. The mutant then changes only the flops without a reset behind the gate: they keep their values
through the reset, where the RTL as written loads them with the idle pipeline's words. Those are payloads,
and the trace below covers them, since each is written again before a valid bit reads it. No bench run can
therefore catch top 24 from the mutant check's start. In silicon an asynchronous clear acts on its level,
with or without a clock edge, so there the reset term changes only the flops without a reset.

Partition root gate held open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gate held open, every flop behind the root gate takes every edge. As written, they take an edge
only while the enable is high, which is in reset and in every cycle in which a port register, the input
queue, a pipeline stage, a count update or reply, the event queue or output, a summary or a flag pulse holds
a word (interface note, section Clock gating). We read the partition's modules for the flops that an extra
edge in an idle cycle can change, and for where each is read:

- Flops with a reset (valid bits, counts, pointers, credits, rooms, shot state, totals, flag pulses). In an
  idle cycle their next values equal their present ones, so the extra edges change nothing. The one
  exception is the count stage's ``stored_valid`` and ``older_valid``, which may still be set when the gate
  shuts after a count update that no event follows. The open gate clears them at once, the shut one at the
  first two edges after it opens. A word reaches the count stage seven edges after its port register opens
  the gate, so both copies have them low by then. The candidate store's ``written_valid`` is already low
  when the gate shuts, since the window stage keeps it open two more edges.
- Flops without a reset (the payload of every stage, the window bounds, queue entries, the macros' read
  registers and the output data). Each stage's payload is loaded at the edge that sets its valid bit, from
  the stage before it, back to the port registers, which are ungated. So wherever a valid bit reads a
  payload, both copies hold the same word. The window bounds are loaded at every gated edge from the
  broadcast's port register, and a photon keeps the gate open from its port register (cycle 2) through the
  class stage, so the bounds that its window comparison meets were loaded at the edge just before, in both
  copies. Queue entries are read only after they are written. A read register takes the macro's output,
  which changes only at a read, at the edge after the read, when the stage that issued the read keeps the
  gate open.
- Every macro read and write enable is the valid bit of a stage that keeps the gate open, so both copies
  make the same accesses.

After any reset, the partition's outputs are therefore equal in every cycle, and ``event_data``,
``summary_totals`` and ``access_reply_data`` as well, since they load only at a send, a close or a reply,
which both copies make at the same edges. From a power-up state that no reset reaches (``class_event`` set
without ``class_valid``), those three can differ while their valid bits are low, as the miters ``top94``
and ``part101`` found. The top's merge queues, summary queues and bridge load them only with their valid
bits. This is a reading of the RTL, not a proof. A miter of partition 101 that compared the three data
outputs only with their valid bits was undecided after 600 s, still in frame 1, and was not kept.

Scores
~~~~~~

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` with folders of its own (2 cores each for
the two levels, 4 for revision 2), before on commit 43085d6 and after on this closure's bench. Revision 2's
run follows ``make bench-eco``: ``make eco-copy``, then ``signoff run signoff/lpd_top_eco.toml`` on the
copy. The depth-4 row is a copy of revision 2's patched sources with ``CANDIDATE_DEPTH`` 4 in
``lpd_partition`` and ``CANDIDATES`` 4 in the model (and ``ID`` 0x4C50_4412), made in the build folder,
since the design file has no way to set the parameter.

======================  =========================  =========================  ============================
level                   before, all and control    after, all and control     survivors after
======================  =========================  =========================  ============================
``lpd_partition``       28 of 30, 17 of 20         28 of 30, 17 of 20         7, 31; 101, 102, 107
``lpd_top``             27 of 30, 17 of 20         27 of 30, 17 of 20         22, 24, 29; 94, 96, 106
``lpd_top-eco``         27 of 30, 17 of 20         27 of 30, 17 of 20         22, 24, 29; 94, 96, 106
partition at depth 4    not run                    28 of 30, 17 of 20         7, 31; 101, 102, 107
======================  =========================  =========================  ============================

That is 93.3 % and 85 % for the partition and 90 % and 85 % for both tops, before and after. The six
survivors stay in sign-off's count, since its own proof does not replace them. Every run's
``lock`` check fails in this worktree, because the shared lock now holds the depth-4 limits files
(``signoff/lpd_partition_depth4.limits.toml``, ``signoff/lpd_top_depth4.limits.toml``), which the branch
does not have. Every other checked item passed.

Other commands run: ``tests/formal/mutant_proofs.py`` on ``top22``, ``top22_in_reset``, ``top22_no_b5``,
``top_control_start`` and ``top_control_no_start``, and ``--rtl build/eco/src/rtl top22`` on revision 2's
copy (1,152 s, proved); ``make bench-reset-gate-bad``; and ``make bench-seeds BENCH_SEEDS="2 3 4 5 6 7 8 9
10"``, whose 108 runs passed. ``make mutant-proofs`` as a whole and ``make ci`` were not run.

What stays open
~~~~~~~~~~~~~~~

- The trace of the held-open root gate (top 94, partition 31, 101, 102) and of top 24 from ones is a
  reading of the RTL, with the port comparison above as its test. No proof of either finished.
- Top 22 rests on C2, taken from the plan.
- ``make bench-seeds`` starts every run from zeros. The seed changes the bench's stimulus and ``$urandom``,
  but not the power-up values, since no ``+verilator+rand+reset`` is given (record ``closure_tests``,
  section Bench seeds in CI, says otherwise). That is also why it would catch top 24.
- ``queue_bypass_ages`` in the ``bypass`` run assumed six candidates. It now follows ``CANDIDATES``, and
  the depth-4 run above passed with it. At depth 6 its stimulus is unchanged: with the printing bench, every
  top port was equal in every cycle against the previous bench, twelve runs at seeds 1 to 10 from zeros, ones
  and random starts. We found no other place in the bench that assumes six.

Proofs at depth 4
~~~~~~~~~~~~~~~~~

The 16 jobs that set a candidate depth ran at depth 4 on the derivative's copy
(``tests/formal/mutant_proofs.py --rtl build/depth4/src/rtl --depth 4`` with those names, two at a time,
on a machine that was building both products). The other 30 jobs read no depth and were not run again.

============================  ================  ========  ==========================
job                           depth 4           time      depth 6
============================  ================  ========  ==========================
``part107``                   proved            11 s      proved
``part107_in_reset``          counterexample    11 s      counterexample
``part107_no_a2``             counterexample    7 s       counterexample
``part_slot_reset``           proved            1 s       proved
``part_chain_access``         proved            3 s       proved
``part_chain_short_reset``    counterexample    3 s       counterexample
``part_slot_latency``         proved            231 s     proved
``part_gate_reset``           proved            4 s       proved
``top24``                     undecided         602 s     undecided
``part31``                    undecided         602 s     undecided
``part91``                    undecided         602 s     undecided
``top94``                     undecided         601 s     counterexample in 228 s
``part101``                   undecided         602 s     counterexample in 503 s
``part102``                   undecided         602 s     undecided
``part_photon_data_reset``    undecided         602 s     undecided
``top14_caught``              undecided         602 s     undecided
============================  ================  ========  ==========================

The run ends ``8 as expected, 8 missed``. Every proof and every counterexample that the depth-6 run gave
holds at depth 4 but two: ``top94`` and ``part101`` now end undecided at ten minutes, where at depth 6
they found a counterexample from an unreachable power-up state in 228 and 503 s. Whether the busy machine
or the depth made the difference was not found out.
