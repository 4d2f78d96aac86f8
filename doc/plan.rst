Canary-LPD plan
===============

Canary-LPD is a pulse-pair discriminator for a SPAD lidar SoC. It sits between the TDC array and the
histogram engine, takes four streams of photon time stamps, and finds pulse pairs whose spacing matches
the spacing of the shot that the block itself fired. It runs at 140 MHz at the slow corner (1.08 V,
125 C) of IHP SG13G2.

The block has two levels. The top ``lpd_top`` holds the shared units and four copies of the hardened
partition ``lpd_partition`` (``u_partition0`` to ``u_partition3``). Each partition serves one photon lane
of 256 macro-pixels. The ports and registers are specified in the interface note, which this plan does not
repeat.

Function
--------

Shots and spacings
~~~~~~~~~~~~~~~~~~

Each shot is a pulse pair at one of eight spacings, hopped per shot so that other lidars do not alias. The
hop sequencer fires a shot every ``SHOT_PERIOD`` core cycles while the block runs. For each shot it drives
``laser_shot``, the spacing index and the spacing in time bins, and pushes the index and the shot number
into every partition's two-entry spacing queue. Shot numbers count from 0 after a core reset, go on
across disable and enable, and wrap at 256.

The TDC sends a shot-start token on every lane at the start of every shot. A partition pops its spacing
queue at each token. The popped index is the own spacing of the photons that follow, up to the next token.

Pairs
~~~~~

A partition stores the last ``CANDIDATE_DEPTH`` time stamps of each pixel for the current shot only. For a
photon at time bin t and a stored time stamp c of its pixel, with t >= c, the difference is d = t - c.
Spacing k has the window from max(s_k - tol, 0) to min(s_k + tol, 32767), both ends included, where s_k is
the spacing and tol the tolerance. A difference inside window k is a pair at spacing k.

- If some stored time stamp makes a pair at the own spacing, the photon produces one event. Its ``first``
  field is the newest such time stamp.
- For each other spacing k at which some stored time stamp makes a pair, the pixel's 4-bit count for k
  goes up by one, saturating at 15, and the partition's total for k in the current shot goes up by one,
  saturating at 255. These are foreign pairs.
- The photon's time stamp is then stored as the newest, and the oldest is dropped.

A pair can be both an event and a foreign pair when windows overlap. Windows are taken from the
core-domain copy.

Tokens and the spacing queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition has a current shot once it has accepted a token, and until that shot is closed. At an accepted
token it closes the current shot (if any), pops the queue, takes the popped shot as current, clears every
pixel's stored time stamps and clears its totals.

- A token that meets an empty spacing queue is dropped and sets the partition's ``token_dropped`` flag.
  The photons behind it are dropped up to the next accepted token. The current shot stays open.
- A photon that arrives while the partition has no current shot is dropped.
- A push never meets a full queue. Shot n fires only after every partition has accepted the token of
  shot n-1 (section Hop sequencer), so the queue holds at most the one shot just pushed.

Shot closing
~~~~~~~~~~~~

Closing a shot hands its eight totals and its number to the top as a summary. A shot is closed by the next
accepted token, or by a close command. The first token after a reset or a close has no current shot to
close, so no summary is handed in for it.

The top sends a close command to all partitions when the block is stopping (section Core-domain copy). A
partition then closes its current shot, and closes every shot still in its spacing queue with zero totals,
setting ``queue_flushed`` if there was one. After a close the partition has no current shot.

When all four partitions have handed in shot n, the top adds the four totals of each spacing, saturating at
255, writes the eight sums into collision log entry n mod 256, and applies them to the held totals.

Hop sequencer
~~~~~~~~~~~~~

The sequencer keeps a held total for each spacing. When shot n closes with own spacing index s, the held
total of every spacing k other than s takes the sum of k from shot n, and the held total of s keeps its
value. A spacing is thus judged by the latest shot in which it was foreign, since a shot records no
foreign pairs at its own spacing. Held totals are cleared by a core reset and when the block starts.

