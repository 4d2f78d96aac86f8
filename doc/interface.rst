Canary-LPD interface
====================

This note gives what is seen at the ports and registers of ``lpd_top``, and at the ports of the hardened
partition ``lpd_partition``. It is written so that the block can be verified from it. Behaviour inside the
block is given in the plan (section Function) only where it shows at a port. Wherever two requests can meet
on one address or resource, the outcome is given, or the order is stated to be free.

All times are in cycles of ``clk`` (7.142 ns) unless they say ``axi_aclk``. An edge is a rising edge.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge of die
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``photon_valid``
     - in
     - 4
     - ``clk``
     - south
     - one bit a lane
   * - ``photon_data``
     - in
     - 96
     - ``clk``
     - south
     - lane i in bits 24i+23 to 24i
   * - ``photon_ready``
     - out
     - 4
     - ``clk``
     - south
     - one bit a lane, registered
   * - ``event_valid``
     - out
     - 2
     - ``clk``
     - north
     - bit 0 for ``event_data[63:0]``, bit 1 for ``event_data[127:64]``
   * - ``event_data``
     - out
     - 128
     - ``clk``
     - north
     - two event words
   * - ``event_ready``
     - in
     - 1
     - ``clk``
     - north
     - takes every valid event word at the edge
   * - ``laser_shot``
     - out
     - 1
     - ``clk``
     - east
     - high for one cycle a shot
   * - ``laser_index``
     - out
     - 3
     - ``clk``
     - east
     - spacing index of the shot
   * - ``laser_spacing``
     - out
     - 15
     - ``clk``
     - east
     - spacing of the shot in time bins
   * - ``axi_aclk``
     - in
     - 1
     -
     - west
     - register clock, 70 MHz, edge-aligned with ``clk``
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - west
     - register file reset, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``, ``axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``axi_aclk``
     - west
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_aclk``
     - west
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_aclk``
     - west
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``axi_aclk``
     - west
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_aclk``
     - west
     - read data channel
   * - ``scan_enable``
     - in
     - 1
     -
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - opens every clock gate and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 11
     - both
     - west, east
     - one bit a chain
   * - ``scan_out``
     - out
     - 11
     - both
     - west, east
     - one bit a chain

Scan chains by bit of ``scan_in`` and ``scan_out``:

=====  =========================  ============  =====
bits   chain                      clock         edge
=====  =========================  ============  =====
0, 1   partition 0, chains 0, 1   ``clk``       west
2, 3   partition 1, chains 0, 1   ``clk``       west
4, 5   partition 2, chains 0, 1   ``clk``       east
6, 7   partition 3, chains 0, 1   ``clk``       east
8, 9   top, chains 0, 1           ``clk``       west
10     top register file          ``axi_aclk``  west
=====  =========================  ============  =====

``axi_awprot``, ``axi_arprot`` and ``axi_wstrb`` are not used. Every write is a full-word write.

Photon lanes
------------

Lane i feeds partition i. A word moves at an edge where ``photon_valid[i]`` and ``photon_ready[i]`` are
both high. ``photon_ready[i]`` is low while the core or partition i is in reset, and low again whenever
the lane's two-entry skid is full.

===========  ======  ==================================================
bits         field   meaning
===========  ======  ==================================================
23           marker  1 for a shot-start token, 0 for a photon
22 to 15     pixel   macro-pixel of the lane's partition, 0 to 255
14 to 0      time    time bin, counted from the start of the shot
===========  ======  ==================================================

A token carries no photon and its other bits are ignored. The TDC sends one token on every lane for every
shot, before that shot's photons and no earlier than the cycle after ``laser_shot`` is seen high. It sends
the token no later than ``SHOT_PERIOD`` - 2 cycles after the cycle in which ``laser_shot`` is high, that is
6 cycles at a ``SHOT_PERIOD`` of 8 or less. After a stop the block waits until no lane has offered a word for
``SHOT_PERIOD`` consecutive cycles, counted from the cycle in which the core sees the disable or leaves a
core reset, before it closes the open shots (plan, section Core-domain copy). A token sent within its deadline
therefore always comes before the close. A token later than its deadline can find its shot closed with
zero totals, which sets ``queue_flushed``, and is then dropped on the empty spacing queue. Within a lane and a pixel, photons of one shot arrive in order of time bin. A photon whose time bin
is lower than a stored time stamp of its pixel makes no pair with that time stamp.

