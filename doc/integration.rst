Integration notes
=================

These notes are for the team that places Canary-LPD in the lidar SoC. The ports and registers are in the
interface note, and the function and its limits in the plan.

Clocks and resets
-----------------

``clk`` (140 MHz) and ``axi_aclk`` (70 MHz) must come from one source and be edge-aligned at the block's
pins, with ``axi_aclk`` at half the rate of ``clk``. The block times every path between them and has no
synchronizer between the two domains, so a chip that drives them from unrelated sources breaks the
register file. The SoC's clock tree should balance the two pins to within the block's port budgets.

Both resets are asynchronous at the pins and are synchronized inside. Each must stay low for at least
4 ``axi_aclk`` cycles (57.2 ns) with both clocks running, since assertion is taken in step with the clock
as well as release. A reset with the clocks stopped takes effect only when they start.

Software sequence
-----------------

To start the block:

1. Write ``SPACING0`` to ``SPACING7``, ``TOLERANCE``, ``THRESHOLD``, ``SHOT_PERIOD`` and
   ``SCHEDULE_LENGTH``.
2. Write schedule entries 0 to ``SCHEDULE_LENGTH`` - 1. The SRAMs come up with unknown contents.
3. Clear the pair counts that will be read, by writing zero to their window words.
4. Write ``CONTROL.enable`` = 1. The block starts once ``STATUS.drained`` has been reached, which after a
   reset takes ``SHOT_PERIOD`` cycles of quiet photon lanes.

To change spacings or tolerance, write ``CONTROL.enable`` = 0, wait for ``STATUS.drained``, write the new
values, and enable again. A spacing or tolerance write while enabled answers SLVERR and changes nothing.

The TDC must send one shot-start token on every lane for every shot, no earlier than the cycle after
``laser_shot``, and must leave no gap of ``SHOT_PERIOD`` cycles or more inside a shot. A lane that drops or
doubles a token is flagged in ``FLAGS``. A missing token stalls the sequencer, which ``HELD_SHOTS`` shows,
and a disable then closes the open shots.

Test
----

Scan is full, with eleven chains (interface note, Top ports). ``test_mode`` opens every clock gate and
bypasses the reset synchronizers. In shift mode both clocks run at 25 MHz. The SRAMs' BIST ports are tied
off, so the SRAMs are tested through the functional path.
