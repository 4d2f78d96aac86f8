Integration notes
=================

Canary-LPD reaches the SoC as one hard macro, ``lpd_top``, with its four partitions inside. Its die is
4,144.80 x 2,071.44 um (8,585,705 um2). The ports and registers are specified in the interface note and
the function in the plan. They describe revision 3, built whole from its RTL. Every figure below is that
of the revision 3 build, as the step ``integration-figures`` of ``make signoff`` of commit 192a441 read it,
unless the text names another source (record ``revision3``).

Pins and port timing
--------------------

Signal pins sit on Metal4 on the north and south edges and on Metal3 on the east and west edges (the
top's hand-off LEF: 133 pins north, 104 south, 27 east and 138 west). The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
block, so SoC wiring goes round it.

Every port delay in the table is the time spent outside the block. A maximum input delay is the latest
arrival of the data at the pin, and a maximum output delay is the time that the SoC needs from the pin to
its own register. Each counts from the clock edge as it reaches the top's registers, not from the clock
pin (section Clock latency). Every minimum delay is zero. The constraints drive each input with
``sg13g2_buf_4`` and load each output with 20 fF. In scan shift every port has 10.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 9 9 12 30

   * - ports
     - edge
     - layer
     - clock
     - maximum delay, functional mode
   * - ``photon_valid``, ``photon_data``
     - south
     - Metal4
     - ``clk``
     - input 3.2 ns
   * - ``photon_ready``
     - south
     - Metal4
     - ``clk``
     - output 3.2 ns
   * - ``event_valid``, ``event_data``
     - north
     - Metal4
     - ``clk``
     - output 3.6 ns
   * - ``event_ready``
     - north
     - Metal4
     - ``clk``
     - input 3.6 ns
   * - ``laser_shot``, ``laser_index``, ``laser_spacing``
     - east
     - Metal3
     - ``clk``
     - output 3.9 ns
   * - ``axi_*`` inputs and outputs
     - west
     - Metal3
     - ``axi_aclk``
     - input and output 6.4 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_in[9:8]``, ``scan_out[9:8]``, ``scan_enable``,
       ``test_mode``
     - west
     - Metal3
     - ``clk``
     - 3.571 ns (half a period)
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - east
     - Metal3
     - ``clk``
     - 3.571 ns (half a period)
   * - ``scan_in[10]``, ``scan_out[10]``
     - west
     - Metal3
     - ``axi_aclk``
     - 7.142 ns (half a period)
   * - ``rst_n``
     - north
     - Metal4
     - async
     - asynchronous, bounded inside to one period (7.142 ns)
   * - ``axi_aresetn``
     - west
     - Metal3
     - async
     - asynchronous, bounded inside to one period (14.284 ns)
   * - ``clk``
     - north
     - Metal4
     -
     -
   * - ``axi_aclk``
     - west
     - Metal3
     -
     -

Clocks
------

=============  ============  ===========  =====  ===============
clock          functional    scan shift   pin    domain
=============  ============  ===========  =====  ===============
``clk``        7.142 ns      40 ns        north  core and partitions
``axi_aclk``   14.284 ns     40 ns        west   register file
=============  ============  ===========  =====  ===============

Both clocks must come from one source and be edge-aligned at the block's pins, with every other ``clk``
edge an ``axi_aclk`` edge. The block has no synchronizer between them and times every path between the
domains with the two pins aligned, so any skew between the pins comes straight out of those paths. The
tightest of them are two hold paths at the fast corner, timed by OpenSTA in the functional mode on the
top's final database with the flow's extraction of that corner and the partition's views of that corner:

- ``axi_aclk`` to ``clk``, +0.059 ns, from a spacing register in the register file to the run
  control's copy (``u_regfile/spacing[77]`` to ``u_control/spacing[77]``). ``clk`` must therefore not
  reach its pin more than 0.059 ns after ``axi_aclk``, beyond the 0.05 ns hold uncertainty already counted.
- ``clk`` to ``axi_aclk``, +0.241 ns, from the window bridge's reply to the AXI read data
  (``u_bridge/reply_data[28]`` to ``u_regfile/axi_rdata[28]``). ``axi_aclk`` must not reach its pin more
  than 0.241 ns after ``clk``.

At the slow corner the tightest setup paths between the domains keep 3.239 ns from ``axi_aclk`` to
``clk`` (``u_regfile/request_address[14]`` to ``u_bridge/schedule_address[2]``) and 2.560 ns from ``clk`` to
``axi_aclk`` (``u_reset/pair_core_live`` of the toggle pairs' reset to ``u_regfile/axi_rdata[3]``). These
paths lie in the top's own logic, so they do not rest on the partition's views.

Clock latency
~~~~~~~~~~~~~

The constraints count every port delay from the mean clock arrival at the top's own registers, with the
register nearest that mean at each corner as the reference. Partition registers, SRAMs and clock gates
are not in the mean. The block's clock pins therefore carry this latency. The table gives the late
arrival at the reference register with the constraints' derates, which is where every maximum port delay
counts from:

======================  ========  ============
corner                  ``clk``   ``axi_aclk``
======================  ========  ============
slow, 1.08 V, 125 C     3.904 ns  3.800 ns
typical, 1.20 V, 25 C   2.410 ns  2.369 ns
fast, 1.32 V, -40 C     1.592 ns  1.569 ns
======================  ========  ============

These are figures in the functional mode, measured with OpenSTA on the top's final database with the
flow's extraction and the partition's views of each corner. The SoC must balance its clock tree as if each clock pin were
a sink with this insertion delay, so that the SoC registers that exchange data with the block are clocked
together with the block's registers. The port budgets then hold as written.

A tree balanced to the pin itself leaves the block's registers one latency late. The block delivers an
event word within 7.142 - 3.6 = 3.542 ns of its registers' edge, so at the slow corner the word may reach
the pin 7.45 ns after the pin's edge. That is 0.30 ns after the next edge, and nothing is left of the
3.6 ns that the SoC was given. Each input must then also be held about 3.9 ns longer after the pin's edge.
The Liberty views count from the pin and carry the latency in their arcs. The top's slow view gives
4.72 ns from ``clk`` to ``event_valid[0]`` at 1 fF and asks for ``photon_data[0]`` to be held 2.41 ns
after the pin's edge, so an SoC that times with the views sees the latency without further figures.
Flat clock timing puts the mean of the top's ``clk`` registers at 3.718 ns at the slow corner. That mean
is taken midway between the early and the late arrival and carries no derate.

Resets
------

Both reset ports are asynchronous and active low. Each is synchronized in its own domain and takes
effect at the third edge of that domain's clock after the port falls, and the partitions follow the
core reset three ``clk`` edges later. Each reset must be held low for at least 4 ``axi_aclk`` cycles
(57.2 ns) with both clocks running, so that every clock, pipeline and toggle pair sees it. A reset with
the clocks stopped takes effect only when they start. Until the core reset has taken effect, at the third ``clk`` edge with
``rst_n`` low and the clock running, every ``clk``-domain output keeps its power-up state: ``laser_shot``
can be high or fire a one-cycle shot with any index and spacing, and ``event_valid`` and ``photon_ready``
can be high. The SoC must keep the laser driver off until ``rst_n`` has been low for three ``clk`` edges
with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - alone, it clears
     - alone, it leaves
   * - ``rst_n``
     - the core domain and the four partitions, with the core-domain copy, the shot number, the held
       totals and every queue. ``photon_ready`` is low and a window access answers SLVERR while it lasts.
     - the register file and its contents. The copy is loaded from them again after the release, and no
       shot fires until every photon lane has been idle for ``SHOT_PERIOD`` cycles.
   * - ``axi_aresetn``
     - the register file to its reset values, which disables the block. ``axi_bvalid`` and
       ``axi_rvalid`` fall as soon as the port falls, and no AXI channel accepts a transfer.
     - the core domain. Shots already fired complete against the copy in use, with their events, counts
       and log entries.

Either reset clears both ends of every toggle pair between the domains, and a window access that it cuts
off is never carried out after the reset. The interface note (section Resets) gives the full behaviour.
In ``test_mode`` each synchronizer passes its port straight through, so the tester must hold both reset
ports high during shift.

Supply
------

The block's supply pins are its TopMetal2 straps. They run east to west across the whole die, 4.0 um wide,
with VSS straps at 15.56 um plus multiples of 60 um from the south edge and VDD straps 30 um above
each, 35 VSS and 34 VDD straps in all. TopMetal2 is
the kit's top layer and the LEF obstructs it over the block, so the SoC grid joins the straps at the
block's west and east edges, where each one ends. The straps are narrower than 5 um, so the kit's
TopMetal2 wide-line spacing (TM2.bR) comes into play only where the SoC joins them with wider shapes.

The specification's 3% static drop per rail is taken whole inside the block, 1.5% in each partition and
1.5% in the top, counted from the TopMetal2 straps. The SoC's own drop up to the straps adds to it and must
be budgeted at the SoC level. Sign-off measured 0.041 % in the partition and 0.276 % in the top (VDD; VSS
0.037 % and 0.113 %) at the workload's power. At full load the project's own power check gave 173.17 mW
in standard cells and 101.53 mW in the SRAMs at the typical corner, and 10.96 % of that standard-cell
power when idle (``make power-idle``).

Scan
----

Scan is full, with eleven chains, each on one clock. In shift both clocks run at 25 MHz, edge-aligned,
with ``test_mode`` and ``scan_enable`` high. ``test_mode`` opens every clock gate and bypasses the reset
synchronizers, and it must stay high for the whole test. In functional operation both ports must be
low. The chain lengths below are those that the project's scan shift simulation traced and measured,
where all eleven chains shifted with no wrong bit. Each partition chain ends on one top flop beside its
``scan_out`` pin, so chains 0 to 7 hold the partition's 1,372 flops and that one.

The chains, by bit of ``scan_in`` and ``scan_out``:

======  ==================================  ============  ===============
bits    chain                               clock         flops
======  ==================================  ============  ===============
0 to 7  partitions 0 to 3, two chains each  ``clk``       1,373 each
8, 9    top, chains 0 and 1                 ``clk``       1,477 and 1,476
10      top register file                   ``axi_aclk``  322
======  ==================================  ============  ===============

The longest chain takes 1,477 shift cycles, 59.1 us at 25 MHz. Only the functional and shift modes are
timed. A capture cycle (``scan_enable`` low, ``test_mode`` high) has no mode of its own and was not
timed. The SRAMs' BIST ports are tied off and the SRAMs are in no chain, so they are tested through the
functional path.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/``, where LEVEL is
``lpd_partition`` or ``lpd_top``, and the technology set-up into ``build/handoff/platform/``. As its last
step it reads the top's views back. The top's views are what the chip receives. The partition's LEF and
Liberty views are copies of its abstract views, the ones the top was built and signed off on, and the
target stops if any corner of them was not written from the partition's final database. Every other view
comes from the level's final database, after the ECO stages and fill, and is written again when the
content of its inputs changes.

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
     - Final netlist with its scan chains, without fill cells and without supply pins. Antenna diodes
       and tie cells are included.
     - ``write_verilog -remove_cells`` with the fill cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout with capacitance 12 % up, nominal, and 12 % down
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

We read the top's views back the way an integrator would. OpenROAD reads the LEF after the kit's
technology and cell LEFs, then the three Liberty views, and links the netlist. The LEF pins must match
the pins of each Liberty view, and the netlist's ports must match the LEF's signal pins. OpenSTA then
reads the netlist at each corner with that corner's cell, SRAM and partition views, that corner's SPEF
and each mode's SDC. Any warning or error fails the read-back, as does a driver that has a load but no
parasitics, or a message from ``check_setup``. ``make handoff-readback-bad`` shows the read-back failing
on a Liberty view cut in half, a renamed netlist cell, a renamed SPEF net and a renamed SDC port.

Using the timing views
----------------------

Each level's hand-off views hold three timing corners. Read each Liberty view with the SPEF of the same
corner.

=======  ===========================================  ======================  =========
corner   conditions                                   extraction              use
=======  ===========================================  ======================  =========
slow     1.08 V, 125 C                                capacitance 12 % up     setup
fast     1.32 V, -40 C (SRAMs at -55 C)               capacitance 12 % down   hold
typical  1.20 V, 25 C                                 nominal                 power
=======  ===========================================  ======================  =========

The Liberty views cover the functional mode alone. Shift is timed on the netlists and SPEF with
``LEVEL.shift.sdc``, as ``make flat-timing`` does, and scan capture is not timed at all (section Scan).

The top's Liberty views are written over the partition's abstract views, so every arc that passes
through a partition is an estimate. On the first full pass the slow view put ``scan_out[6]`` at
-0.076 ns, where flat timing of both netlists with their own extraction gave +0.188 ns. A figure that
rests on the partition's abstract, or on an SRAM model that exists at the typical corner alone, is an
estimate. For a figure that counts, time flat: link both levels' netlists and read each level's SPEF of
the corner, the partition's once for each of its four instances, as ``make flat-timing`` does.

Open items
----------

On the build that these notes read, ``signoff run`` gives SIGNOFF PASS on the partition and the top,
with and without ``--release``, and every own check passes, the kit's antenna deck made stricter
(``make antenna-strict``) included: its worst metal ratio on the top's GDS is 200.4, on two gates of the
top's own logic, under the 220 that may stand (run record ``revision3``). The kit's extra DRC rules
(``make drc-extra-top``), outside ``make signoff``, passed on the same GDS.

The derivative at depth 4 is a second product with the same cell names, ``lpd_top`` and
``lpd_partition``. ``make handoff`` writes its views into ``build/handoff_depth4/`` apart from the
released block's, and a chip carries one product or the other, so the two products' views must never be
loaded into one library or one LVS run. These notes give the released block's figures only.

Platform for the next SG13G2 block
----------------------------------

``make tech`` writes the technology set-up into ``build/tech/`` from the installed kit and two tables of
this project, and ``make handoff`` copies its four files (``dont_use.txt``, ``clock_cells.txt``,
``layer_rc.tcl`` and ``margins.tcl``) into ``build/handoff/platform/``. Each file names its sources in
its first comment line, and every cell, layer value and margin carries its reason in a comment beside it. It only removes cells or tightens values, and it stops on a table that would loosen the
kit's layer values (CI checks this on a bad table).

- Don't-use list (15 cells). It is derived from the kit alone, with no run behind it: the platform's own
  four cells, the weakest and strongest drive of every function that has three drives or more (``buf``,
  ``inv``, ``ebufn``, ``einvn``), and the three delay cells, which hold repair alone may use.
- Clock-cell list (8 cells). Also from the kit alone: every buffer and inverter of drive 2 or more that
  is not on the don't-use list (``buf_2``, ``buf_4``, ``buf_8``, ``inv_2``, ``inv_4``, ``inv_8``) and the
  two clock gates. The gates stay on the don't-use list, since only the clock gate wrapper places them.
- Layer RC table (``flow/tech/layer_rc_fit.tsv``). Resistance and capacitance per um of each routing
  layer were fitted by least squares to the OpenRCX extraction of the routed partition of Release 1.2 at
  the slow corner (capacitance 12 % up, as sign-off reads it for setup), against the global router's
  guide lengths (``make rc-fit``, run record ``rc_fit``). Each value is the fit and never below the tech
  LEF's figure at minimum width. Resistance is therefore the LEF's 0.515 ohm/um on Metal2 to Metal5,
  above the fitted 0.35 to 0.43 ohm/um, and capacitance is the fit: 0.135, 0.163, 0.209 and
  0.186 fF/um on Metal2 to Metal5. Metal1, TopMetal1 and TopMetal2 carry no fitted length and take the
  LEF's figures, and the vias take the LEF's cut resistance. ``set_wire_rc`` takes the fit per um of all
  layers, vias included: 1.471 ohm/um and 0.180 fF/um for signal nets, 2.203 ohm/um and 0.145 fF/um
  for clock nets. The platform's ``setRC.tcl`` is not read. Release 1.3 was built on this table, and its
  global routing correlated with extraction at 98.8 % (partition) and 99.8 % (top) of endpoints within 5 %
  of the period.
- Stage margins (``flow/tech/margins.tsv``). The setup slack that every endpoint must show at the end of
  a stage, at the slow corner with the constraints' uncertainty and derates: 0.00 ns after placement,
  0.15 ns after the tree, 0.08 ns after global routing and 0.00 ns after routing. Each was set when the
  flow was written, from what the later stages still change (the reason column of the table), and not
  fitted to a run. In Release 1.3 the global-route estimate kept 0.363 ns (partition) and 0.083 ns (top)
  of setup slack, above the 0.08 ns margin, and no endpoint that met the margin at global routing failed
  after extraction, at either level. On the first full pass one top endpoint had. The placement margin
  was -0.36 ns then and is 0.00 ns now that placement repairs setup.