Event output
------------

Up to two event words leave each cycle. ``event_valid[1]`` is high only while ``event_valid[0]`` is high.
When ``event_ready`` is high at an edge, every valid word is taken. When it is low, the words and their
valid bits hold. Events of one partition leave in the order of the photons that made them. The order
between partitions is free, and a word of one partition may go in either half.

When no other event is in the block and ``event_ready`` is high, an event is taken at the 11th edge after
the edge at which its photon was taken, in every lane. The specification allows 12 cycles.

===========  =========  =============================================================
bits         field      meaning
===========  =========  =============================================================
14 to 0      time       time bin of the photon that closed the pair
29 to 15     first      time bin of the matching candidate (the earlier photon)
37 to 30     pixel      macro-pixel
40 to 38     index      spacing index of the shot (the own spacing)
48 to 41     shot       shot number, modulo 256
50 to 49     partition  partition, equal to the photon lane
63 to 51     zero
===========  =========  =============================================================

When ``event_ready`` rises after it has been low for at least 10 cycles, and no lane has taken a word in the
22 cycles before the rise, a word is taken at each of the first six edges with ``event_ready`` high, for as
long as ``event_ready`` stays high and the block still holds an event. Six is what the top holds of one
partition (four words in its merge queue, one in the skid and one in the output register), so a seventh
word of the same partition can follow after a gap.

Laser port
----------

``laser_shot`` is high for the one cycle in which a shot is fired. ``laser_index`` and ``laser_spacing``
change only in that cycle and hold until the next shot. ``laser_spacing`` is the core-domain copy of the
spacing of ``laser_index``. All three are low or zero once a core reset has taken effect, at the third
``clk`` edge with ``rst_n`` low and the clock running; with the clocks stopped it does not take effect.
Until then every ``clk``-domain output keeps its power-up state, so ``laser_shot`` can be high or fire a
one-cycle shot with any index and spacing, and ``event_valid`` and ``photon_ready`` can be high. The SoC
keeps the laser driver off until ``rst_n`` has been low for three ``clk`` edges with the clock running.

Register file
-------------

The register file is an AXI4-Lite slave in the ``axi_aclk`` domain with a 16-bit byte address and 32-bit
data. Address bits 1 and 0 are ignored. It carries out one access at a time, in the order in which the
accesses are taken, so a read taken after a write returns the written value even while the write's
response waits on ``axi_bready``. A new write waits only for the response of the last write, and a new
read only for that of the last read. A write is taken when ``axi_awvalid`` and ``axi_wvalid`` are both
high, on one edge for both channels. A write and a read both valid at an edge at which the register file
is free: the write is taken first, and the read, taken later, returns the written value. A read whose
``axi_arready`` is already high is taken at the next edge, ahead of a write that became valid meanwhile,
and returns the value before it. ``axi_bvalid`` and ``axi_rvalid`` hold until their ready is high, and a
ready held high takes exactly one beat. No channel accepts a transfer while ``axi_aresetn`` is in effect.

A register access raises ``axi_bvalid`` or ``axi_rvalid`` at the first ``axi_aclk`` edge after the edge at
which it is taken, so the master first sees it high at the second edge. A register write changes its
register at that first edge. A window access goes to the core domain and raises its valid no later than
the 40th ``axi_aclk`` edge after the edge at which it is taken.

Responses are ``OKAY`` (0) or ``SLVERR`` (2). A read with ``SLVERR`` returns zero data. SLVERR is returned
for:

