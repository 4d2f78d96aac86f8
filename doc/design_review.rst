Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below was worked through as a concrete case and shown to fail. The table gives the fix that the
specification now carries and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One-entry merge inputs refill every third cycle across the flop-to-flop boundary, so the block
       delivers 1.33 events a cycle and photons fall to 2.67 a cycle
     - serious
     - four-entry merge queues at the top, bypassed when empty, with a credit back to each partition
     - ``workload``: ``photons_per_cycle`` at least 3.98, ``events_per_cycle`` at least 1.98
   * - 2
     - A registered ready input gives a second R beat with ``axi_rready`` held high, and loses a pair when
       ``event_ready`` is low for one cycle
     - serious
     - ready inputs drive the load enable of their output register directly, and the event output is a
       two-entry skid
     - ``ready``: random and held-high ready on ``event_ready``, ``axi_bready`` and ``axi_rready``, with
       the scoreboard checking loss and duplicates
   * - 3
     - A partition root gate opened by a registered wake-up misses the first word after an idle gap. A lost
       token puts the spacing queue one shot off for good
     - serious
     - port registers and the reset synchronizer on the ungated clock, their valid bits open the gate one
       edge ahead
     - ``gates``: a token, a photon, a spacing push and a count access each as the first word after a gap
   * - 4
     - The shot-valid clear races the read-modify-write, so a shot n+1 photon pairs with a shot n time
       stamp
     - serious
     - clear at cycle 5 in pipeline order, and the token forces "no candidates" on the words behind it in
       cycles 3 and 4
     - ``bypass``: same pixel one, two and three slots before and after a token
   * - 5
     - A count bypass that stops at a token loses increments across it
     - serious
     - count bypass keyed on the pixel alone, forwarding across tokens, with access slots taking part
     - ``bypass``: same-pixel foreign pairs at distances 1, 2 and 3 across a token, and a count write
       beside a photon update
   * - 6
     - A reset of one domain leaves a toggle pair half set, so the bus hangs or an access is replayed
     - serious
     - both ends of each toggle pair cleared by either reset, a reply whose request was cleared is dropped,
       SLVERR or drop as the interface note states
     - ``resets``: each reset asserted in every cycle of a window access, then an access in the first
       cycle after release
   * - 7
     - The spacing queue overflows while ``event_ready`` is low, and every later shot uses the wrong own
       spacing
     - serious
     - the sequencer holds a shot while any partition has two open shots (four in the first plan, see
       the second round, case 1), so a push never meets a full queue. A token on an empty queue sets a
       sticky flag
     - ``backpressure``: ``event_ready`` low for over four shot periods, ``HELD_SHOTS`` and every event's
       spacing checked
   * - 8
     - A core reset while one lane still holds a token leaves that partition one shot behind
     - serious
     - no shot after a core reset until every lane has been idle for ``SHOT_PERIOD``. A token on an empty
       spacing queue is dropped with its photons and flagged
     - ``resets`` (core reset with one lane backpressured) and ``tokens`` (a doubled and a missing token)
   * - 9
     - Windows change under photons in flight after a disable and rewrite, or after a register-file reset
     - serious
     - core-domain copy cleared only by ``rst_n`` and loaded only when drained
     - ``reprogram``, and ``resets`` (register-file reset alone in mid-traffic)
   * - 10
     - A count access queued behind photons waits for ``event_ready``
     - serious
     - the access slot takes the next issue cycle and needs no credit
     - ``backpressure``: count read with ``event_ready`` low and the input queue full
   * - 11
     - SRAM input hold at the slow corner is about 1.0 ns on data, so a one-mux path misses hold
     - minor
     - macros clocked 0.3 to 0.5 ns early, hold cells budgeted
     - placed and routed timing at both corners (first full pass)
   * - 12
     - With a macro clocked late, the SRAM read path keeps 0.18 ns
     - minor
     - macro clock no later than its read flops
     - placed timing at the slow corner, tree report of macro clock arrival (first full pass)
   * - 13
     - Window bounds as 256 bits crowd the column beside the macros
     - minor
     - broadcast 135 bits of spacing and tolerance, bounds computed in the partition
     - global route congestion map of the partition (first full pass)
   * - 14
     - Registering both ends of the short column puts the latency one cycle over the table
     - minor
     - photon port register at the pins, queue in the candidate band
     - ``latency``: ``latency_cycles`` at most 12
   * - 15
     - The collision log is one shot off, the first hand-in after enable is empty and the last shot before
       a disable is never closed
     - minor
     - the specification states which shot an entry holds, skips the first hand-in and closes the last
       shot with a close command
     - ``hop`` and ``reprogram``: log read back against the model
   * - 16
     - The insertion delay total was misstated as 5.1 ns for 4.8 ns of parts
     - minor
     - budget table corrected
     - flat clock report on the final layout (first full pass)

