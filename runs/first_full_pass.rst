First full pass
===============

Both levels were built by ``make final-top`` from synthesis to GDS with the fitted layer RC, the
extraction scaled for each corner and the two-round ECO, and ``signoff run`` was run in full on each,
the partition first. The partition's run is ``partition_signoff`` (fourth run there); this record covers
the top and the project's own checks.

Verdicts
--------

::

    SIGNOFF PASS lpd_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL lpd_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN lpd_top (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults

The second top line is the same layout once its recorded figures and ``signoff/pending`` were in place.
A later ``make final-top`` from synthesis on the committed files wrote ``6_final.def`` and ``6_final.v``
byte for byte as before, at 4 threads.
The top's two misses and the own checks' misses stand in ``signoff/pending``. The top passed DRC (main
rules), LVS against the partition's passing run, IR drop (0.048 %), the levels check and its clocks.

Top runs that led here
----------------------

=========================================  =================================================================
run                                        outcome and fix
=========================================  =================================================================
top on the earlier partition, kit RC       routed clean; sign-off: 28 constant or unread ports not listed,
                                           7 antenna nets that the ECO had routed again, 15 ports without
                                           a buffer, 29 clock pins over 150 ps, skid port registers 0.66 ns
                                           early, setup -0.092 ns at the summary clock gate. Fixes: the
                                           ``[[allow]]`` lists, antenna rounds in the ECO, ``buffer_ports``,
                                           far-sink clock buffers, fitted RC (the skids then passed)
top, fitted RC                             setup -0.063 ns at the summary clock gate after the ECO's reroute,
                                           one buffer at 662 fF. Fixes: a second ECO round on the first
                                           round's extraction, a 0.75 ns slew limit in the top SDC, and the
                                           trunk aligned with the partitions' mean register latency
top, final                                 the verdict above
=========================================  =================================================================

The first top sign-off run was stopped after an hour in the kit's extra DRC rules, which the top now
leaves out as a release does; each partition runs them.

Worst paths
-----------

From ``build/signoff/NAME/timing/MODE/CORNER``, worst slack of each kind:

=============  =====  ======  ===========  ===============================================================
level          mode   corner  slack (ns)   path
=============  =====  ======  ===========  ===============================================================
lpd_partition  func   slow    +0.191       setup, ``access_valid`` to ``u_ports/port_access_data[23]``
lpd_partition  func   fast    +0.058       hold, ``u_ports/port_photon_word[19]`` to candidate macro 1
lpd_partition  shift  slow    +6.755       setup, ``rst_n`` to ``u_candidates/shot_valid[113]``
lpd_partition  shift  fast    +0.058       hold, as in ``func``
lpd_top        func   slow    -0.076       setup, ``u_partition3/scan_out[0]`` to ``scan_out[6]``
lpd_top        func   slow    +0.250       hold, ``u_merge`` queue 1 to ``u_summary`` queue 1
lpd_top        func   fast    +0.058       hold, ``u_regfile/request_data[23]`` to
                                           ``u_bridge/schedule_data[23]``
lpd_top        shift  slow    +3.062       setup, ``rst_n`` to ``u_regfile/spacing[101]``
lpd_top        shift  fast    +0.058       hold, as in ``func``
=============  =====  ======  ===========  ===============================================================

The top's only setup miss reads the partition's view. Flat timing of both final netlists, each with its
own extraction, puts the same path at +0.188 ns, the worst flat setup path of the block.

Own checks
----------

=============================  ===================================================================  ======
check                          figure                                                               result
=============================  ===================================================================  ======
flat timing, ``func`` slow     setup +0.188 ns, hold +0.211 ns                                      pass
flat timing, ``func`` fast     setup +2.075 ns, hold +0.045 ns                                      pass
flat timing, ``shift``         setup +3.051 ns (slow), hold +0.045 ns (fast)                        pass
flat clock, slow               clk insertion 4.047 ns, skew 1.124 ns; axi_aclk 3.544 ns, 0.623 ns   miss
flat clock, fast               clk insertion 1.795 ns, skew 0.593 ns; axi_aclk skew 0.242 ns        pass
scan shift                     11 chains, 3,170 cycles, 0 wrong bits                                pass
four-state, top                no control output unknown after reset                                pass
utilization, partition         53.48 % of 1,413,155 um2, 3:2 within 2 %                             pass
utilization, top               79.03 %, 2:1 within 2 %, channels 30.00 um                           pass
idle power                     17.20 mW against 168.83 mW, 10.18 %                                  pass
TopMetal2 spacing              67 TopMetal2 shapes, none over 5 um wide                             pass
correlation, partition         96.6 % within 0.357 ns, no new failure                               pass
correlation, top               97.7 % within 0.357 ns, 1 new failure (``scan_out[6]``)              miss
strict antenna deck            top GDS: 20 ratios between 200 and 220, no other violation (848 s)    pass
=============================  ===================================================================  ======

The flat clock's breakdown at the slow corner::

    top            2961 registers, min 2.923 mean 3.324 max 3.611 ns
    u_partition0   2744 registers, min 3.217 mean 3.601 max 4.042 ns
    u_partition3   2744 registers, min 3.214 mean 3.599 max 4.041 ns
    SRAM clock pins 34, min 2.951 mean 3.130 max 3.260 ns

Inside each partition the registers spread over 0.83 ns once routed, against 0.28 ns after the tree.
Clock nets that cross a macro stack go round it through the column, and the global router's guides read
them up to 2.7 times the length that the tree was built for (``clkbuf_0_gated_clk`` drives 0.231 pF at
global routing against 0.086 pF after the tree). A trial on a copy of the partition that delays early
leaves on the guides' parasitics brought the spread at global routing from 0.69 to 0.43 ns with 804
clock buffers, while the latest leaf moved 0.18 ns later; it is not in this build. The top's own
registers spread over 0.69 ns, the photon skids earliest, and the partitions' mean sits 0.28 ns after the
top's at the slow corner.

Not run or not checked
----------------------

- The strict antenna deck counts 20 markers on the top, the same count and worst ratio (200.8) as on
  the partition's own GDS, so it counts the partition's markers once for its cell, not once for each
  copy. Where the 4 gates behind them lie was not looked up.
- The clock-path slew check of our own is not needed: no SDC limits slew on clock paths alone. The top's
  design-wide 0.75 ns limit covers clock pins and is held by sign-off's electrical check.
- Hold at the typical corner was read only in sign-off.