- an address that no register or window maps;
- a write to a read-only register or to the collision log;
- a write to ``TOLERANCE`` or ``SPACING0`` to ``SPACING7`` while ``CONTROL.enable`` is 1, which leaves the
  register unchanged;
- a write to ``SCHEDULE_LENGTH`` whose bits 8 to 0 are 0 or more than 256, which leaves it unchanged;
- a window access while the core is in reset, or one that a core reset cuts off.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - see below
     - bits 31 to 8 block identifier (0x4C5044), bits 7 to 4 variant, bits 3 to 0 revision
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x0008
     - ``STATUS``
     - RO
     - see below
     - bit 0 ``running``, bit 1 ``drained``, bit 2 ``core_reset``, bits 15 to 8 ``next_shot``
   * - 0x000C
     - ``FLAGS``
     - W1C
     - 0
     - sticky error flags, see below
   * - 0x0010
     - ``HELD_SHOTS``
     - RW
     - 0
     - bits 15 to 0, shots held back, saturating
   * - 0x0014
     - ``SHOT_PERIOD``
     - RW
     - 256
     - bits 15 to 0, core cycles from shot to shot; a value below 8 acts as 8, here and in the drain's idle wait
   * - 0x0018
     - ``SCHEDULE_LENGTH``
     - RW
     - 1
     - bits 8 to 0, entries in use, 1 to 256
   * - 0x001C
     - ``THRESHOLD``
     - RW
     - 255
     - bits 7 to 0
   * - 0x0020
     - ``TOLERANCE``
     - RW
     - 0
     - bits 14 to 0, in time bins
   * - 0x0040 + 4k
     - ``SPACINGk``
     - RW
     - 0
     - bits 14 to 0, spacing k in time bins, k = 0 to 7

Unused bits read as zero and are ignored on write.

``STATUS.running`` is 1 while the hop sequencer fires shots. ``STATUS.drained`` is 1 while the block is
stopped and drained, which is when the core-domain copy follows the registers (plan, section Core-domain
copy). When ``CONTROL.enable`` is cleared with every lane and every partition idle, and after the write no
shot fires and no lane offers a word, a STATUS read taken max(``SHOT_PERIOD``, 8) + 11 cycles or more after
the edge at which the write is taken returns ``drained`` = 1. Count accesses after the write do not change
this bound. The 11 cycles are 4 for the core to see the
write and 7 to close the open shots, at most two, and apply them. ``STATUS.core_reset`` is 1 while the core is in reset.
``next_shot`` is the number of the next shot to fire. All STATUS fields are read through a timed path from
the core domain and are at most two ``axi_aclk`` cycles old. STATUS reads 0x4 while the core is in reset.

``HELD_SHOTS`` counts shots that came due while the sequencer held them (plan, section Hop sequencer). A
write sets it to the written value, and wins over an increment in the same cycle. A ``FLAGS`` bit that is
set in the cycle of a write that clears it stays set.

``FLAGS``, each bit sticky until written with 1:

=========  ===================  ==========================================================
bits       name                 set when
=========  ===================  ==========================================================
0          ``no_slot``          no enabled slot of a schedule entry qualified; the spacing of
                                the first enabled slot fired, or slot 0's if none is enabled
7 to 4     ``token_dropped``    partition p (bit 4+p) dropped a token on an empty spacing queue
11 to 8    reserved             read zero
15 to 12   ``queue_flushed``    partition p (bit 12+p) closed queued shots that had no token
=========  ===================  ==========================================================

``ID`` reads 0x4C50_4403 in revision 3, the block that this note describes. Revision 2 (0x4C50_4402,
Releases 1.4 and 1.5) differs from it in the drain alone. There, count accesses that came more often than
every ``SHOT_PERIOD`` cycles held the block in Stopping, so it neither drained after a disable nor fired
after a core reset while they lasted. A count access that met the close after a core reset could also let
the close flush the first shot after the restart in the partition that took the access, so that shot's
photons there made no events and that partition's ``queue_flushed`` and ``token_dropped`` bits were set.
Revision 1 (0x4C50_4401, Release 1.3) also lacks the fallback of the hop sequencer (plan, section Hop
sequencer). The variant field gives the candidate depth, 0 for depth 6 and 1 for depth 4, so the
derivative at depth 4 reads 0x4C50_4413. Software must test the revision field alone, since the whole low
byte differs between the two products. Variant codes 2 to 15 are reserved. Revisions are counted for the
function and shared by every variant, so a change of function takes the next revision on every product
that carries it.