Second round
------------

A second reading of the plan and requirements found the cases below. Nothing had been run for them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A shot records no pairs at its own spacing, so a spacing jammed by another lidar always shows a
       total of 0 in the shots that use it. With two schedule entries the jammed spacing is fired every
       other shot for ever
     - serious
     - held totals per spacing, updated only from shots in which that spacing was foreign. Shot n is
       fired only once shot n-2 is closed, so the choice depends on shots 0 to n-2 alone and the model can
       predict it
     - ``hop``: jammed spacing, laser index sequence checked against the model
   * - 2
     - After a core reset alone the copy is zero while the register file is still enabled, so the block
       fires with zero spacings
     - serious
     - the copy is loaded from the register file in the first core cycle after the release, before the
       idle wait, and an enable takes effect only once the block is drained and the copy loaded
     - ``resets``: core reset alone, then events checked against the programmed spacings
   * - 3
     - "Drained" can be true in a gap inside the last shot, so its later photons meet new windows
     - serious
     - drained only after every lane has been idle for ``SHOT_PERIOD`` with every partition idle, and
       ``SHOT_PERIOD`` is part of the copy
     - ``reprogram``: a gap shorter than ``SHOT_PERIOD`` inside the last shot, then a rewrite
   * - 4
     - An asynchronously asserted reset changes signals that the other domain samples at no defined time
     - serious
     - each reset asserted and released through a synchronizer on its domain's clock, the combined reset
       registered, every reset net driven by a flop
     - sign-off crossings check (reset scheme) and recovery and removal slack (first full pass)

Third round
-----------

