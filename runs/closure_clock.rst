Closure: clock tree
===================

Cause
-----

On the first full pass the partition's tree was built by the tree builder over the whole partition, on
straight wires. The macro stack covers the west three quarters of the partition from south to north, so
every clock net with loads on both sides of a stack had to go round it through the column. The clock net
report (``flow/scripts/report_clock_nets.tcl``), run afterwards on the first pass's global route, found
9 such nets, for example::

    clknet_0_gated_clk 3 candidate+count 512.7 1980.0 3.86 crosses a stack
    clknet_6_11_0_gated_clk 7 candidate+count 507.3 1382.4 2.73 crosses a stack

(pins, bands, estimated um, routed um from the guides, ratio). The registers spread over 0.28 ns after
the tree and 0.83 ns after routing, candidate macro 2 led its read registers by 0.888 ns, and flat ``clk``
skew was 1.124 ns at the slow corner.

Design
------

``flow/scripts/cts.tcl`` now lays the tree out around the floorplan (plan, section Clock structure):

- the root gate at the head of the column beside the ``clk`` pin;
- the ungated and the gated clock down the column as trunks of ``sg13g2_buf_8``, one every 250 um at
  least, with a tap at the middle height of each of the three bands (``flow/scripts/bands.tcl`` finds
  them from the macros);
- a root buffer for each band on each clock, six in all, with that band's registers moved onto it, and
  the tree builder run on these six nets alone (``-clk_nets``), so that no clock net below the trunks has
  loads in two bands;
- tree nets split to the kit's fanout limit of 8 (sign-off found the north bands' roots at 32 on the first
  run of this design, the only electrical miss of that run);
- the bands' mean arrivals brought to the latest band's by buffers ahead of each band root, to within
  half a buffer;
- each SRAM fed from a tree net of the band that its pins face, 0.3 to 0.42 ns ahead at the estimate.

Clock nets stay on Metal2 to Metal5. A trunk over the stack on TopMetal1, which the locked limits allow,
was not needed, since no clock net has to cross a stack now.

Partition figures
-----------------