=============  =======  ========  ===============  ==========================
``ID``         variant  revision  candidate depth  product
=============  =======  ========  ===============  ==========================
0x4C50_4401    0        1         6                Release 1.3
0x4C50_4402    0        2         6                Releases 1.4 and 1.5
0x4C50_4412    1        2         4                derivative in Release 1.5
0x4C50_4403    0        3         6                released block
0x4C50_4413    1        3         4                derivative
=============  =======  ========  ===============  ==========================

The candidate depth is the number of time stamps that a pixel keeps (plan, section Pairs), so a photon is
paired with at most the last four photons of its pixel in the derivative and the last six in the released
block. Every other port and register behaves alike in both.

``no_slot`` is set at a shot whose entry has no enabled slot with a held total below ``THRESHOLD``. With
an enabled slot in the entry, the spacing fired then is that of the first enabled slot, and its held total
is at or above ``THRESHOLD``. That total is not taken again while the spacing fires at every shot, so
``no_slot`` can stay set however few foreign pairs that spacing would now see (plan, section Hop
sequencer). Revision 1 fires the spacing in slot 0 in both cases.

The register file and the core-domain copy hold exactly what was written. The copy is taken whole, so a
read of a register can differ from the copy in use until the next load.

Windows
~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - window
     - access
     - word
   * - 0x1000 + 4e
     - schedule entry e, 0 to 255
     - RW
     - slot j in bits 4j+3 to 4j, with bit 3 of the slot the enable and bits 2 to 0 the spacing index
   * - 0x2000 + 8n
     - collision log entry n, low word
     - RO
     - sums of spacings 0 to 3, 8 bits each, spacing k in bits 8k+7 to 8k
   * - 0x2004 + 8n
     - collision log entry n, high word
     - RO
     - sums of spacings 4 to 7
   * - 0x4000 + 0x400p + 4x
     - pair counts of partition p, pixel x
     - RW
     - count of spacing k in bits 4k+3 to 4k

The SRAMs behind the windows are not cleared by any reset and hold unknown values after power-up.
Software writes the schedule entries in use, and clears the counts it will read, before it enables the
block.

A read of a low log word returns bits 31 to 0 of the entry and captures bits 63 to 32 in a holding
register. A read of any high log word returns the holding register, that is the high half of the entry
most recently read through a low word. The two halves of one entry are therefore always of one write.
The holding register is zero after a register-file reset. A high-word read is answered from the holding
register, with OKAY, even while the core is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read of one register, both valid at an edge at which the register file is free
     - the write is taken first and the read returns the written value
   * - AXI read whose ``axi_arready`` is already high, and a write of the same register that became valid
       after it
     - the read is taken at the next edge, ahead of the write, and returns the value before the write
   * - schedule write and the sequencer's read of the same entry
     - in the same core cycle the write goes first. The sequencer reads the entry of shot n in the cycle
       after shot n-1 fires, so a write answered before shot n-1 fires is seen by shot n, and one answered
       later is seen by shot n or by the next use of the entry (order free)
   * - count access and a photon update of the same pixel
     - the access is carried out at the count stage, in order with the partition's photon words. Each
       photon word is counted wholly before or wholly after it, and none is lost. Which words of those in
       flight come before is free
   * - count access and the drain after a disable or a core reset
     - the access never restarts the idle wait. One that comes from 16 cycles before the wait can end, with
       the lanes quiet and every partition idle, until the block has drained, waits and is then carried
       out, so no access slot is in a partition when it takes the close
   * - collision log write and an AXI read of the same entry
     - in the same core cycle the write goes first. A read returns the entry before or after a write that
       falls inside the access (order free), never a mixture
   * - 64-bit log entry read in two halves
     - the low read captures the high half, so both halves come from one write
   * - events of different partitions
     - order free, each partition in its own order
   * - spacing or tolerance write while ``CONTROL.enable`` is 1
     - SLVERR, no change
   * - window access while the core is in reset
     - SLVERR, nothing carried out
   * - window access cut off by a core reset
     - SLVERR. A write may or may not have been carried out before the reset. Nothing is carried out after
       the reset
   * - any access cut off by a register-file reset
     - no response (the master is reset with the slave). Nothing is carried out after the reset
   * - AXI access in the first cycle after a reset ends
     - served normally, once its channel shows ready
   * - photon offered in the first cycle after a reset ends
     - taken once ``photon_ready`` is high, and processed normally