A schedule entry holds eight slots. The sequencer reads entry e for shot n, takes the first enabled slot
(lowest j) whose spacing has a held total below ``THRESHOLD``, and fires that spacing. If no slot
qualifies, it fires the spacing of slot 0, enabled or not, and sets ``no_slot``. The entry pointer starts
at 0 when the block starts and wraps after ``SCHEDULE_LENGTH`` entries.

Shot n is fired only once shot n-2 has been closed by every partition and applied to the held totals, so
every partition has at most two open shots. Shot n-1 cannot be closed before shot n fires, because its
closing token comes after shot n. The choice for shot n therefore depends only on shots 0 to n-2, whatever
the timing of the lanes. A shot that comes due while it is held is fired as soon as it is allowed, and
counts once in ``HELD_SHOTS``. The next shot comes due ``SHOT_PERIOD`` cycles after a shot fires. A
``SHOT_PERIOD`` below 8 acts as 8, here and in the idle wait, because the schedule entry of the next shot
is read in the cycle after a shot fires and is ready three cycles later.

Core-domain copy
~~~~~~~~~~~~~~~~

Spacings, tolerance, threshold, ``SHOT_PERIOD`` and ``SCHEDULE_LENGTH`` have a core-domain copy, cleared
only by ``rst_n``. The windows, the sequencer and the drain wait use only the copy, so neither a register
write nor a register-file reset changes the windows under photons in flight.

The block is in one of three states:

- Running. The sequencer fires shots. It leaves this state when ``CONTROL.enable`` falls, as seen in the
  core domain.
- Stopping. No shot is fired. The top waits until every photon lane has been idle (``photon_valid`` low)
  for ``SHOT_PERIOD`` consecutive cycles with every partition idle, then sends the close command and waits
  until every open shot is closed and applied.
- Drained. When ``CONTROL.enable`` is 1, the copy is loaded from the register file and the block starts
  running. The entry pointer and held totals are cleared, schedule entry 0 is read, and the first shot
  fires at most 10 core cycles after the edge at which the enable write is taken.

A core reset starts in Stopping, with the copy loaded from the register file in the first cycle after the
release. The idle wait therefore uses the programmed ``SHOT_PERIOD``, and a block that is enabled resumes
with its programmed spacings once the lanes have been quiet. An enable that comes during Stopping takes
effect when Stopping ends. The last shot before a stop thus keeps the windows it was fired with, provided
the TDC leaves no gap of ``SHOT_PERIOD`` cycles inside a shot.

Count access
~~~~~~~~~~~~

An AXI access to the count window is carried to its partition as an access slot. The slot takes the next
issue cycle of the partition's input stage, ahead of queued words, and needs no event or summary credit, so
it completes while ``event_ready`` is low. It reads or writes the pixel's count word at the count stage, in
order with the words issued before it.

Pipeline
--------

The photon and event path runs in one pipeline that never stalls between the input queue and the event
queue. The input queue issues a word only when the event queue and the summary path have room for every
word already in flight.

====  =========  =================================================================
cyc   level      stage
====  =========  =================================================================
1     top        photon skid register
2     partition  photon port register (ungated), queue bypassed when empty
3     partition  candidate and shot-valid read issued
4     partition  SRAM read data registered, no logic between macro pin and flop
5     partition  bypass select and slot update registered, write issued
6     partition  differences registered
7     partition  window hits registered
8     partition  classification registered, count read issued
9     partition  event queue head (bypassed when empty) into the output register
10    top        merge input register
11    top        event output register
====  =========  =================================================================

A photon is accepted at the top port at edge 0, and its event is offered on ``event_valid`` after edge 11,
so the latency is 11 cycles against the specification's 12. The spare cycle is kept for timing repair.

A word is read at cycle 3 and written at cycle 5, so the next two words of the same pixel take their
candidates from the bypass registers and not from the macro.

- Candidate store. The bypass never forwards across a token. The token clears the shot-valid array at
  cycle 5, in pipeline order. The shot-valid bit is read one cycle after the SRAM address, so only the
  one word behind the token in cycle 4 has read it before the clear, and that word is forced to "no
  candidates".
- Pair counts. Counts persist across shots, so their bypass is keyed on the pixel alone and forwards
  across tokens. An access slot takes part in it like a photon.

Merge
~~~~~