A third reading of the plan, with the reports of the first full pass, found the cases below. The outcome
column is filled where the outcome is known, and otherwise names the test or run that will show it. Case
7 collects the lesser cases.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 20 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - Clock nets between a partition's bands go round the macro stack. The tree net
       ``clknet_6_11_0_gated_clk`` is driven from the candidate band and reaches its farthest flop in the
       count band 335 um away, but is routed with 1,142 um of wire through the column. The registers
       then spread over 0.83 ns after routing against 0.28 ns after the tree, and flat ``clk`` skew is
       1.124 ns at the slow corner
     - serious
     - a partition clock structure designed around the floorplan: both clocks run down the column as a
       trunk and each band gets its own root, so that no clock net goes round a stack
     - flat clock check (``make flat-clock``), the clock net report after global routing and extraction
     - fixed inside the partition: no clock net crosses a stack, registers spread 0.361 ns on the final
       layout. Flat ``clk`` skew was 0.922 ns on the second full pass, since the partitions arrived 0.35
       to 0.46 ns after the top's registers. With the top's tree balanced again on the extracted wires it
       is 0.513 ns (slow) and 0.265 ns (fast) in Release 1.0: fixed
   * - 2
     - The early SRAM clock against the skew limit. A macro clocked 0.5 ns early and a 0.6 ns spread of
       flops put 1.1 ns between a macro and a flop that exchange data, so a skew limit read over every
       clock sink cannot be met with the lead that the plan asks for
     - minor
     - the skew limit holds among each clock's registers. The SRAM lead is a stated
       offset with its own 0.3 to 0.5 ns window, and the macros' read and input hold are timed with
       their own clock arrival (plan, section Skew and the SRAM lead)
     - flat clock check, the flow's clock reports (SRAM lead), sign-off setup and hold at both corners
     - handled. The flat clock check prints the span with the SRAM pins and judges each SRAM's lead;
       in Release 1.0 all 18 lead by 0.311 to 0.406 ns
   * - 3
     - Port delays against a late clock. The constraints count port delays from the top's mean register
       clock arrival, 3.324 ns after the ``clk`` pin at the slow corner. An SoC that balances its tree
       to the pin gets an event word up to 6.87 ns after the pin's edge, leaving 0.28 ns of its 3.6 ns
     - serious
     - the integration notes give the latency at both clock pins for each corner, state that the port
       budgets count from the registers' mean arrival, and ask the SoC to balance to that latency
     - integration notes (section Clock latency), sign-off clocks check (port registers near the mean)
     - stated in the integration notes, with the latencies of the third top build, whose layout
       Release 1.0 repeats (4.057 ns at ``clk`` at the slow corner)
   * - 4
     - A close command into an idle partition. With every root gate closed, a close command that did not
       wake the gate would never be taken, and the block would never drain
     - serious
     - the close valid, registered at the partition port on the ungated clock, wakes the root gate (in
       the RTL). The plan now lists close commands among the words that wake it
     - ``stops``: a disable into a block whose root gates have all closed
     - already handled in the RTL; the ``stops`` run closes an idle block at ``SHOT_PERIOD`` 256 and
       reads ``drained`` at the stated bound, and passes
   * - 5
     - Utilization. The partition measured 53.48% on its final layout against the specification's 52%,
       and the check, which allowed 2 points, passed it
     - minor
     - the check allows 1 point. The floorplan script grows the cell area by 1.27, as measured on the
       first full pass, in place of 1.20, so both levels regrow
     - ``make util-partition`` and ``make util-top``
     - fixed: 52.25% on the second full pass, within 1 point
   * - 6
     - AXI valids in reset. The synchronized reset left ``axi_bvalid`` or ``axi_rvalid`` high for up to
       three ``axi_aclk`` cycles after ``axi_aresetn`` fell
     - serious
     - the response registers are cleared by the port directly (commit "AXI response valids cleared at
       the reset port")
     - a bench assertion: both valids low at every ``axi_aclk`` edge while ``axi_aresetn`` is low
     - fixed, and the assertion passes in every run. Sign-off's reset crossing check read the four
       response registers as a synchronizer's first stage; they now have a crossing entry of their own
       with the reason, and the check passes in Release 1.0
   * - 7a
     - The plan said that the spacing queue holds at most the one shot just pushed. Just after a start it
       can hold two, since the second shot can be pushed before the first shot's token arrives
     - minor
     - plan text corrected (section Tokens and the spacing queue). The RTL and the model already allowed
       two
     - every bench run: the model fails a push onto a full spacing queue, and an assertion in the
       partition's spacing queue fails a push while it holds two shots
     - text corrected, and the assertion passes in every run. Whether a run reaches two entries was not
       looked up
   * - 7b
     - A core event that lasts one ``clk`` cycle can fall in either ``clk`` cycle of an ``axi_aclk``
       period, and the register file sees it only at an ``axi_aclk`` edge
     - minor
     - flags are held for two ``clk`` cycles and held shots are carried by a toggle (in the RTL)
     - a directed test with each flag and held shot raised in both phases
     - already handled in the RTL; the ``registers`` run raises each event in both phases and passes
   * - 7c
     - The bound on when a lane's token may come after ``laser_shot`` was not fully stated
     - minor
     - the bound is stated in the interface note
     - the ``stops`` run sends the token at the stated bound (``SHOT_PERIOD`` - 2 cycles) over 16 trials
     - stated and tested, passes
   * - 7d
     - The plan's own figures disagreed. The north strip was given as about 430 um and as 480 um, the
       macros were said to block Metal2 to Metal4, and the SRAM read margin was given as 0.8 ns
     - minor
     - the strip is given once as built (480.06 um on the first full pass, 502.74 um on the second, with
       the end columns), the SRAM LEFs block Metal1 to Metal4, and the plan's own figures
       leave 1.09 ns of SRAM read margin
     - the top's floorplan report, the SRAM LEFs' obstructions
     - corrected
   * - 7e
     - The plan had no hold budget across the partition boundary, where the launch and capture clocks
       share no path and 5% derate applies to both whole
     - minor
     - budget derived in the plan (section Hold across the partition boundary), about 0.18 ns beyond
       hold time and nominal skew at the fast corner
     - flat timing at the fast corner (``make flat-timing``)
     - first full pass: the worst boundary path kept +0.122 ns. Flat timing of the second pass stopped on
       its annotation check (listed), so it was not read again

Review of Release 1.2
---------------------

A reading of Release 1.2, its records and its reports found the cases below. Cases 1 to 3 concern the
design and its flow, cases 4 to 8 the checks and the records.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 20 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - The layer RC table's floor was the larger of the tech LEF's value and the flow platform's
       correlated set, which is no figure of the kit. Metal2 then read 2.535 ohm/um against 0.44 ohm/um
       extracted, and the top's long wires read up to 0.4 ns slow at global routing
     - serious
     - each value is the fit to this block's extraction at the slow corner, never below the tech LEF's
       figure at minimum width; the set-up refuses a table below the LEF
     - ``make tech-rc-bad`` in CI; ``make correlation-partition``, ``correlation-top``
     - Release 1.3: partition 98.8 %, top 99.8 %, no new failure (record ``release_1_3``)
   * - 2
     - The top's tree was balanced on placement estimates, and the ECO's balance on the extracted wires
       moved the register file's capture by 0.3 ns after global routing had been estimated
     - minor
     - the tree stage ends with the same balance on a trial global route
     - ``make clock-shift-top``; the ECO log's buffer counts at each root
     - Release 1.3: the register file's capture moves by +0.018 ns, against +0.291 ns, and the ECO adds 1
       and 2 buffers at the roots, against 2 and 5
   * - 3
     - A Metal5 supply strap lies on the count macro's north edge, so a Metal5 wire beside it over the
       macro can only drop onto the macro's own VSS pins. The router did so in the routed and first ECO
       databases, and its final report kept two stale markers
     - minor
     - Metal5 is blocked over a macro in the five tracks beside a strap on its edge, before global routing
     - the partition's routed and final DRC reports; sign-off ``routing``, ``lvs``
     - Release 1.3: no violation in any of the partition's router reports (record ``closure_drc_shorts``)
   * - 4
     - The late-shot check of the reference model could no longer fire after a model fix
     - minor
     - the model follows the core's view of ``CONTROL.enable`` with the interface note's latency
     - ``make bench-late-shot-bad`` on a sequencer that fires one cycle late
     - the ``stops`` run fails on the bad copy with the late-shot error and passes on the RTL
   * - 5
     - No own check held the final top's ports to their edges
     - minor
     - ``make pin-sides-top`` in ``make signoff``, from the interface note's port table
     - ``make pin-sides-bad`` on a copy with five pin faults
     - passes on the tops of Releases 1.2 and 1.3 and fails on the bad copy (record ``closure_pins``)
   * - 6
     - CI ran the bench at its default seed alone, while two model faults showed only at other seeds
     - minor
     - ``make bench-seeds`` in CI, every run at seeds 2 to 201
     - CI
     - 2,400 runs pass (record ``closure_tests``)
   * - 7
     - The integration notes took their figures from several older builds
     - minor
     - ``make integration-figures`` reads every figure from one build, and the notes are taken from the
       release build
     - ``make signoff`` runs it last
     - the notes take every figure from the build of Release 1.3, 195 figures, none missing
   * - 8
     - Release 1.2's clone was moved between commits while its stages ran
     - minor
     - ``make signoff`` refuses a checkout that is not one clean commit and checks at the end that it has
       not moved
     - shown failing on a run whose step changed a file
     - Release 1.3 names the one commit it built and checked

Round on functional change 1
----------------------------

Functional change 1 (revision 2) changes the hop sequencer's fallback and the ``ID`` value, and is carried
out as an ECO on the top of Release 1.3. Cases 1 to 3 came from a first reading of the change. Cases 4 to
10 came from one reader who had no part in the text, with the requirements, the change, the plan, the
interface note, the sequencer's RTL and sign-off's help on frozen designs and equivalence. The outcome
column names the test or run that will show it, since the ECO is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 20 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - Sign-off takes at most twelve bench runs and the design file holds twelve, so a new run for the
       fallback would fail the design check
     - serious
     - the fallback cases go into the ``hop`` run: every enabled slot over ``THRESHOLD`` with slot 0
       disabled, and an entry with no enabled slot, ``no_slot`` checked in both
     - ``hop`` on the frozen RTL (must fail) and on the ECO's copy (must pass)
     - open, with the ECO
   * - 2
     - The own checks read the frozen top, and the four-state simulation expects 0x4C50_4401, so on the
       ECO top either it fails or no own check runs
     - serious
     - the ``eco/`` patch carries every test that reads the changed behaviour, and the own checks run
       again on the ECO top
     - ``make signoff`` on the ECO top
     - open, with the ECO
   * - 3
     - ``no_slot`` can stay set while the fired spacing sees no foreign pairs, since its held total is
       never taken again while it fires at every shot
     - minor
     - no logic change; the plan and the interface note say what ``no_slot`` means and why it stays set
     - the ``hop`` run checks ``no_slot`` in that case
     - text written; the run is open, with the ECO
   * - 4
     - The first text said that only an entry with no enabled slot fires slot 0's spacing, which an entry
       whose slot 0 alone is enabled contradicts
     - minor
     - an entry with no enabled slot fires the spacing index in slot 0; the FLAGS text speaks of spacings
     - the ``hop`` run's entry with no enabled slot
     - text corrected
   * - 5
     - The first text said that a disabled slot's spacing fires only from an entry that enables none, which
       an enabled slot naming the same spacing contradicts
     - minor
     - a disabled slot is taken only as slot 0 of an entry that enables none; a spacing is out of use when
       no enabled slot of an entry in use names it
     - reading
     - text corrected
   * - 6
     - The first example of a stale held total could not be reached from a start, since every total is
       zero then, and used "over" where the rule is "at or above"
     - minor
     - the example starts from an entry rewritten while the block runs and uses the rule's terms, with the
       two-shot lag before B fires
     - the ``hop`` run
     - text corrected
   * - 7
     - The FLAGS note called spacings jammed and clean, which neither document defines, and said that
       ``no_slot`` does not mean that a jammed spacing fired
     - minor
     - the note is given in held totals and ``THRESHOLD``
     - reading
     - text corrected
   * - 8
     - The ``ID`` text did not say which bits hold the identifier and which the revision
     - minor
     - bits 31 to 8 hold 0x4C5044 and bits 7 to 0 the revision
     - the four-state simulation's ID check in the ``eco/`` patch
     - text corrected
   * - 9
     - The plan gave both ``ID`` values and the revision 1 rule twice, although it leaves register values
       to the interface note
     - minor
     - the rule stands in the plan and the values in the interface note, each once
     - reading
     - text corrected
   * - 10
     - Until the ECO lands, the register table's value holds for no top that the checkout builds, and a
       bench written from it fails on the frozen top
     - minor
     - the interface note gives both revisions' values and says that Release 1.3 hands off revision 1
     - the ECO's sign-off
     - open, with the ECO

Round on the derivative at depth 4
----------------------------------

The derivative at depth 4 (plan, section Derivative at depth 4) was read twice. Findings 27 to 31 came
from one reader with the requirements, the plan's section on the derivative and the released project's
plan, interface note, floorplan, band and tree scripts, Makefile, sign-off configurations and run records.
Findings 32 on came from a second reader who had no part in the text, with the requirements, the plan's
section as written here, the interface note and the derivative's scripts, make fragment and sign-off
configurations. The second reading took place after the derivative's partition had been placed once.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 20 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 27
     - Spare flops off the scan chains: a plain flop, or a scan flop on no chain, fails the scan check of
       ``make signoff``, and a spare flop with a floating clock is an unclocked register in the placement
       check and an undriven pin in sign-off
     - serious
     - spare flops are scan flops with reset, with the clock of a nearby register behind a clock gate and
       data and reset tied, inserted after the first global placement and before scan stitching; gates
       dont_touch, flops not
     - scan shift simulation through every chain of the derivative; ``depth4-ci-place``; sign-off
       ``structure`` and ``placement``
     - scan shift passes through every chain of the derivative's partition (27 spare flops, 2,597 scan
       flops) and top, and sign-off passes at both levels (record ``depth4_build``)
   * - 28
     - The released floorplan, band and tree scripts stop at depth 4: the floorplan counts three candidate
       macros, and the bands and the tree look up candidate macro 2
     - serious
     - the derivative has its own floorplan (``floorplan_partition_depth4.tcl``) and bands
       (``bands_depth4.tcl``); the sizing both share moved to ``partition_outline.tcl`` and the tree takes
       its taps from the band file; the derivative's floorplan stops unless it finds two candidate macros
       and one count macro
     - the derivative's partition through global placement in CI; the released databases rebuilt byte
       for byte
     - the derivative's partition placed in CI; a rebuild of the released block in a clean clone gave
       Release 1.4's final databases byte for byte (record ``depth4_build``), and Release 1.5 did the
       same from one clean commit (record ``release_1_5``)
   * - 29
     - Depth and folders from make, not from the copy: a plain build of the copy synthesizes depth 6 into
       the released partition folder, the derivative's top would build in ``build/lpd_top``, whose final
       database starts revision 2's frozen check, and the own checks write fixed report paths
     - serious
     - ``mk/depth4.mk`` passes depth 4, the copy's sources and the derivative's partition, top, check,
       simulation, bench, proof and hand-off folders to every target it runs
     - ``make signoff`` building both products from one checkout; revision 2's frozen check still passing
     - each product built in its own folders; Release 1.5 built both side by side and revision 2's
       frozen check passed (record ``release_1_5``)
   * - 30
     - The interface note defined bits 7 to 0 of ``ID`` as the revision, so 0x4C50_4412 reads as revision
       18 of the depth-6 block and software testing for revision 2 rejects the derivative
     - minor
     - the interface note defines bits 3 to 0 as the revision and bits 7 to 4 as the variant, for both
       products
     - four-state simulation and bench ID checks on the derivative
     - text written; the four-state test reads 0x4C50_4412 on the derivative's final netlists
   * - 31
     - The formal proofs fix the partition's depth at 6, and the plan's die figures left out the floorplan
       margins
     - minor
     - ``mutant_proofs.py --depth`` sets the depth of every job that has one, and
       ``make depth4-mutant-proofs`` runs them at 4 on the copy; the plan gives the die with margins
     - ``make depth4-mutant-proofs``; sign-off goals on die area
     - the 16 jobs with a depth ran at 4, 8 as expected and 8 missed, as at depth 6 but for two now
       undecided (record ``closure_mutant_proofs``)
   * - 32
     - The targets check read the planned utilization from ``floorplan_partition.tcl``, which no longer
       sets it, so ``make targets`` and ``targets-bad`` failed on the released partition
     - serious
     - the check reads ``partition_outline.tcl``
     - ``make targets targets-bad`` in CI
     - fixed; CI trial
   * - 33
     - CI ran no targets check on the derivative, and the check expected four macros facing north, south,
       north, south and read the released partition's database whatever the product
     - serious
     - the planned facings follow the macro count (north, south, north for three), and the targets read
       the build's own partition; ``depth4-targets`` and ``depth4-targets-bad`` join the derivative's CI
       lane
     - ``make depth4-targets depth4-targets-bad`` in CI
     - fixed; CI trial
   * - 34
     - The derivative's integration figures could not pass: the view had no ``tech`` folder, the sign-off
       reports were matched by a folder name that ends in ``lpd_partition`` or ``lpd_top``, and the
       commit was recorded only in ``build/checks``
     - serious
     - the view links ``build/depth4/tech``, a report is matched by the digest of its database alone, and
       ``make signoff`` writes the commit for both products
     - the derivative's integration figures in ``make signoff``
     - fixed; see the README for the run
   * - 35
     - ``make depth4-signoff`` and the ECO targets under ``depth4-`` would build the derivative twice in
       one folder or write revision 2's ECO folder from the derivative's top
     - serious
     - ``make depth4-TARGET`` refuses the release, CI, the ECO and the targets that name a product
     - ``make depth4-signoff``, ``depth4-eco-top``, ``depth4-bench-eco`` stop with a message
     - fixed
   * - 36
     - The plan gave the top's strip as about 472 um; the floorplan script's rule gives 464.94 um
     - minor
     - figure corrected
     - the derivative top's floorplan report
     - text corrected
   * - 37
     - At a 250 um pitch the top's spare grid put 15 clusters in the first row above the partitions, where
       the top's partition-input diodes and broadcast registers stand, and the plan estimated 28 clusters
       where the grid gives 40
     - minor
     - clusters keep 30 um from every macro at both levels; the figures come from the placement report
     - the top's ``3_spares.txt``
     - fixed; 25 clusters in the strip, none within 30 um of a partition
   * - 38
     - The partition reserved 1 % for spares where they take 1.25 % of the planned cells, and four
       clusters stood 12.7 um below candidate macro 0's halo, among its read registers, diodes and hold
       cells
     - minor
     - 1.25 % is reserved, and the 30 um keep-out moves those clusters
     - ``make depth4-util-partition``; the partition's ``3_spares.txt``
     - fixed; 51.99 % on the final layout
   * - 39
     - With the north pins spread over the whole edge, the clock pin could land away from the column where
       the tree's root gate and trunks stand
     - minor
     - the clock pin stays over the column
     - the clock pin's place in the partition's placement, ``make depth4-flat-clock``
     - fixed; flat clock passes (clk skew 0.534 ns)
   * - 40
     - The plan's derivative section said the pins were revision 2's, that the spare flop took the nearest
       register's clock, listed few of the derivative's folders, and did not say that ``make signoff`` now
       builds both products or that the tree has two bands
     - minor
     - text corrected
     - reading
     - text corrected
   * - 41
     - The own checks' pending rows (``targets/ITEM``, ``utilization/DESIGN/ITEM``) do not name the
       product, so a row for one product's miss would fail the other's passing check
     - minor
     - no change while ``signoff/pending`` holds no row; a row must then name the product
     - reading
     - open, noted in the release record
   * - 42
     - The derivative is not yet ready for a metal-only change of the likely kind: the slot choice and
       the ``ID`` constant are not kept as named nets through synthesis, there is no spare-cell map in
       the hand-off and no check that every spare survives to the final layout
     - minor
     - a spare-cell report from placement; named nets and a survival check are left to the first
       metal-only change
     - the partition's and the top's ``3_spares.txt``; ``make spares-partition`` and ``spares-top`` find
       every spare cell in the final layout, and passed in Release 1.5
     - survival checked; named nets and a spare-cell map in the hand-off are open, noted in the release
       record
   * - 43
     - Both products hand off cells named ``lpd_top`` and ``lpd_partition``, so a library holding both
       picks whichever it finds first
     - minor
     - no rename, since module names are fixed for sign-off; the integration notes say that the two
       products' views are never loaded together
     - reading
     - open, with the integration notes
   * - 44
     - The ``ID`` text did not say what the other variant codes mean or whether revisions are counted per
       variant
     - minor
     - codes 2 to 15 are reserved, and revisions count the function across every variant
     - reading
     - text corrected
   * - 45
     - The byte-for-byte rebuild of the released block is shown only for its floorplan, placement and tree
       stages, while every later stage now reruns on new inputs
     - minor
     - the release run compares every final database and GDS with Release 1.4's
     - ``make signoff`` of Release 1.5
     - closed: every final database byte for byte Release 1.4's, the GDS files the same record by
       record but for their dates