Resets
------

Each reset is asserted low at its port at any time. It takes effect in the top's logic at the third edge
of its domain's clock after the port falls, and is released at the third edge after the port rises. The
partitions follow the top's core reset three ``clk`` edges later. Each reset must be held low for at least
4 ``axi_aclk`` cycles (57.2 ns), so that both domains and every toggle pair see it.

``rst_n`` alone clears the core domain and both partitions' logic, including the core-domain copy, the
shot number, the held totals, the spacing queues and every queue. The register file keeps its contents. The
copy is loaded again from the register file at the first core cycle after the release. No shot fires until
every photon lane has been idle for ``SHOT_PERIOD`` cycles (plan, section Core-domain copy). A copy load,
at that cycle or at a start, takes the registers as they stand before its edge, so a register write that
changes a register at the edge of a load (the first ``axi_aclk`` edge after the write is taken) stays out
of the copy until the next load.

A ``no_slot``, ``token_dropped`` or ``queue_flushed`` pulse, or a held shot, may be lost when it is raised
at the edge at which the core reset takes effect at the top or at either of the two edges before it, or
by a partition after that edge, since the reset can clear it on its way to ``FLAGS`` or ``HELD_SHOTS``.

``axi_bvalid`` and ``axi_rvalid`` are cleared as soon as ``axi_aresetn`` falls, without waiting for the
synchronizer, and are low at every ``axi_aclk`` edge while ``axi_aresetn`` is low, as AXI4-Lite requires.

``axi_aresetn`` alone clears the register file to its reset values, which disables the block. Shots already
fired complete against the copy in use, and their events, counts and log entries are written as usual.

Either reset clears both ends of the toggle pairs between the domains. A window access cut off by either
reset is never carried out after the reset, and a reply whose request was cleared is dropped.

Clock gating
------------

Each partition has a clock gate at its root, and each top unit with an idle state has one of its own.
Every gate opens on ``test_mode``. In ``func`` a gate follows three rules:

- It is open while its unit's reset is asserted. The hop sequencer, the access bridge and the register
  file take the reset of their toggle pair ends through a register, so their gates open from the second
  edge of the reset on. Their flops are cleared asynchronously, so this edge costs nothing.
- It is open in every cycle before an edge at which the gated logic takes a word. This holds whenever a
  word, command or credit waits in the unit's port registers or at its inputs, a queue of the unit holds
  an entry, or one of its pipeline stages is valid.
- Once the unit is idle, the gate is closed from the Nth cycle on and stays closed while the unit stays
  idle. The first idle cycle counts as cycle 0.