Slow corner, late arrivals with the SDC's derates, from the flow's clock reports
(``build/lpd_partition/reports/*_clock.txt`` and ``*_clock_nets.txt``):

==============================  ====================  ======================
item                            first full pass       this run
==============================  ====================  ======================
register spread after the tree  0.284 ns              0.288 ns
register spread, routed         0.83 ns               0.354 ns
register spread, final          0.83 ns               0.361 ns
insertion delay, final (mean)   1.957 ns (view)       2.526 ns
clock nets crossing a stack     9 (global route)      0 (global route, route, final)
SRAM lead, final                0.348 to 0.888 ns     0.326 to 0.425 ns
==============================  ====================  ======================

The insertion delay grew by about 0.57 ns, since the trunks are a millimetre long and the ungated bands
are padded to the gated ones. It stays within the plan's 2.8 ns for the partition. ``lpd_partition_clock.png``
shows the clock nets of the final layout (``make image-clock-partition``).

Top and flat figures
--------------------

At the top the photon skids now get their clock down buffered drops in the channels' new rows, far
registers move to a nearer leaf of their own branch where one has room, and leaves more than 0.12 ns
early get a buffer (``flow/scripts/cts_top.tcl``). After the tree, the top's ``clk`` registers spread over
0.392 ns and the ``axi_aclk`` registers over 0.587 ns, with the partitions' registers estimated from the
views at 3.45 to 3.96 ns against the top's mean of 3.99 ns.

Flat clock on the final layouts, slow corner (``flow/check/flat_clock.tcl``; the run's annotation check
failed on the scan_out nets in ``signoff/pending``, so these figures were read with that check set aside,
and clock nets are not among those nets):

=====================================  ====================  ======================
item                                   first full pass       this run
=====================================  ====================  ======================
clk insertion delay, max               4.047 ns              4.265 ns
clk skew (registers)                   1.124 ns              0.922 ns
clk skew, fast corner                  0.593 ns              0.373 ns
axi_aclk skew                          0.623 ns              0.406 ns
top registers                          2.923 to 3.611 ns     3.343 to 3.951 ns
partition registers                    3.19 to 4.05 ns       3.791 to 4.265 ns
SRAM lead, all 18 macros               0.348 to 0.888 ns     0.311 to 0.405 ns
=====================================  ====================  ======================

The skew target is still missed at the slow corner. Inside a partition the registers now spread over
0.34 ns, but the partitions as a whole arrive 0.35 to 0.46 ns after the top's registers. The top's tree
was balanced against the partitions' mean latency on estimates, and with the kit's resistance those
estimates read the top's long clock wires slow: the top's register mean fell from 3.99 ns after the tree
to 3.63 ns once extracted, while the partitions' registers came to 3.79 to 4.27 ns. The next
step is a balance on the extracted database: delay at the top's register root, or less at the partition
trunk, by the measured difference.

Balance on the extracted wires
------------------------------

``flow/scripts/clock_balance_top.tcl`` now runs at the start of each of the top's two ECO rounds, on the
routed database with its extraction for each corner, before any repair. It reads the arrivals that
sign-off reads (late, slow corner, with the SDC's derates), takes each partition's registers as its clock
pin's arrival plus the view's minimum and maximum latency from the clock summary, and then:

1. delays the registers of each leaf that arrive more than 0.12 ns before their clock's mean, by one to
   three buffers of the leaf driver's own cell at the driver's output;
2. adds clock buffers inside the chain of delay buffers at the root of the top's ``clk`` registers, where
   both ends of the net stand together, until the top's registers are centred on the partitions'
   registers;
3. does the same at the ``axi_aclk`` root until those registers reach the ``clk`` registers' mean.

A new net has no parasitics until the next extraction. Each is a few microns long, except a delayed leaf's
wire, which its registers then read a few tens of picoseconds early. The second round reads them
extracted and balances again. Its own log lines on the third top build (flow of commit 533c289)::

    clock balance, before: clk top registers 3.322 to 4.077 ns (mean 3.772), partitions' registers 3.830 to 4.358 ns, flat skew 1.035 ns; axi_aclk registers mean 3.393 ns
    clock balance: 32 early leaves delayed
    clock balance: 2 buffers at the clk root, 5 at the axi_aclk root
    clock balance, after: clk top registers 3.862 to 4.328 ns (mean 4.034), partitions' registers 3.830 to 4.358 ns, flat skew 0.528 ns; axi_aclk registers mean 4.027 ns

and in the second round 38 more leaves and no root buffer, for an estimate of 0.535 ns. Timing after
the final round: setup +0.083 ns (slow), hold +0.054 ns (fast).

``make flat-clock`` on that build's final layouts (flat netlists of both levels with their own SPEF,
the kit's Liberty, every loaded driver annotated):

=====================================  ====================  ======================
item                                   second full pass      third top build
=====================================  ====================  ======================
clk insertion delay, max               4.265 ns              4.201 ns
clk insertion delay, late (derated)    --                    4.411 ns
clk skew (registers), slow corner      0.922 ns              0.513 ns
clk skew, fast corner                  0.373 ns              0.265 ns
axi_aclk skew, slow and fast           0.406 ns, --          0.422 ns, 0.166 ns
top registers, slow                    3.343 to 3.951 ns     3.739 to 4.127 ns
partition registers, slow              3.791 to 4.265 ns     3.688 to 4.201 ns
SRAM lead, all 18 macros               0.311 to 0.405 ns     0.311 to 0.406 ns
axi_aclk mean less clk mean            -0.614 ns             -0.062 ns
=====================================  ====================  ======================

Both corners pass: insertion at most 5.1 ns, skew at most 0.6 ns for both clocks, and every SRAM leads
its read registers by 0.3 to 0.5 ns. The span with the SRAM clock pins included is 0.788 ns at the slow
corner, as the plan's budget section states for the SRAMs' timed lead. The balance's own estimate of
the skew (0.535 ns) was within 0.03 ns of the flat figure.
