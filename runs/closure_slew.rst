Closure: top slew
=================

Tool lines
----------

First full pass, top sign-off::

    lpd_top:electrical:slew/*   1.445 ns at the slow corner against the top SDC's own 0.75 ns limit, 7 pins on
                                fanout buffers of g_skid[3]

Cause
-----

The nets between the strip and the photon skids in the south band run 1.5 mm past the partitions. The
partitions' abstract blocks Metal1 to Metal5 and their supply takes TopMetal1, so such a net can only
pass through a channel or along the die's edge, and neither had rows. Repair could not place a repeater
on the way, and the net from the strip down beside ``u_partition3`` was driven from one end.

Fix
---

``flow/scripts/floorplan_top.tcl`` cuts the rows around every macro as before and then lays rows of its
own in each 30 um channel and in a 20 um column at each end of the partition row, 2 um clear of the
partitions, with soft blockages so that the global placer keeps its logic out. ``flow/scripts/pdn_top.tcl``
runs a Metal4 pair up the middle of each channel and column at the partition pitch, since a 26 um row
cannot meet a TopMetal1 pair, and joins the rails to it. The die grew by 40 um in width for the columns
and by 20 um in height to stay 2:1.

Figures
-------

The first try with rows in the channels alone still had a net from the strip down the west edge,
``wire18498`` at x = 7 um driving ``wire17268`` 1.5 mm below it (0.82 ns at global routing), and three
fanout buffers of ``g_skid[3]`` at 1.09 to 1.16 ns. With the end columns, repair put 66 repeaters in the
three channels, and the top's own reports list no slew, capacitance or fanout violation after global
routing and after routing (``5_1_grt_electrical.rpt``, ``5_route_electrical.rpt``).
