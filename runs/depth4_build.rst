Derivative at depth 4: first build
==================================

The derivative (plan, section Derivative at depth 4) was built in ``/work/main`` with ``make depth4-...``
at 7 threads, stage by stage, on the commits of 27 December from 9c40698 on. This record gives what each
trial showed and what changed before the next. The figures of the last build come from its own reports
and from ``signoff run`` on each level. Release 1.5, one ``make signoff`` of both products from a clean
checkout (record ``release_1_5``), built the same final databases byte for byte.

Partition floorplan and north pins
----------------------------------

The floorplan script for two candidate macros placed the stack as planned, on a die of 913.44 x
1,360.80 um with a 339 um candidate band, a 585 um count and event band and a 195 um column. The first
placement kept the north pins over the column, as at depth 6. Global routing of that placement did not
converge:

- the 351 north pins stood on 351 of the 385 Metal4 tracks over the column's 185 um;
- the router ran its 50 extra iterations three times, dropping the tree's non-default rules between
  rounds, and still had overflow when it was stopped after about 12 minutes.

At depth 4 the count and event band lies between the count macro and the north edge, so a north pin
anywhere on that edge reaches its logic without crossing a macro. The pin script now spreads the north
pins over the whole edge when more than 100 um of logic stands above the top macro, and keeps the clock
pin over the column at the head of the trunks. The same placement then routed globally with no overflow
after 4 extra iterations:

=======  =====================  =================  =====
layer    derated resource       demand             usage
=======  =====================  =================  =====
Metal2   81,965                 39,992             48.8 %
Metal3   157,827                50,387             31.9 %
Metal4   222,233                40,810             18.4 %
Metal5   227,893                9,772              4.3 %
=======  =====================  =================  =====

The macros stay where the plan puts them. At depth 6 the rule keeps the pins over the column: the
released placement stage, run on Release 1.4's own inputs, gives its database byte for byte.

Spare cells
-----------

The first placement joined each spare flop to the clock net of the nearest register. Five flops in the
empty west of the count band took the ungated net, whose tree serves only the port registers at the north
edge, and the tree's estimate put spare 14 at 2.731 ns, 0.42 ns after the mean of 2.311 ns, with a skew of
0.590 ns. Taking the nearest register behind a clock gate put all 27 flops on the gated clock, and the
skew estimate fell to 0.424 ns.

The review of the plan (findings 37 to 39) then moved the clusters 30 um away from every macro, reserved
1.25 % of the planned cells for them and listed every spare cell in the placement report. The partition
keeps 27 clusters (270 cells, 4,213 um2) on its 180 um grid, and the top 25 (250 cells, 3,901 um2) on its
250 um grid.

