Partition global routing
========================

``make grt-partition`` routes the partition's clock-tree database globally
(``flow/scripts/global_route.tcl``, writing ``5_1_grt.odb``). The stage leads nets round the macro
stacks, routes with reduced capacity on the lower layers, repairs setup to the stage margin (0.08 ns)
and hold (0.1 ns margin, scan enable and test mode free, delay cells released), repairs antennas and
places plain fill. Three problems were found and fixed on the way, each judged at global routing before
any detailed routing.

North pins above the count macro
--------------------------------

The first global route (layer adjustments 0.65 on Metal2, 0.5 on Metal3, 0.15 above, tracks already at
0.48 um in x and 0.42 um in y from the floorplan) ended after 50 overflow iterations with::

    Metal2           85752         43223           50.40%             1 /  3 / 721
    Metal3          164540         70092           42.60%             5 /  1 / 183
    Metal4          215225         52948           24.60%             1 /  5 / 1564
    Metal5          246799         30703           12.44%             5 /  1 / 129
    Total           712316        196966           27.65%            12 / 10 / 2597
    [ERROR GRT-0116] Global routing finished with congestion.

Average use was 28 %, so the overflow was local. Binning the congestion report by 100 um showed 2,481 of
the 2,597 overflowed tracks in gcells of zero capacity between x = 0 and 700 um and y = 1,300 um and the
north edge, that is over the count macro. The pin placer had spread the 351 north pins over the whole
north edge, and 222 of them stood above the count macro. The macro blocks Metal2 to Metal4, so those
pins could reach the logic only through the 21.8 um strip above it, which has room for a few dozen
horizontal tracks.

Fix: the north pins stay on the north edge but over the column east of the macros, like the photon pins
on the south edge (``flow/scripts/pins_lpd_partition.tcl``). The column is about 258 um wide for about
350 pins, so they stand on every Metal4 track (``-min_distance 0.48``). Place and tree were run again.

=====================  ==============  ==============
                       pins spread     pins in column
=====================  ==============  ==============
placed setup WNS       0.926 ns        0.958 ns
tree setup WNS         0.277 ns        0.199 ns
tree hold WNS, fast    0.092 ns        0.098 ns
cells after the tree   22,927          22,722
global route overflow  2,597           427
=====================  ==============  ==============

Nets across the macro stacks
----------------------------

The second route still failed with 427 overflowed tracks, all on Metal4 and 418 of them in gcells of
zero capacity over candidate macros 0 and 2. Eleven nets were each routed straight across the stack
(``net8924``, ``u_candidates/old_slots[48]``, ``hit_pixel[0]`` and others), for example::

    net8924: wire8924 (sg13g2_buf_8) in the candidate band at y = 472 um
             -> u_candidates/g_macro[2].u_sram/u_macro A_ADDR[1] (top edge of macro 2, y = 776 um)
             -> u_issue/_0723_ in the count band at y = 813 um

Every such net has all its pins west of the column and pins on both sides of a stack. The router keeps
near the net's box, and the only way round lies in the column, up to 700 um east of that box. The
repair buffers that the placement stage had put on these nets sat on the straight line across the
macros.

Fix: before routing, each signal net with all pins west of the column and pins on both sides of a
stack (a macro pin counts on the side of its nearer edge) gets an ``sg13g2_buf_4`` in the column beside
the stack, which drives the pins on the far side from the driver. 122 nets were led round this way.
Overflow fell to 67 tracks, spread over about 70 gcells where the column meets the count band next to
macro 2's north-east corner.

Layer adjustments
-----------------

With those 67 tracks left, ``-allow_congestion`` let the route finish, but antenna repair then spent
over 30 minutes rerouting 153 nets, because each incremental route ran the full 50 overflow iterations
again. The run was stopped. Two settings were tried on the same database, stopping after the global
route:

=================================  ==================  ==================
adjustment, Metal2 / 3 / 4 / 5     0.65 / 0.5 / 0.1    0.6 / 0.45 / 0.1
=================================  ==================  ==================
overflow iterations                50                  14
global route time                  2 min 32 s          35 s
overflow                           0                   0
setup WNS (slow)                   -0.013 ns           -0.030 ns
hold WNS (fast, before repair)     -0.242 ns           -0.201 ns
=================================  ==================  ==================

The stage uses 0.6, 0.45, 0.1 and 0.1, which converged in 14 iterations, and fails again on any overflow.

Result
------

=================================  ==========================================
item                               value
=================================  ==========================================
overflow                           0 (Metal2 47.7 %, Metal3 35.5 %, Metal4 23.6 %, Metal5 8.5 % used)
repair                             22 buffers for slew, 221 hold buffers
antennas                           99 found; 35 jumpers and 96 diodes; 0 left
setup WNS, TNS (slow)              -0.030 ns, -0.030 ns (stage margin 0.08, missed)
worst register-to-register setup   0.301 ns (``u_classify/class_event_data[29]``)
hold WNS                           0.022 ns fast, 0.137 ns slow
cells, cell area                   23,183; 361,541 um2; utilization 52.8 %
=================================  ==========================================

The one endpoint below the margin is the reset input's first synchronizer stage under the SDC's
``set_max_delay 7.142 -ignore_clock_latency`` from ``rst_n``. Its input delay of 4.3 ns is referenced
to the register nearest the mean clock arrival, so the reference pin's latency (about 2.3 ns) enters the
arrival that the maximum delay bounds, and 4.3 ns plus that latency leaves nothing for the wire. The
repair cannot change it. The constraint needs another look; the top shows the same endpoint 0.54 ns
short after its tree.

Not checked here: extracted timing, the detailed router's result (see the routing record).