Round on revision 3
-------------------

Revision 3 changes the run control's drain and the register file's gating assertion (plan, section
Core-domain copy). One reader with no part in the change had the requirements, the plan, the interface
note and the RTL of the first form of the change, in which only lane activity restarted the idle wait and
the close waited for every partition to be idle. The reader worked the cases in a testbench of its own
against that RTL and Release 1.5's run control. Finding 46 was also found by the project's bench, which
then gave the second form: access slots held around the close. Finding 49 came from the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 20 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 46
     - Core reset alone, enabled, ``SHOT_PERIOD`` 16, one count read accepted in the cycle in which the
       close is decided: the slot and the close reach partition 0 together, no shot is open, so the block
       goes Drained and fires shot 0, whose push reaches the spacing queue while the close still waits
       behind the slot. The close then flushes shot 0 (``queue_flushed``) and its token is dropped
       (``token_dropped``). Release 1.5's run control fails the same way at the same offset
     - serious
     - access slots are held from 16 cycles before the idle wait can end, with the lanes quiet and every
       partition idle, until Stopping ends, and the close also waits for the last slot's reply
     - bench run ``stops``: a count access at each offset around the close after a core reset, and after a
       disable with an enable written during Stopping, with FLAGS and the first shot's events checked
     - closed: fails on the first form at one offset (FLAGS 0x4040), passes on revision 3; the reader's
       1,056 polling runs found no failure on the second form
   * - 47
     - ``SHOT_PERIOD`` 5: a STATUS read taken 16 cycles after the disable (5 + 11) reads ``drained`` = 0,
       since a value below 8 acts as 8, which the interface note did not say
     - minor
     - the note gives the floor of 8 in the register table and the bound as max(``SHOT_PERIOD``, 8) + 11
     - reading
     - text corrected
   * - 48
     - The first form kept ``ID`` 0x4C50_4402 although Release 1.5 and the changed RTL answer the same
       legal register sequence differently (count and STATUS reads in turn after a disable: never drained
       against drained after 84 cycles)
     - minor
     - revision 3 takes the next revision: 0x4C50_4403, and 0x4C50_4413 at depth 4
     - four-state simulation and bench ``ID`` checks
     - closed
   * - 49
     - A count access in a partition at the close held the close back: with the first form, case A's read
       taken 78 cycles after the disable at ``SHOT_PERIOD`` 64 was not drained, against the bound of 75
     - serious
     - as finding 46
     - bench run ``stops``, case A and a disable with count writes at each offset, STATUS read at the bound
     - closed: the first form fails, revision 3 passes
