Top clock tree
==============

``make cts-top`` builds the top's trees on the placed top (``flow/scripts/cts_top.tcl``, writing
``4_cts.odb``, clock report ``reports/4_cts_clock.txt`` from ``flow/scripts/report_clock_top.tcl``).
The script was developed on the partition's views written from its clock-tree database (``make cts-top
VIEW_SOURCE=4_cts``) while the partition was routing, and the last run reads the views of the routed
partition. Each time the top was synthesized, floorplanned and placed again on the views, since the
partition's north pins had moved (see the global routing record). Every figure rests on the partition's
abstract and is an estimate.

The top has 444 ungated ``clk`` registers (208 of them in the four photon skids of the south band), nine
``clk`` gates with 133 to 806 registers each, the four partition clock pins, two SRAMs on the sequencer's
and the summary's gated clocks, and on ``axi_aclk`` 91 ungated registers and the register file's gate.

Stock tree first
----------------

With everything left on the tree, the tree builder took the partitions as macro sinks with the view's
``max_clock_tree_path`` (1.98 ns at the slow corner) as their insertion delay and put 80 delay buffers in
front of the register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 13 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 444 sinks.
    [INFO CTS-0036]  inserted 80 delay buffers

The partition pins came in 1.54 to 1.72 ns apart by 0.19 ns, the top's ``clk`` registers between 2.69
and 5.84 ns. The photon skids were the late ones (lane 3 at 5.46 ns mean): the channels between the
partitions have no rows, so a leaf buffer in the strip drove 0.6 pF of wire down to the south band
(2.7 ns in one stage). Gated branches came in between 2.89 and 3.83 ns. A second try with the
partitions on a net of their own built by the tree builder (``-clk_nets``) put the four pins 0.6 ns
apart, and stopped with ``CTS-0065`` when the sink clustering options were given.

Structure
---------

- Off the tree while it is built: the partition clock pins and the two SRAM clock pins.
- Photon skids: each lane's registers get a net of their own, driven by an ``sg13g2_buf_8`` at the foot of
  the nearest channel in the south band, which a second one above the channel drives down through it.
  The tree builder takes the upper buffer as a sink and builds each lane's net from the foot. Two lanes
  share a channel, and their buffers stand two rows apart, since with both at one spot the tree builder
  left one lane unconnected (``CTS-0041``, lane 3 unclocked in one run).
- Tree builder: clock-cell list (``sg13g2_buf_2``, ``_4``, ``_8``, root ``_8``), clusters of 8 sinks
  within 60 um, a buffer every 200 um.
- Fanout: on gated nets of 135 to 163 registers the tree builder gave the root buffer 32 loads. Such nets
  are split into groups of at most 8 under buffers of their own (8 buffers), which left the electrical
  report empty.
- Branch balance: a gated branch or skid lane more than 0.1 ns ahead of its clock's mean gets clock
  buffers ahead of it. After the split, none needed one (``clk`` branches 2.54 to 2.71 ns, the
  register file's 2.80 ns, before the root delay).
- Partition trunk: an H of ``sg13g2_buf_8`` along the strip just above the partitions, from the port to
  the middle of the row, to the middle of each pair and to each pin, a buffer every 400 um or less. The
  pins come in within 8 ps of each other. The register tree was then delayed at its root until its mean
  was the pins' mean plus the view's insertion delay: 6 or 7 ``sg13g2_buf_4``.
- SRAMs: each hangs on a net of its own gated branch through one to four ``sg13g2_buf_8`` beside its
  clock pin, aiming 0.4 ns ahead of its read registers. The sequencer's gate output itself was too late
  (0.298 ns ahead at best), so the leaves that drive only its read registers got one buffer each.
- ``axi_aclk``: the root gets clock buffers until its registers' mean reaches the ``clk`` registers'
  mean: 8 or 9 ``sg13g2_buf_4``.
- Timing repair after reading the SDC with ``::clock_tree_built`` set, hold with scan enable and test mode
  free and the delay cells released, as in the partition.

Results
-------

Slow corner, late arrivals with the SDC's derates, wires estimated from placement, both corners loaded:

=================================  ==========================  ==========================
item                               views from the tree         views from the routed
                                   (``VIEW_SOURCE=4_cts``)     partition (``6_final``)
=================================  ==========================  ==========================
``clk`` registers (2,961)          3.398 / 3.631 / 3.846 ns    3.297 / 3.500 / 3.706 ns
``clk`` register spread            0.448 ns                    0.409 ns
``axi_aclk`` registers (322)       3.423 / 3.602 / 3.934 ns    3.283 / 3.442 / 3.689 ns
``axi_aclk`` register spread       0.512 ns                    0.406 ns
root buffers, ``clk`` / ``axi``    7 / 9                       6 / 8
partition clock pins               1.655 to 1.663 ns           1.634 to 1.641 ns
view's insertion delay             1.982 ns                    1.925 ns
partition registers (from view)    3.085 to 3.645 ns           2.828 to 3.567 ns
schedule table SRAM lead           0.386 ns                    0.387 ns
collision log SRAM lead            0.429 ns                    0.428 ns
photon skid lanes (mean)           3.554 to 3.599 ns           3.421 to 3.506 ns
setup WNS, TNS (slow)              -0.539 ns, -0.722 ns        -0.356 ns, -0.366 ns
worst register-to-register setup   0.049 ns                    0.023 ns
hold WNS                           0.100 ns fast, 0.114 slow   0.099 ns fast, 0.108 slow
cells, cell area                   24,481; 409,917 um2         24,526; 411,012 um2
=================================  ==========================  ==========================

Three figures are min / mean / max. "Lead" is the mean arrival of the SRAM's read registers minus the
arrival at its clock pin. The electrical and ``check_setup`` reports are empty on both.

Insertion delay through the hierarchy is about 3.5 ns at the top's registers and the partition pin plus
the view's 1.925 ns, about 3.57 ns, at the partitions' latest registers, against the 5.1 ns limit and the
plan's 4.8 ns. The trunk to the partition pins takes 1.64 ns of the plan's 2.0 ns. The view's earliest
path (1.194 ns) is an SRAM clock pin, so the partitions' registers start about 0.3 ns after it, near
3.2 ns. The flat spread of all registers is then roughly 3.2 to 3.71 ns, inside the 0.6 ns limit, but it
is not measured here: that needs flat timing of both netlists.

Open problems:

- The failing endpoints are ``u_reset/u_core_sync/first`` (-0.356 ns) and the gate beside it under
  ``set_max_delay 7.142 -ignore_clock_latency`` from ``rst_n``. The input delay of 3.571 ns is referenced
  to the register nearest the mean arrival, so its 3.5 ns of latency counts into the arrival that the
  maximum delay bounds, and the path cannot meet it with any tree of this depth. The constraint needs to
  be revised; the partition's reset input shows the same at global routing.
- ``scan_in[6]`` runs from the west edge to ``u_partition3`` at the east end, 3.5 mm, and keeps only
  0.023 ns, as does a merge queue input from the partitions (``u_merge/g_queue[3].u_queue/head_data[28]``).
  Both are under the stage margin of 0.15 ns.
- The clock-pin slew at the typical corner (150 ps limit) has not been read, and the tree builder's own
  net names hold brackets (``clkbuf_0_g_window[0].u_window/unit_clk``), which may be lost when a
  SPEF is read back, as the partition's own bracketed names were; not tried.
