Top floorplan for the depth-6 partition
=======================================

``flow/scripts/floorplan_top.tcl`` sizes the top from the partition's abstract, so the larger partition
needed no change to the script. The four partitions stand in one row, all R0, with 30 um channels. The
row is wider than twice the height of the stack (south band, partition, 430 um strip), so the row sets
the width and the 2:1 outline gives the strip 480 um.

==========================  ==================================
item                        value
==========================  ==================================
die                         4,051.20 x 2,026.08 um (2.000)
core                        4,035.84 x 2,010.96 um
partition                   986.40 x 1,470.42 um, four, R0
partition origins (um)      x 7.68, 1,024.08, 2,040.48, 3,056.88, y 68.04
channels                    30.00 um
south band                  60.48 um
strip                       480.06 um
schedule table              R0 at 2,821.92, 1,899.74 um
collision log               R0 at 3,258.72, 1,899.74 um
top's own cells, placed     380,892 um2, 22,990 cells
==========================  ==================================

The placed top met setup at 0.249 ns (slow) with ideal clocks. Its worst path runs from the photon skid
of lane 0 on the south edge to the idle counter of the core-domain control in the strip
(``g_skid[0].u_skid/lane_valid`` to ``u_control/quiet_count[1]``), through an ``sg13g2_or3_1`` and an
``sg13g2_nor3_1`` that each drive long wires. Timing repair is left to the stage after the tree.

Register file placement
-----------------------

The placer puts the register file in the middle of the strip (median x 2,514 um), pulled by the
bridge, control and sequencer, and not at the west end beside the AXI pins. The AXI port registers then
sit up to 2.5 mm from their pins. We tried an exclusive region over the west end of the strip for
``u_regfile``. Global placement finished, but detailed placement moved cells up to 1,874 um and
``check_placement`` in that scratch copy of the place stage stopped with::

    Error: place_fence.tcl, 82 vector::_M_range_check: __n (which is 463) >= this->size() (which is 139)

The region was dropped. The register file's position and the distance of the top's port registers from
their pins remain open.
