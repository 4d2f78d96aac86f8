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
- A push never meets a full queue, and the queue holds two shots only just after a start. From the
  third shot after a start on, shot n fires only once every partition has closed shot n-2 (section Hop
  sequencer). A partition closes shot n-2 at the token that pops shot n-1, so the push of shot n finds the
  queue empty. The first two shots after a start need no closed shot. The second can therefore be pushed
  before the lane has brought the token of the first, and the queue then holds both.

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
(lowest j) whose spacing has a held total below ``THRESHOLD``, and fires that slot's spacing. If no enabled
slot qualifies, it fires the spacing of the first enabled slot and sets ``no_slot``. An entry with no
enabled slot fires the spacing index in slot 0 (bits 2 to 0 of the entry) and sets ``no_slot`` too. A
disabled slot is therefore taken only as slot 0 of an entry that enables none, and software takes a spacing
out of use by naming it in no enabled slot of the entries in use. The entry pointer starts at 0 when the
block starts and wraps after ``SCHEDULE_LENGTH`` entries.

A spacing that fires at every shot is never foreign, so its held total is never taken again until the
block starts again. For example, with ``SCHEDULE_LENGTH`` 1, entry 0 may be rewritten while the block runs
to enable only slots 1 and 2, with spacings A and B whose held totals are both at or above ``THRESHOLD``.
A then fires at every shot and keeps its total. ``no_slot`` is set at every shot for as long as B's held
total stays at or above ``THRESHOLD``, however few foreign pairs A would now see. Once a shot's sum for B
falls below ``THRESHOLD``, B fires from the second shot after it.

Revision 1 fired the spacing in slot 0 whenever no enabled slot qualified, enabled or not (section
Revisions).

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
- Stopping. No shot is fired. The top counts the cycles in which every photon lane is idle (nothing
  offered at the port and the skid empty), from the cycle in which the core sees the disable or leaves a
  core reset, and starts again at 0 whenever a lane offers a word. Once the count has reached
  ``SHOT_PERIOD``, every partition is idle and no access slot is out, the top sends the close command, and
  it then waits until every open shot is closed and applied. The partitions must be idle so that words
  still in an input queue go ahead of the close. A count access never restarts the count. No new access
  slot is sent from 16 cycles before the count can end, while the lanes are quiet and every partition is
  idle, until Stopping ends, so that no slot is in a partition when it takes the close. A slot there
  would hold the close back, and a close still pending when the block starts again would flush its first
  shot.
- Drained. When ``CONTROL.enable`` is 1, the copy is loaded from the register file and the block starts
  running. The entry pointer and held totals are cleared, schedule entry 0 is read, and the first shot
  fires at most 10 core cycles after the edge at which the enable write is taken.

A core reset starts in Stopping, with the copy loaded from the register file in the first cycle after the
release. The idle wait therefore uses the programmed ``SHOT_PERIOD``, and a block that is enabled resumes
with its programmed spacings once the lanes have been quiet. An enable that comes during Stopping takes
effect when Stopping ends. The last shot before a stop thus keeps the windows it was fired with, provided
the TDC leaves no gap of ``SHOT_PERIOD`` cycles inside a shot. The core sees ``CONTROL.enable`` some
cycles after the write, so a disable that follows such an enable can leave the block drained, when the core
sees it before Stopping ends, or, when it sees it just after, let the block start, possibly fire its first
shot, and stop again with a new idle wait. Either may occur.

Each load of the copy, at a start or in the first core cycle after a core release, takes the registers as
they stand before the load's edge. A register write that changes a register at that edge (the first
``axi_aclk`` edge after the write is taken, interface note, section Register file) stays out of the copy
until the next load.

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