A unit is idle in a cycle when none of its inputs carries a valid word or command and its queues are empty,
as listed below. A unit's reset is the synchronized reset of its domain, and for the hop sequencer, the
access bridge and the register file also the reset of their toggle pair ends. Assertions in the RTL check
these rules at every edge of the unit's clock in every bench run.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - idle when
     - N
   * - partition
     - ``u_root_gate``
     - no photon, access slot, spacing push, close command or credit at its inputs, the input and event
       queues empty, and every summary handed in credited
     - 9
   * - window broadcast
     - ``g_window[p].u_window.u_gate``
     - no copy load
     - 1
   * - merge
     - ``u_merge.u_gate``
     - no event from a partition, and the four merge queues empty
     - 1
   * - run control
     - ``u_control.u_gate``
     - drained, ``CONTROL.enable`` low as the core sees it, and no flag pulse from the sequencer or a
       partition
     - 2
   * - hop sequencer
     - ``u_sequencer.u_gate``
     - not running, no start, no applied summary, no schedule window access, and no open shot
     - 3
   * - collision summary
     - ``u_summary.u_gate``
     - no summary from a partition, no log window read, and the four summary queues empty
     - 2
   * - access bridge
     - ``u_bridge.u_gate``
     - no window access in hand (request and reply toggles equal), and no access slot sent or replying
     - 1
   * - register file
     - ``u_regfile.u_gate``
     - no AXI valid, no flag, no new held-shot toggle, and no window access in hand. N is in ``axi_aclk``
       cycles
     - 1

The bounds follow from the last flop that each unit sets after it goes idle:

- Partition. An access slot is the last word to leave. It sits in the port register at cycle 2 of the
  pipeline table in the plan, which is idle cycle 0, and its reply is registered at cycle 10, one cycle
  after the count update. The gate is therefore open up to idle cycle 8.
- Window broadcast, access bridge and register file. Their work ends in the idle cycle itself, or in the
  cycle after the last handshake for the register file. The bound of 1 covers the first cycle after a
  reset ends, because each of these units sees its reset through a register.
- Merge. The credit of the last pop is registered, so it leaves in idle cycle 0.
- Run control. A flag pulse is held for two cycles, so that an ``axi_aclk`` edge sees it.
- Hop sequencer. A schedule read at a start can wait one cycle for a window access. It is granted in idle
  cycle 0, and its two read stages follow in cycles 1 and 2.
- Collision summary. The last sum is registered in idle cycle 0 and written to the log in cycle 1.

Partition ports
---------------

The partition has its photon pins on its south edge and all others on its north edge. Every input is
registered inside the partition and every output comes from a register, so each net between the levels
runs flop to flop in one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and the top's synchronized core reset
   * - ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan
   * - ``photon_valid``, ``photon_data``, ``photon_ready``
     - in, in, out
     - 1, 24, 1
     - photon words from the top's skid (south edge); ``photon_ready`` is registered
   * - ``window_spacing``, ``window_tolerance``
     - in
     - 120, 15
     - the core-domain copy's spacings (spacing k in bits 15k+14 to 15k) and tolerance
   * - ``push_valid``, ``push_index``, ``push_shot``
     - in
     - 1, 3, 8
     - a fired shot's spacing index and number, into the spacing queue
   * - ``close_valid``
     - in
     - 1
     - closes every open shot (plan, section Shot closing)
   * - ``event_valid``, ``event_data``
     - out
     - 1, 49
     - an event word, bits 48 to 0 as at the top (the top adds the partition)
   * - ``event_credit``
     - in
     - 1
     - the top freed one entry of this partition's merge queue (4 entries)
   * - ``summary_valid``, ``summary_totals``
     - out
     - 1, 64
     - the per-shot totals of a closed shot, 8 bits a spacing as in the log. Shots close in order, so
       the top numbers them itself
   * - ``summary_credit``
     - in
     - 1
     - the top freed one entry of this partition's summary queue (2 entries)
   * - ``access_valid``, ``access_write``, ``access_pixel``, ``access_data``
     - in
     - 1, 1, 8, 32
     - an access slot to the pair counts
   * - ``access_reply_valid``, ``access_reply_data``
     - out
     - 1, 32
     - the slot's reply, with the counts read (zero for a write)
   * - ``idle``
     - out
     - 1
     - no word in the port register, input queue or stages 3 to 8
   * - ``token_dropped``, ``queue_flushed``
     - out
     - 1, 1
     - one-cycle pulses that set the top's sticky flags