Each partition's events go into a four-entry merge queue at the top, bypassed when empty, with a credit
returned to the partition. The merge takes up to two events a cycle, round robin over the partitions, and
adds the partition index. The output is a two-entry skid, so that ``event_ready`` low for one cycle loses
no throughput.

Clocks, resets and modes
------------------------

============  ============  ==========  ==========  =================================
clock         port          ``func``    ``shift``   domain
============  ============  ==========  ==========  =================================
``clk``       ``clk``       7.142 ns    40 ns       everything but the register file
``axi_aclk``  ``axi_aclk``  14.284 ns   40 ns       register file
============  ============  ==========  ==========  =================================

The two clocks come from one source and are edge-aligned at the block's pins. They are timed together with
no synchronizer between them. Every other ``clk`` edge is an ``axi_aclk`` edge. A request from the register
file to the core domain is a toggle. Toggled at an ``axi_aclk`` edge, it is seen by the core at the next
``clk`` edge. The reply toggles at a ``clk`` edge and is seen at the next ``axi_aclk`` edge. Registers of
the register file are read by the core domain directly over the same timed paths.

Resets
~~~~~~

Each reset is asserted and released in step with the clock of the domain it clears. A two-stage
synchronizer samples the port, and its output, registered, drives the domain's reset. Assertion is
synchronized as well as release, so that every signal seen by the other domain changes on a timed edge.
The partition synchronizes the top's core reset again in the same way. The toggle pairs are cleared by a
reset that combines both. Each domain registers the AND of the two synchronized resets, reading the other
domain's over the timed path between the related clocks, so that no second synchronizer is needed and
both ends of a pair enter and leave reset within one ``axi_aclk`` cycle of each other. In ``test_mode`` each synchronizer is bypassed by its port, so that scan shift cannot reset
the logic.

The minimum reset length is 4 ``axi_aclk`` cycles. A 2-stage synchronizer needs the port low across at
least two edges to be sure of one capture, the slower clock sets that, and one more cycle is margin.
Every valid bit, state register and queue pointer is cleared directly, so no longer reset is needed to
flush a pipeline. Data registers behind a valid bit have no reset, and the flow ties their flops' reset
pins inactive.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``scan_enable`` and ``test_mode`` are 1 and both clocks
run at 25 MHz. Scan is full. Every flop is a scan flop, and each chain stays within one clock. Each
partition has two chains. The top has two ``clk`` chains and one ``axi_aclk`` chain.

Clock gates sit at each partition's root and on each top unit with an idle state. Every gate opens on
``test_mode``. In each partition the port registers for photons, access slots and spacing pushes, the
window registers and the reset synchronizer are on the ungated clock ahead of the root gate. Their valid
bits, the pipeline's busy state and any outstanding credit open the gate one edge before the gated logic
first needs a word. The top's port registers are ungated in the same way.

Floorplan
---------

The data flow runs from south to north at both levels.

The top is a 2:1 rectangle. A band about 60 um high along its south edge holds the photon skids next to
the photon pins. Above it the four partitions stand in one row, upright 3:2 rectangles placed R0, with
channels of at most 30 um between them. Above them a strip of about 430 um holds the top's own logic. The
register file sits at the west end beside the AXI pins, the merge in the middle under the event pins, and
the hop sequencer with both top SRAMs at the east end beside the laser pins. The window broadcast and
summary registers sit above each partition's north pins.

Inside a partition, from south to north:

- candidate macro 1 on the south edge against the west edge, mirrored so that its pins face north, with the
  photon pins and their port registers in the column beside it;