The first routed partition failed sign-off's netlist checks. Each cluster's tie nets had the names of its
tie cells (``spare10_tiehi`` for both), so Yosys stopped on the written netlist ("Cannot add cell
``\spare10_tiehi`` because a signal with the same name was already created") in ``rtl``, ``structure``,
``equiv``, ``crossings``, ``gatesim``, ``power`` and ``ir``, and ``parasitics`` reported the 54 tie nets
without parasitics. On a copy of that database with the nets renamed the same checks passed, and the
nets are now named ``spareN_low`` and ``spareN_high``.

Partition
---------

The rebuilt partition, from ``make depth4-abstract-partition``:

================================  ===========================================
figure                            value
================================  ===========================================
synthesized cells                 14,295 without buffers and ties, 2,570 flops
die                               913.92 x 1,364.58 um (1.493)
utilization                       52.06 %
scan                              2 chains, 2,597 flops with the 27 spare flops
detailed routing                  no violation
setup, slow                       +0.061 ns
hold, fast                        +0.053 ns
insertion delay, slow             2.118 to 2.475 ns, skew 0.358 ns
SRAM clock lead, slow             0.310, 0.314 and 0.384 ns
correlation                       99.2 % of endpoints within 0.357 ns, no new failure
power on the workload             26.42 mW
================================  ===========================================

The worst setup paths run from the ``access_valid`` input through a 0.68 ns hold delay cell and its
fanout tree into the 32 ``port_access_data`` registers, which it selects. The next endpoints, in the
issue queue, have 0.92 ns.

``signoff run signoff/lpd_partition_depth4.toml`` passed 29 checks, with ``frozen``, ``rebuilt``,
``levels`` and ``faults`` not applicable, and failed ``record`` alone, since ``runs/signoff.csv`` had no
row for the level yet. The mutant survivors are those of depth 6 (7, 31, 101, 102 and 107). The own
checks ``util-partition``, ``spares-partition``, ``spares-bad``, ``scan-sim-partition`` and
``correlation-partition`` passed on this build.

Top, first build, and the SRAM clock lead
-----------------------------------------

The top was built on that partition with ``make depth4-final-top``. Its floorplan report gives a die of
3,801.12 x 1,901.34 um (7,227,200 um2) with a 461.16 um strip, and its final database met setup by
+0.126 ns and hold by +0.050 ns with no routing violation. ``signoff run`` of the top, run while the
partition's own run was being repeated, passed 28 checks. It failed ``levels`` and ``lvs`` because the
partition's run folder had been emptied by that repeat, and ``record``, since the level had no row yet.
Its DRC took 2,037 s on a machine that was building two other designs.

Flat timing of the two levels showed what the partition's own reports did not. The flat SRAM clock lead
of candidate macros 0 and 1 was 0.300 and 0.296 ns in every partition, under the plan's 0.3 ns, against
0.332 and 0.341 ns at the tree and 0.314 and 0.310 ns on the partition's own extraction:

.. code-block:: text

    u_partition0/u_candidates/g_macro[0].u_sram/u_macro clocked 3.409 ns, its 32 read registers 3.709 ns, lead 0.300 ns
    u_partition0/u_candidates/g_macro[1].u_sram/u_macro clocked 3.411 ns, its 32 read registers 3.707 ns, lead 0.296 ns
    u_partition0/u_counts/u_sram/u_macro clocked 3.372 ns, its 32 read registers 3.738 ns, lead 0.366 ns
    FAIL  flat clock func slow: u_partition0/u_candidates/g_macro[0].u_sram/u_macro leads its read registers by 0.300 ns, not 0.3 to 0.5 ns

At depth 6 routing had added to each lead, and the tree aims at 0.3 to 0.42 ns for that reason. At depth 4
it took 0.03 to 0.04 ns away, so the derivative's tree aims at 0.34 to 0.46 ns (``SRAM_LEAD`` in
``mk/depth4.mk``). The released tree keeps its window and its commands. The partition was built again from
the tree on:

==============================  ================  ================
figure                          first build       second build
==============================  ================  ================
lead at the tree, macros 0, 1   0.341, 0.332 ns   0.435, 0.439 ns
lead at the tree, count macro   0.379 ns          0.452 ns
lead, final, own extraction     0.314, 0.310,     0.424, 0.428,
                                0.384 ns          0.453 ns
setup, slow                     +0.061 ns         +0.812 ns
hold, fast                      +0.053 ns         +0.051 ns
skew, slow                      0.358 ns          0.385 ns
==============================  ================  ================

The worst setup paths of the second build still end at the ``port_access_data`` registers, with
+0.812 ns. The path itself was not read again.

Top, second build, and the derivative's checks
----------------------------------------------

The top was built again on the second partition, with no change of its own. ``make signoff-depth4`` then
wrote the derivative's hand-off views (read-back: 7 sessions passed, 0 failed) and ran its checks one
after the other. ``signoff run --release`` ran on both levels beside it, each in its own ``--out``.

