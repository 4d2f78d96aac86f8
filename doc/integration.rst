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

Hand-off views
--------------

``make handoff-partition`` and ``make handoff-top`` write the views of each level into
``build/handoff/LEVEL/``, where LEVEL is ``lpd_partition`` or ``lpd_top``. Every view comes from the
level's final database, after the ECO stages and fill, and is written again when the content of its
inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Content
     - How it is made
   * - ``LEVEL.gds``
     - Layout with the standard cells and SRAMs merged in
     - Copy of the final GDS, streamed by KLayout from the final DEF
   * - ``LEVEL.lef``
     - Outline, pins and obstructions. The partition has signal pins on Metal4, supply pins on
       TopMetal1 and an obstruction over the block on Metal1 to TopMetal1.
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model in the functional mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C (SRAMs at -55 C)
     - ``write_timing_model``, in one session for each corner with that corner's Liberty alone, on that
       corner's extracted parasitics with propagated clocks
   * - ``LEVEL.v``
     - Final netlist without fill cells and without supply pins. Antenna diodes and tie cells are
       included.
     - ``write_verilog -remove_cells`` with the fill cells
   * - ``LEVEL.spef``, ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout: nominal, and with capacitance 12 % up and 12 % down
     - OpenRCX extraction with the kit's nominal rules, scaled for the slow and fast corners as sign-off
       scales them
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the functional and scan shift modes
     - Copies of the flow's constraints

The timing models are written with the clock ports undriven (``LPD_TIMING_VIEWS=1``) and with zero
source latency, since a driving cell on a clock port would be counted into every arc and the
integrating level's own tree drives the pin and supplies the latency. The writer stops when the
constraints still drive a clock port. The top's models are written over the partition's abstract
views of the same corner, the views that the top was built on.

Note that the models cover the functional mode only, so ``scan_enable`` and ``test_mode`` have no
arcs. They list ``VDD`` and ``VSS`` as plain inputs and give the placed cell area, not the outline,
which is in the LEF. The constraints read ``/opt/signoff/sdc.tcl``, which takes the port delays from
the registers' mean clock arrival and so needs the layout loaded.