A photon is accepted at the top port at edge 0, and its event is offered on ``event_valid`` after edge 10
and taken at edge 11, so the latency is 11 cycles against the specification's 12. The spare cycle is kept for timing repair.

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
both ends of a pair enter and leave reset within one ``axi_aclk`` cycle of each other. The AXI response
registers are the one exception to synchronized assertion. AXI4-Lite asks for ``axi_bvalid`` and
``axi_rvalid`` low while the reset is asserted, so the port clears them at once, and they are released
with the rest of the register file. In ``test_mode`` each synchronizer is bypassed by its port, so that
scan shift cannot reset the logic.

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
``test_mode``. In each partition the port registers for photons, access slots, spacing pushes, close
commands and credits, the window registers and the reset synchronizer are on the ungated clock ahead of
the root gate. Their valid bits and the pipeline's busy state open the gate one edge before the gated
logic first needs a word. A close command must wake the gate too, because with every root gate closed it
would otherwise never be taken. The top's port registers are ungated in the same way.

Clock structure
~~~~~~~~~~~~~~~

The partition's clock is laid out around its macro stack. The stack covers the west three quarters of the
partition from south to north, so a wire between bands can only pass through the column east of it. A
clock net with loads in two bands would have to go round through the column, up to 2.7 times the length
that the tree builder planned for. On the first full pass such nets spread the registers' arrivals from
0.28 ns after the tree to 0.83 ns after routing.

- The ``clk`` pin stands at the north-east corner of the column, and the root gate stands at the head of
  the column beside it.
- The ungated and the gated clock each run down the column as a trunk of ``sg13g2_buf_8`` repeaters, at
  least one every 250 um. Each trunk has a tap at the middle height of each band.
- Each of the three bands (the candidate band, the count and event band, and the north band beside and
  above the count macro) has a root buffer on each clock at its tap. The band's registers hang on it, and
  the tree builder builds one tree under each of these six roots, with clusters of at most 8 sinks. Column
  cells between the candidate macros belong to the nearer band. No clock net below the trunks has loads
  in two bands.
- The bands' mean arrivals at the slow corner are brought to the latest band's by buffers ahead of each
  band root, to within half a buffer (about 0.05 ns).
- Each SRAM is fed from a tree net of the band that its pins face, through one to three buffers beside its
  clock pins. The estimate aims at 0.3 to 0.42 ns of lead, since routing added up to 0.12 ns.

Clock nets stay on Metal2 to Metal5, since none of them has to cross a stack. ``flow/scripts/cts.tcl``
finds the macros, bands, gate and sinks by query, and the flow reports every clock net's bands and its
routed against its estimated length after global routing and after extraction.

At the top, an H-shaped trunk along the strip just above the partitions feeds the four partition clock
pins, with a buffer at least every 400 um. The photon skids in the south band get one clock net per lane,
fed from a buffer above the nearest channel through buffers in the channel's rows. The tree builder builds
the rest. The partition pins are placed ahead of the top's registers by the partitions' mean register
latency, which the partition's view writer records, and the ``axi_aclk`` tree is delayed at its root to
the mean arrival of the ``clk`` registers.

These steps read placement estimates, whose clock wire value is fitted to the partition's short leaf
nets and reads the top's long tree nets slow. The tree stage therefore ends by balancing the top's tree
again on a trial global route, and each ECO round balances it once more on the extracted wires before
any repair. In both, early leaves get buffers at their driver, and the top's ``clk`` registers are
centred on the partitions' registers by buffers in the delay chain at their root, with ``axi_aclk``
following the ``clk`` mean. The release record gives the flat ``clk`` skew at the slow corner.

Floorplan
---------

The data flow runs from south to north at both levels.

The top is a 2:1 rectangle. A band about 60 um high along its south edge holds the photon skids next to
the photon pins. Above it the four partitions stand in one row, upright 3:2 rectangles placed R0, with
channels of at most 30 um between them and a column of 20 um at each end of the row. The channels and
the end columns hold rows for the repeaters of the nets between the strip and the south band, which have
no other way past the partitions. Soft blockages keep the placer's logic out of them, and a Metal4 pair up
the middle of each feeds their rails. Above the
partitions a strip of about 500 um holds the top's own logic. The die
is 2:1, so its height follows from the width of the partition row, and the strip takes the height that is
left, more than the 430 um that the floorplan script asks for at least. The register file sits at the
west end beside the AXI pins, the merge in the middle under the event pins, and the hop sequencer with
both top SRAMs at the east end beside the laser pins. The window broadcast and summary registers sit
above each partition's north pins. The scan pins of partitions 2 and 3 stand on the east edge just above
the partitions, and the other scan and test pins on the west edge. A scan input is timed at half a period
in ``func``, and the wire from the west edge to the first flop of a chain in partition 3 took 3.5 ns at
the slow corner, which missed that budget by 0.124 ns.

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
there. The macros block Metal1 to Metal4, so a pin above the count macro could reach the logic only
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
core to 52% from the synthesized cell area after scan, times the growth that the tree, repair and hold
cells then add. On the first full pass the partition's standard cells grew from 291,857 um2 after scan to
370,600 um2 on the final layout, a factor of 1.27, where the script had assumed 1.20.