=========================================  ==========  ==============================================
check                                      verdict     figures
=========================================  ==========  ==============================================
``signoff run`` partition                  PASS        29 checks, 664 s
``signoff run`` top                        PASS        30 checks, 742 s
``signoff run --release`` partition        PASS        30 checks
``signoff run --release`` top              PASS        31 checks
scan shift, partition and top              PASS        partition 2 chains, 2,806 cycles
four-state reset                           PASS        ``ID`` reads 0x4C50_4412
flat timing                                PASS        setup +0.008 ns (func, slow), hold +0.052 ns (fast)
flat clock                                 PASS        clk 3.981 ns, skew 0.534 ns; leads 0.341 to 0.435 ns
utilization, partition and top             PASS        51.99 %; 2:1 with 30.00 um channels
idle power                                 PASS        12.06 % of full load
TopMetal2 spacing                          PASS
the kit's antenna deck on the top's GDS    PASS        no gate over a metal ratio of 200, 976 s
pin sides, top                             PASS        every port on its edge and layer
correlation, partition and top             PASS        98.2 % and 99.5 %, no new failure
clock shift, top                           PASS
spare cells, partition and top             PASS        270 and 250 as placed
integration figures                        PASS        195 printed, none missing
=========================================  ==========  ==============================================

``make signoff-depth4`` ended with 19 passed and 0 failed. The correlation on the handed-off layer RC
table, not refitted, is within the target at both levels on the new outlines, so the table carries over.

The worst flat setup paths run from ``event_ready`` into the merge's output registers (``event_data``),
+0.008 ns. The top's own timing, through the partition's views, gives +0.171 ns for the same design,
since it counts the port budget from the mean clock arrival of the top's registers, while the flat run
counts it from all registers, the partitions' included.

Depth 6 against depth 4
-----------------------

Depth 6 is Release 1.4 (revision 2 at the top, from the ECO) as ``runs/signoff.csv`` and the release
record give it. Depth 4 is this build.

===========================  ============================  ============================
figure                       depth 6, Release 1.4          depth 4, this build
===========================  ============================  ============================
SRAM macros                  18                            14
partition die                999.84 x 1,493.10 um          913.92 x 1,364.58 um
partition cells (sign-off)   17,741                        15,653
partition cell area          374,273 um2                   341,622 um2
top die                      4,144.80 x 2,071.44 um        3,801.12 x 1,901.34 um
top cells (sign-off)         18,812                        18,752
top cell area                489,492 um2                   474,645 um2
spare cells                  none                          270 a partition, 250 at the top
setup, partition             +0.383 ns                     +0.812 ns
setup, top through views     +0.189 ns                     +0.171 ns
setup, flat                  +0.189 ns                     +0.008 ns
hold, flat (fast)            +0.055 ns                     +0.052 ns
insertion delay, flat clk    4.183 ns                      3.981 ns
skew, flat clk               0.495 ns                      0.534 ns
power on the workload, top   142.78 mW                     125.92 mW
idle power                   11.16 %                       12.06 %
correlation, partition       98.8 %                        98.2 %
correlation, top             99.8 % (revision 1's build)   99.5 %
partition build              34 minutes at 8 threads       not timed whole
===========================  ============================  ============================

The derivative's stages ran in pieces, with reruns and other builds beside them, so its stage times are
left to the release run.

Released block
--------------

A rebuild of the released block, ``make signoff-depth6 NUM_CORES=8 HANDOFF_DERIVATIVE=0`` in a clean
clone of 1a758a0 from an empty ``build/``, gave Release 1.4's final databases byte for byte: the
partition (``71453279...``), revision 1's top (``b8c12832...``) and revision 2's top (``a784854e...``), with
their netlists. The partition's extracted SPEF differs in its ``*DATE`` line alone. Its global-route
database differs, as it did between the two builds of Release 1.3. Revision 2's reference netlist differs
only in the source paths that Yosys writes, which name the clone's build folder. The GDS files were not
compared record by record. The same run then checked the released block as ``make signoff`` does: the
three sign-off runs gave SIGNOFF PASS (581, 803 and 936 s) and every own check passed, 18 passed and 0
failed, on a machine that ran the derivative's checks beside it.
