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