The outlines below are those of the second full pass, built with the growth of 1.27. The specification
bounds the die at 1,440,000 to 1,530,000 um2 for the partition and 8,130,000 to 8,700,000 um2 for the top.

=================  =====================  ===========  =====================  ===========
level              die (um)               die (um2)    core (um)              core (um2)
=================  =====================  ===========  =====================  ===========
``lpd_partition``  999.84 x 1,493.10      1,492,861    984.48 x 1,477.98      1,455,042
``lpd_top``        4,144.80 x 2,071.44    8,585,705    4,129.44 x 2,056.32    8,491,450
=================  =====================  ===========  =====================  ===========

The partition is 3:2 upright (1.493) and measured 52.25% on its final layout, with 375,216 um2 of
standard cells and 385,067 um2 of SRAM (``make util-partition``). The first full pass had measured 53.5% on
a core of 971.04 x 1,455.30 um. The top is 2:1 (2.001). Its four partitions stand R0 with 30 um channels
between them and a 20 um column at each end, above a 60 um photon band and under the 502.74 um strip (the
top's floorplan report).

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full pass on. As sign-off's coverage check counts them, the bench
reaches 100% of the partition's lines and branches, and 100% of the top's lines and 99.4% of its branches
(339 of 341). From here an RTL change
needs a reason from a report, a review or a failing test, and its commit names it.

Revisions
~~~~~~~~~

``rtl/`` holds revision 3, and both levels are built whole from it. Revision 2 added the fallback to
the first enabled slot (section Hop sequencer). Revision 3 changes the drain: count accesses no longer
restart the idle wait, and access slots are held around the close (section Core-domain copy). Both
change what software sees, so each took the next revision in ``ID`` (interface note, section
Registers). The partition is the same in all three.

Releases 1.4 and 1.5 made revision 2's top as a functional ECO on the final database of revision 1's top.
That ECO (its patch, register list, make fragment and sign-off configuration in ``eco/``) is no longer
part of the build, and it runs at commit 3b7cf39, where ``rtl/`` still holds revision 1. Its run record
gives its method and figures.

Power grid and layers
---------------------

Partitions route signals on Metal1 to Metal5 and use TopMetal1 for supply. Their grid is Metal1 rails,
Metal5 straps over the whole area that also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps,
which are the partition's supply pins. The top adds TopMetal2 straps across the die, joined to the
partitions' TopMetal1 by a macro grid. TopMetal2 lines wider than 5 um keep 5 um apart wherever they run
side by side for over 50 um.

Every SRAM input has an antenna diode in front of its pin. The top puts a diode beside each of its gates
that a partition output drives, and one for each partition input in one of the three rows nearest the
partition's edge, over the pin or as near beside it as the others allow, fixed before legalization. The
top's global routing gets no Metal5 from each input pin to the gcell line beyond its diode, so that each
such diode joins the pin's Metal4 wire on Metal4 or below. Joined only through Metal5, as two were once, a diode
leaves the gates inside the partition unprotected against that Metal4 wire in the kit's stricter deck.

The static IR drop limit of 3% per rail is split between the levels, since their drops add: 1.5% of the
supply inside each partition and 1.5% at the top.

Budgets
-------

=====================  =================================================================================
item                   budget
=====================  =================================================================================
core period            7.142 ns, 0.2 ns setup and 0.05 ns hold uncertainty, 5% derate early and late
SRAM read cycle        5.85 ns worst with derate, 1.09 ns left for wire and setup before the macro's lead
insertion delay        2.0 ns top trunk to the partition clock pins, 2.8 ns partition root gate and
                       tree, 4.8 ns planned against 5.1 ns
skew                   0.6 ns among the registers of each clock. The SRAMs lead their
                       read registers by 0.3 to 0.5 ns outside this figure
boundary hold          about 0.18 ns beyond hold time and nominal skew on paths between the levels
IR drop                1.5% partition, 1.5% top
cells                  16,000 a partition and 12,000 of the top's own estimated, 16,177 and 16,959 at
                       synthesis (section Size)
latency                11 of 12 cycles
throughput             4 words a cycle in, 2 events a cycle out
=====================  =================================================================================

SRAM read and input hold
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read takes 5.1 to 5.6 ns at the slow corner, and 5.85 ns at worst with the late derate. Every
macro output goes straight into a flop placed at its pins, so within one period the read leaves

::

    7.142 - 0.2 - 5.85 = 1.09 ns

for the wire and the flop's setup time. Every macro is clocked 0.3 to 0.5 ns ahead of the flops around
it, and that lead adds to the 1.09 ns. The early macro clock also pays for the macros' input hold time,
about 1.0 ns on data and 0.85 ns on address at the slow corner. Hold delay on SRAM inputs is budgeted at
about 300 cells a partition.

Skew and the SRAM lead
~~~~~~~~~~~~~~~~~~~~~~

The 0.6 ns skew limit is held among the balanced sinks of each clock, its registers. A clock gate stands
at the head of the branch that it gates, so its clock pin arrives ahead of its registers by the branch's
own delay, and its enable is timed by the clock-gating check. The SRAMs are not counted in the skew either. A macro clocked 0.5 ns early and a 0.6 ns spread of flops put 1.1 ns
between a macro and a flop that exchange data, so one skew figure over every sink could not allow the
lead. The lead is a stated offset instead, judged against its own window of 0.3 to 0.5 ns. The macro's
read and its input hold are timed with the macro's own clock arrival, so the offset is covered by setup
and hold timing and not by the skew figure.

Hold across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' clock trunk leaves the ``clk`` port apart from the top's own tree. A path between a top
register and a partition register therefore shares no clock path, and no pessimism is given back. At the
fast corner the 5% derates apply to both clock paths whole, the launch path early and the capture path
late. The worst such pair of the first full pass is a photon skid register driving the partition's photon
port register. Flat timing at the fast corner puts its launch clock at 1.20 ns and its capture clock at
1.47 ns before derating, so the boundary needs

::

    0.05 x (1.20 + 1.47) + 0.05 = 0.18 ns

beyond the hold time and the nominal skew between the two ends, where the last term is the hold
uncertainty. Flat timing holds this budget, since it times both clock paths. On the first full pass it
left that path 0.122 ns of hold slack after these costs.

Size
~~~~

``CANDIDATE_DEPTH`` sets the partition's size. Four candidates were planned and three to six are
accepted, with one macro for each two candidates. Throughput and latency do not depend on it. At the first
synthesis the partition had 13,442, 14,295, 15,442 and 16,177 cells (without buffers and ties) at depths 3
to 6, so we set the depth to 6, nearest the planned 16,000. A partition then has three candidate macros and
one count macro, and the block 18 SRAM macros in place of the 14 planned at depth 4.

The specification estimated 16,000 cells a partition and 12,000 of the top's own, 76,000 in all. The
frozen RTL synthesizes to 16,177 a partition and 16,959 at the top, 81,667 in all, so the top is 4,959
cells (41%) over its estimate. The table counts the top by unit in its synthesized netlist of the first
full pass, with Yosys's statistics and without buffers, tie cells and macros.

=====================  ======  =====  ===============================================================
unit                   cells   flops  content
=====================  ======  =====  ===============================================================
``u_merge``            6,386   1,014  four four-entry merge queues (4,656 cells), round robin and the
                                      two-entry output skid
``u_summary``          4,811   666    four two-entry summary queues (3,120 cells), saturating sums and
                                      the collision log
``u_regfile``          1,521   316    AXI4-Lite register file
``g_skid``, four       1,024   208    photon skids
``u_bridge``           1,011   163    core-domain side of the window accesses
``u_sequencer``        997     152    hop sequencer and schedule table
``u_control``          617     210    run state and core-domain copy
``g_window``, four     556     540    window broadcast registers
``u_reset``            30      14     reset synchronizers
``lpd_top`` itself     6       0
total                  16,959  3,283
=====================  ======  =====  ===============================================================

The estimate came without a count by unit. Most of the difference is queue storage held in flops. The
eight queues at the top hold 1,320 flops and take 7,776 cells, about six a flop, because every bit needs
gates that choose between holding, shifting on a pop and loading a push. The merge queues and the output
skid came from the first review round (cases 1 and 2), after the estimate was made.

Placement adds buffers, tie cells, the clock tree, hold cells and antenna diodes. The first full pass
placed 24,686 instances in each partition and 29,016 in the top, 127,760 in all (rows
``partition_fitted_rc_final`` and ``top_fitted_rc_final`` of the run table).

Derivative at depth 4
---------------------

The derivative is the released block's function with ``CANDIDATE_DEPTH`` 4, so each pixel keeps its
last four time stamps in two candidate macros. Ports, registers, clocks, modes, port budgets, throughput
and latency are those of the released block, and the top's pins stand where they stand there. It carries 14 SRAM
macros on smaller outlines, and spare cells so that its next change can be metal-only. The two products are told apart by the variant field of ``ID``
(interface note, section Registers).

Sources
~~~~~~~

The derivative's sources are made in ``build/depth4/src`` by ``make depth4-copy``. It copies the project's
files and applies ``derivative/depth4.patch``, which changes three things:

- the default of ``CANDIDATE_DEPTH`` in ``lpd_partition`` and ``CANDIDATES`` in the reference model, from 6
  to 4;
- the ``ID`` value in the register file and the model, 0x4C50_4413;
- the ``ID`` value that the four-state test expects.

No file of the released block is edited. The top still instantiates the partition with no parameter override, so the
copy's default sets the depth. The partition's ORFS configuration takes the parameter from make, so the
derivative's make fragment (``mk/depth4.mk``) passes ``CANDIDATE_DEPTH=4`` as well. A plain ``make``
therefore builds only the released block.

``make depth4-TARGET`` runs any target of the project for the derivative: the same stages and checks,
called with the copy's sources, depth 4, the derivative's floorplan, band and spare-cell scripts, the
handed-off technology set-up and folders of its own:

.. list-table::
   :header-rows: 1

   * - what
     - depth 6
     - depth 4
   * - partition
     - ``build/lpd_partition``
     - ``build/lpd_partition_depth4``
   * - top
     - ``build/lpd_top``
     - ``build/lpd_top_depth4``
   * - technology set-up
     - ``build/tech``
     - ``build/depth4/tech``, copied from ``build/handoff/platform``
   * - hand-off views
     - ``build/handoff``
     - ``build/handoff_depth4``
   * - own checks
     - ``build/checks``, ``build/sim``, ``build/flat``, ``build/util``, ``build/power``, ``build/gdscheck``,
       ``build/correlation``, ``build/integration_figures`` and others
     - the same names with ``_depth4``
   * - sign-off configurations
     - ``signoff/lpd_partition.toml``, ``signoff/lpd_top.toml``
     - ``signoff/lpd_partition_depth4.toml``, ``signoff/lpd_top_depth4.toml``
   * - sign-off runs
     - ``build/signoff/lpd_partition``, ``build/signoff/lpd_top``
     - ``build/signoff/lpd_partition_depth4``, ``build/signoff/lpd_top_depth4``

The own checks of the derivative read ``build/depth4/view``, which links its folders under the released
names. ``make depth4-TARGET`` refuses CI and the release. The two sign-off
configurations include the locked limits of their own names and the same common files as the released
levels. The modules keep their names, ``lpd_partition`` and ``lpd_top``.

``make signoff`` builds and checks both products from one clean commit. It writes the technology set-up
first, then builds the released block at ``NUM_CORES`` threads and the derivative at 7 side by side, and
then runs each product's checks side by side. ``make signoff-depth6`` and ``make signoff-depth4`` do the
same for one product, for work. ``make handoff`` writes the derivative's views as well, unless
``HANDOFF_DERIVATIVE=0``.

Macros
~~~~~~

Each partition has candidate macros 0 and 1 and the count macro, all ``RM_IHPSG13_2P_256x32_c2_bm_bist``
(702.83 x 136.97 um, 288,802 um2 for the three). The top keeps the schedule table and the collision log,
so the block has 4 x 3 + 2 = 14 macros.

Sizes
~~~~~

The derivative's partition synthesizes to 14,295 cells without buffers and ties, with 2,570 flops and one
clock gate, against 16,177 cells at depth 6. The floorplan script sizes the core as at depth 6: the cell
area after removing the ABC buffers (228,059 um2) and the scan swap (37,319 um2), times the growth of 1.27,
plus 1 % for the spare cells, gives 340,400 um2 of planned standard cells, and with the macros at 52 % a
core of 898.08 x 1,345.68 um. The top's floorplan script sizes the top from the partition's outline, as
at depth 6.

=========================  =========================  ===========  ==============================
level                      die (um)                   die (um2)    locked goal (um2)
=========================  =========================  ===========  ==============================
``lpd_partition_depth4``   913.44 x 1,360.80          1,243,000    1,190,000 to 1,300,000
``lpd_top_depth4``         3,801.12 x 1,901.34        7,227,200    6,850,000 to 7,500,000
=========================  =========================  ===========  ==============================

Both come from the floorplan reports. The top's row holds four partitions, three 30 um channels and two
20 um end columns, and the die is 2:1 (1.999). Its strip above the partitions is 461.16 um high, against
502.74 um at depth 6 and the script's minimum of 430 um. Worked by hand from the partition's die before
the top was built, the rule gave 3,799.20 x 1,901.34 um and a strip of 464.94 um; the partition's
abstract is slightly wider than its die. The top's own logic synthesizes to 16,981 cells, as at depth 6
but for the ``ID`` constant.

Floorplans
~~~~~~~~~~

The data flow still runs from south to north, with the photon pins on the south edge over the column east
of the macros and every other pin on the north edge. Inside a partition, from south to north:

- candidate macro 1 on the south edge against the west edge, mirrored so that its pins face north;
- the candidate band (read registers, bypass, comparator, classifier), 339 um;
- candidate macro 0, pins facing south into the same band;
- the count macro, back to back with macro 0 and mirrored so that its pins face north, with a kept-out
  seam of two rows between their backs;
- the count and event band, 585 um up to the north edge, with the count update, the event queue, the
  summary, the spacing queue and the north pins' port registers.

Both candidate macros face the one band that reads them, so no read crosses a macro, and the read data of
candidate macro 2 no longer runs down the column. The column narrows from 282 um to 195 um (281.65 and
195.25 um in the floorplan reports). Its vertical
tracks carry the photon word up to the candidate band, the classifier output up to the count band and
the spacings and tolerance down to the candidate band.

The north pins first stood over the column too, as at depth 6, where a pin above the count macro could
reach the logic only through a thin strip. The 351 pins then took 351 of the 385 Metal4 tracks over the
column's 185 um, and global routing still had overflow after 150 extra iterations, with the tree's
non-default rules dropped. At depth 4 the count and event band lies between the count macro and the north
edge, so the pin script now spreads the north pins over the whole edge when more than 100 um of logic
stands above the top macro. The clock pin stays over the column, at the head of the tree's trunks. Global routing of that placement ended with no overflow after 4 extra
iterations, at 49 % of Metal2's derated capacity, 32 % of Metal3's and 18 % of Metal4's. The macros stay
where the plan puts them. At depth 6 the rule keeps the pins over the column, and the released placement
is the same, byte for byte.

The released floorplan, band and tree scripts name candidate macro 2, so the derivative has its own
floorplan (``floorplan_partition_depth4.tcl``) and bands (``bands_depth4.tcl``). With two bands the
partition's tree has four band roots in place of six, one for each clock and band, fed from one trunk
down the column. The floorplan stops
unless the netlist holds exactly two candidate macros and one count macro. The parts that both depths
share (sizing, tracks, layers, tie cells, macro roles) moved into ``partition_outline.tcl``, and the tree
script takes the bands' clock taps from the band file. Run on Release 1.4's own stage inputs, the released
floorplan, placement and tree stages give Release 1.4's databases, byte for byte, and a rebuild of the
whole released block from an empty ``build/`` gave its final databases byte for byte (record
``depth4_build``).

The top is laid out as at depth 6, with a photon band of 60 um along the south edge, the four partitions
R0 in one row with 30 um channels and 20 um end columns, and the strip above them with the register file
west, the merge in the middle and the sequencer with both top macros east.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells from the first global placement on. ``spares.tcl`` places clusters on a
square grid over the rows, half a pitch in from the core's corner. A grid point whose row cannot hold the
whole cluster moves by up to a quarter pitch along its row or to nearby rows, and it is dropped when no
row segment free of blockages and fixed cells is found. Clusters keep 30 um from every macro, since the
rows in front of an SRAM's pins take its read registers, input diodes and hold cells, and the rows above
a partition take the top's input diodes and broadcast registers.

A cluster is one row of cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
   * - ``sg13g2_nand2_2``
     - 1
     - tied low
   * - ``sg13g2_nor2_2``
     - 1
     - tied low
   * - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``sg13g2_buf_2``
     - 1
     - tied low
   * - ``sg13g2_mux2_1``
     - 1
     - tied high
   * - ``sg13g2_a21o_2``
     - 1
     - tied high
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - data low, reset inactive, clock of the nearest register behind a clock gate
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - eight and seven loads

A cluster is 41.28 um wide and 156 um2. The gates and tie cells are dont_touch. The spare flop is not,
since the tree builder stops on a dont_touch sink. Its clock pin joins the gated clock net of the nearest
register behind a clock gate after the first global placement, so clock tree synthesis moves it to its
band's tree like any other register. On the ungated net, which serves only the port registers along the
edges, a spare flop in the empty west of the count band stretched that tree to 0.42 ns after the mean
arrival. It is inserted before scan stitching, so it joins a chain and full scan holds. Its reset
is tied, so it never ends a chain.

=============  ========  ========  ===========  ==============  =======================
level          pitch     clusters  spare cells  area (um2)      of placed cells
=============  ========  ========  ===========  ==============  =======================
partition      180 um    27        270          4,213           1.35 %
top            250 um    25        250          3,901           0.92 %
=============  ========  ========  ===========  ==============  =======================

The figures come from the placement reports (``3_spares.txt``, and ``3_place.txt`` for the placed cell
area, 312,823 um2 and 422,541 um2) of the build in the record ``depth4_build``. At the top only the
strip's rows hold grid points clear of the macros, so its clusters stand in the strip, and the photon band
has none. The partition keeps clusters in the empty west of its bands too, where a change would need long
wires.

Platform
~~~~~~~~

The derivative is the first block built on the technology set-up as ``make handoff`` writes it for the
next block (``build/handoff/platform``): the don't-use and clock-cell lists, the layer RC table and the
stage margins. It takes them as they are, with no refit. Its own correlation at both levels, from its own
global-route estimate to its own extraction, shows whether the table carries over to another outline. If
it does not, the release record says why, and the released block's table stays as it is. On the first
build of the derivative the table carried over: 98.2 % of the partition's endpoints and 99.5 % of the
top's were within 5 % of the period, with no new failure (record ``depth4_build``).

Targets
~~~~~~~

Every target of Release 1.4 holds for the derivative at both levels, with no figure given away, and
sign-off's formal proofs of the partition (``make depth4-mutant-proofs``) run at depth 4. The release
record compares the two depths.
