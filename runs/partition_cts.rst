Partition clock tree
====================

``make cts-partition`` builds the partition's tree on the placed database (``flow/scripts/cts.tcl``,
writing ``4_cts.odb``). The SRAMs' clock pins are taken off the gated clock, the tree builder runs with
the generated clock-cell list (``sg13g2_buf_2``, ``_4`` and ``_8``, root ``sg13g2_buf_8``), clusters of
8 sinks at most for the kit's fanout limit and 200 um between buffers. Each SRAM is then hung back on the
gated tree through one to three buffers of its own, a few leaves that arrive early are delayed, the SDC
is read again with ``::clock_tree_built`` set, and setup and hold are repaired.

The tree builder traced the root gate as the only sink of the ungated net and built the 222 ungated port
and synchronizer registers a tree of their own (``clk_regs``) beside it::

    [INFO CTS-0011]  Clock net "clk" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 222 sinks.
    [INFO CTS-0010]  Clock net "gated_clk" has 2522 sinks.
    [INFO CTS-0036]  inserted 3 delay buffers

The three delay buffers sit at the root of the ungated tree, so the port registers arrive with the gated
ones and the root gate stays ahead of them on the ungated clock.

Steps and what each changed
---------------------------

- Buffer distance. At 100 um the gated tree was 10 to 11 buffers deep and its latest register saw 2.62 ns
  at the slow corner. At 200 um it is 6 to 7 deep and 2.30 ns.
- SRAM clocks. Taking the tap whose estimated arrival came nearest 0.4 ns ahead of the read registers
  gave leads of 0.377, 0.409, 0.231 and 0.365 ns. Near candidate macro 2 the tree offers taps about 0.61
  and 0.2 ns ahead and nothing between, so each tap is now tried with one, two or three buffers in
  series and the lead is measured, until it lies between 0.3 and 0.5 ns. Macro 2 took three buffers
  from the second level.
- Hold repair. The first version freed scan enable and test mode for setup repair too. Setup repair then
  worked on reset paths through the test-mode bypass of the synchronizer (``RSZ-0094 Found 2693
  endpoints with setup violations``, the worst at ``RESET_B`` pins, none of which fail in the functional
  mode) and hold repair put in 976 buffers at a 0.1 ns margin. Setup is now
  repaired under the functional case analysis, and hold with both ports free and the delay cells
  released from the don't-use list for that step: 372 ``sg13g2_dlygate4sd3_1``.
- Early leaves. Three leaves of the ungated tree brought six port registers in at 1.78 ns, 0.39 ns
  before the mean. Each got one buffer ahead of its leaf buffer, and the spread fell from 0.654 to
  0.543 ns.

Results
-------

Slow corner with the SDC's derates and uncertainty, estimated wires (placement parasitics), both corners
loaded in one session:

=================================  ==================================
item                               value
=================================  ==================================
insertion delay, registers         1.888 min, 2.170 mean, 2.431 max ns
spread, latest minus earliest      0.543 ns
candidate macro 0                  clock 1.869 ns, 0.354 ns ahead
candidate macro 1                  clock 1.873 ns, 0.375 ns ahead
candidate macro 2                  clock 1.858 ns, 0.405 ns ahead
count macro                        clock 1.680 ns, 0.453 ns ahead
setup WNS, TNS (slow)              0.277 ns, 0.000 ns (stage margin 0.15)
hold WNS                           0.092 ns fast, 0.103 ns slow
cells                              22,927 (4,126 buffers and inverters)
cell area, utilization             358,794 um2, 52.6 %
=================================  ==================================

"Ahead" is the mean arrival of the SRAM's read registers minus the arrival at its clock pin. The worst
setup path is the ``access_valid`` port into the access data port registers, whose enable fans out to
40 registers. The electrical and ``check_setup`` reports are empty.

=======================  ==========  ==========
                         placed      tree
=======================  ==========  ==========
setup WNS, slow (ns)     0.926       0.277
hold WNS, fast (ns)      -0.198      0.092
hold WNS, slow (ns)      -0.491      0.103
cells                    21,854      22,927
=======================  ==========  ==========

Not checked: the clock-pin slew at the typical corner (150 ps limit), which needs the typical views
loaded; skew and latency against the top's tree; routed or extracted timing. The partition's timing
views are still written from the placed database with ideal clocks.