- the candidate band (read registers, bypass, comparator, classifier), about 350 um;
- candidate macro 0, pins facing south into the same band;
- candidate macro 2, back to back with macro 0 and mirrored so that its pins face north;
- the count and event band (macro 2's read registers, count update, event queue, summary, spacing queue);
- the count macro, pins facing south into the same band;
- a strip along the north edge for the north pins' port registers.

The photon pins and the north pins stand only over the column east of the macros, on every Metal4 track
there. The macros block Metal2 to Metal4, so a pin above the count macro could reach the logic only
through the thin strip above it, and global routing overflowed there when the pins were spread over the
whole north edge.

The column of about 268 um east of the macros carries the photon word up to the candidate band, candidate
macro 2's read data down to it, the classifier output up to the count band, and the spacings and tolerance
down from the north pins. Sending 135 bits of spacing and tolerance in place of 256 bits of bounds keeps
the column's vertical tracks under half full. Soft blockages keep logic out of the gaps between macros,
and each SRAM read register is placed in front of its macro's pins.

Sizes
~~~~~

Utilization is standard-cell area without fill, plus macro area, over core area, measured on the final
layout. The first estimate, for three macros, gave a partition core of about 890 x 1,340 um. At depth 6
each partition has four macros of 702.83 x 136.97 um (385,067 um2 in all). The floorplan script sizes the
core from the synthesized cell area after scan, with 20% added for the tree and repair, to 52%.

These outlines are the specification's, fixed at RTL freeze and measured on the first full pass.

=================  =====================  ===========  =====================  ===========
level              die (um)               die (um2)    core (um)              core (um2)
=================  =====================  ===========  =====================  ===========
``lpd_partition``  986.40 x 1,470.42      1,450,422    971.04 x 1,455.30      1,413,155
``lpd_top``        4,051.20 x 2,026.08    8,208,055    4,035.84 x 2,010.96    8,115,913
=================  =====================  ===========  =====================  ===========

The partition is 3:2 upright (1.491) and measured 53.5% on its final layout, with 370,600 um2 of
standard cells (1,267 of them antenna diodes) and 385,067 um2 of SRAM. The top is 2:1 (1.9995). Its four
partitions stand R0 with 30 um channels between them, above a 60 um photon band and under a strip of
480 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full pass on. As sign-off's coverage check counts them, the bench
reaches 100% of the partition's lines and branches, and 100% of the top's lines and 99.4% of its branches
(339 of 341). From here an RTL change
needs a reason from a report, a review or a failing test, and its commit names it.

Power grid and layers
---------------------

Partitions route signals on Metal1 to Metal5 and use TopMetal1 for supply. Their grid is Metal1 rails,
Metal5 straps over the whole area that also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps,
which are the partition's supply pins. The top adds TopMetal2 straps across the die, joined to the
partitions' TopMetal1 by a macro grid. TopMetal2 lines wider than 5 um keep 5 um apart wherever they run
side by side for over 50 um.

The static IR drop limit of 3% per rail is split between the levels, since their drops add: 1.5% of the
supply inside each partition and 1.5% at the top.

Budgets
-------

=====================  =================================================================================
item                   budget
=====================  =================================================================================
core period            7.142 ns, 0.2 ns setup and 0.05 ns hold uncertainty, 5% derate early and late
SRAM read cycle        5.85 ns worst with derate, about 0.8 ns left for wire and setup before the early
                       macro clock
insertion delay        2.0 ns top trunk to the partition clock pins, 2.8 ns partition root gate and
                       tree, 4.8 ns planned against 5.1 ns
skew                   0.6 ns flat, macros clocked 0.3 to 0.5 ns ahead of their flops
IR drop                1.5% partition, 1.5% top
cells                  16,000 a partition, 12,000 of the top's own, 76,000 placed in all
latency                11 of 12 cycles
throughput             4 words a cycle in, 2 events a cycle out
=====================  =================================================================================

The SRAM read takes 5.1 to 5.6 ns at the slow corner. Every macro output goes straight into a flop placed
at its pins, and every macro is clocked 0.3 to 0.5 ns ahead of the flops around it. The early macro clock
also pays for the macros' input hold time, about 1.0 ns on data and 0.85 ns on address at the slow corner.
Hold delay on SRAM inputs is budgeted at about 300 cells a partition.

``CANDIDATE_DEPTH`` sets the partition's size. Four candidates were planned and three to six are
accepted, with one macro for each two candidates. Throughput and latency do not depend on it. At the first
synthesis the partition had 13,442, 14,295, 15,442 and 16,177 cells (without buffers and ties) at depths 3
to 6, so we set the depth to 6, nearest the planned 16,000. A partition then has three candidate macros and
one count macro, and the block 18 SRAM macros in place of the 14 planned at depth 4.
