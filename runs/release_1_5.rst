Release 1.5
===========

Release 1.5 holds both products of the block: the released block at depth 6 (revision 2 on the top from
functional ECO 1, the partition of revision 1), as in Release 1.4, and its derivative at depth 4 (plan,
section Derivative at depth 4). It is one ``make signoff`` at 8 threads (``NUM_CORES`` 8) in a clean clone
of commit 791d54b, from an empty ``build/`` to its last check, and it ended with **37 passed and 0 failed**.
``make signoff`` checked that the checkout was that one clean commit when it started and again after its last
check (``signoff: built and checked commit 791d54b4c23a7debe43396b9c6d92bcd184b30e5``).

The run first wrote the technology set-up and its hand-off copy (``build/handoff/platform``), which the
derivative takes as it is. It then built both products side by side: the released block at 8 threads
(revision 1, the ECO, the hand-off views of the partition and of revision 2's top) and the derivative at
7 (its copy of the sources, both levels, its hand-off views and their read-back). After both builds it
ran the checks of both products side by side, each with its own verdict list. ``signoff run --release``
ran on each of the five configurations in a folder of its own (``build/signoff_release/NAME``), beside
the checks, once the levels that each reads had their sign-off run.

Times
-----

The two builds took 10,167 s (01:12 to 04:02) and the checks 5,451 s (04:02 to 05:33). Stage times are the sums of
the stage log lines:

=========================================  ====================  ====================
stages                                     Release 1.4, depth 6  Release 1.5
=========================================  ====================  ====================
released partition (8 threads)             34 min                32.4 min
revision 1's top (8 threads)               48 min                56.9 min
the ECO, revision 2's top (8 threads)      46 min                77.8 min
hand-off views, released                   1 min                 0.9 min
derivative partition (7 threads)           --                    24.8 min
derivative top (7 threads)                 --                    45.4 min
hand-off views and read-back, derivative   --                    1.0 min
=========================================  ====================  ====================

The derivative's build ended at 02:25. Two more jobs ran beside the released block's ECO: sign-off's DRC
with the kit's extra rules on the derivative's top (02:29 to 03:11, section What was not done) and a CI
trial of the same commit (03:31 to 03:46, 22 passed, 0 failed, 899 s). The ECO's first round took 73.8
minutes against 44 in Release 1.4, which ran with nothing beside it, so the released block's stages took
168 minutes against 129.

The same databases
------------------

The released block's final databases are byte for byte Release 1.4's (``md5sum`` of ``6_final.odb``):
the partition ``71453279...``, revision 1's top ``b8c12832...`` and revision 2's top ``a784854e...``. Their
GDS files differ from Release 1.4's only in the date fields of the BGNLIB and BGNSTR records, compared
record by record (3,190,038 records in the partition's, 7,736,115 and 7,929,852 in the two tops'). The
same comparison of revision 1's top against revision 2's reports them different, as it should.

The derivative's final databases are byte for byte those of the build in the working tree that
``runs/depth4_build.rst`` records: the partition ``b00678b8...`` and the top ``81805cff...``. Their GDS
files differ from that build's in the same date records alone (2,683,515 and 6,923,089 records). So every
figure of that record's last build stands for this release. The final pictures in ``runs/``
(``lpd_top_depth4_final.png``, ``lpd_partition_depth4_final.png``) are byte for byte this run's
``6_final.png`` of each level, and the clock pictures (``lpd_top_depth4_clock.png``,
``lpd_partition_depth4_clock.png``) were drawn by ``make depth4-image-clock-top`` and
``depth4-image-clock-partition`` from the working tree's final databases, which are these.

Verdicts
--------

Each own check of the released block reads revision 2's top, and each of the derivative's reads its own
levels. Times are those of ``make signoff``'s verdict lines, and of the logs of the ``--release`` runs.

======================================  =================================  =================================
step                                    depth 6 (released block)           depth 4 (derivative)
======================================  =================================  =================================
``signoff run`` partition               SIGNOFF PASS, 29 passed, 990 s     SIGNOFF PASS, 29 passed, 921 s
``signoff run`` top, revision 1         SIGNOFF PASS, 30 passed, 1,004 s   --
``signoff run`` top, revision 2         SIGNOFF PASS, 31 passed, 1,281 s   SIGNOFF PASS, 30 passed, 914 s
``signoff run --release`` partition     SIGNOFF PASS, 30 passed, 343 s     SIGNOFF PASS, 30 passed, 321 s
``signoff run --release`` rev. 1 top    SIGNOFF PASS, 31 passed, 1,224 s   --
``signoff run --release`` top           SIGNOFF PASS, 32 passed, 1,294 s   SIGNOFF PASS, 31 passed, 1,128 s
scan shift, partition                   PASS, 2 chains, 2,952 cycles       PASS, 2 chains, 2,806 cycles,
                                                                           27 spare flops on them
scan shift, top                         PASS, 11 chains, 3,162 cycles      PASS, 11 chains, 3,184 cycles
four-state simulation                   PASS, ``ID`` 0x4C50_4402           PASS, ``ID`` 0x4C50_4412
flat timing                             PASS, setup +0.189 ns, hold        PASS, setup +0.008 ns, hold
                                        +0.055 ns                          +0.052 ns
flat clock                              PASS, clk 4.183 ns, skew 0.495 ns  PASS, clk 3.981 ns, skew 0.534 ns
utilization, partition                  PASS, 52.19 %                      PASS, 51.99 %
utilization and outline, top            PASS, 2:1, 30.00 um channels       PASS, 2:1, 30.00 um channels
idle power                              PASS, 11.16 %                      PASS, 12.06 %
TopMetal2 spacing                       PASS, no line over 5 um wide       PASS, no line over 5 um wide
the kit's antenna deck, top's GDS       PASS, 2 gates at 200.1, up to 220  PASS, no ratio over 200
                                        tolerated
pin sides, top                          PASS, 404 ports                    PASS, 404 ports
correlation, partition                  PASS, 98.8 % (revision 1's build)  PASS, 98.2 %
correlation, top                        PASS, 99.8 % (revision 1's build)  PASS, 99.5 %
clock shift, top                        PASS (a report)                    PASS (a report)
spare cells in the final layout         --                                 PASS, 270 and 250 as placed
integration figures                     PASS, 195 printed, none missing    PASS, 195 printed, none missing
``make signoff``                        18 passed, 0 failed                19 passed, 0 failed
======================================  =================================  =================================

The last lines of the run::

    37 passed, 0 failed
    signoff: built and checked commit 791d54b4c23a7debe43396b9c6d92bcd184b30e5

Every ``FIGURE`` line of the released block's own checks (123 lines in the logs of 8 checks) is the
same as in Release 1.4. ``signoff run --record`` appended nothing to ``runs/signoff.csv``, since every recorded figure of the five levels was the same,
and the checkout was still clean at the end.

Depth 6 against depth 4
-----------------------

Depth 6 is revision 2 at the top. Setup and hold are the worst of every mode, read at the slow and the
fast corner; the top's rows through the views read the partition by its Liberty views, as sign-off does,
and the flat rows link both netlists with their own extraction.

=============================================  ===========================  ===========================
figure                                         depth 6, revision 2          depth 4
=============================================  ===========================  ===========================
SRAM macros                                    18                           14
partition cells, synthesized (sign-off size)   16,177                       14,295
top's own cells, synthesized (sign-off size)   17,040                       16,981
placed cells, partition / top (sign-off)       24,944 / 30,377              22,084 / 29,520
partition die                                  999.84 x 1,493.10 um         913.92 x 1,364.58 um
partition standard-cell area                   374,273 um2                  341,622 um2
top die                                        4,144.80 x 2,071.44 um       3,801.12 x 1,901.34 um
top standard-cell area                         489,492 um2                  474,645 um2
spare cells                                    none                         270 a partition (27
                                                                            clusters), 250 at the top
                                                                            (25)
wire length, partition / top                   1,343,030 / 3,076,282 um     1,042,970 / 2,739,200 um
setup, partition, slow                         +0.383 ns                    +0.812 ns
hold, partition, fast                          +0.055 ns                    +0.052 ns
setup, top through the views, slow             +0.189 ns                    +0.171 ns
hold, top through the views, fast              +0.053 ns                    +0.059 ns
setup, flat, func, slow                        +0.189 ns                    +0.008 ns
hold, flat, fast                               +0.055 ns                    +0.052 ns
insertion delay, flat ``clk``, slow            4.183 ns (4.392 derated)     3.981 ns (4.180 derated)
skew, flat ``clk`` / ``axi_aclk``, slow        0.495 / 0.521 ns             0.534 / 0.264 ns
SRAM clock lead, slow                          0.303 to 0.433 ns            0.341 to 0.435 ns
power on the workload, partition / top         30.64 / 142.78 mW            26.44 / 125.92 mW
idle power                                     11.16 %                      12.06 %
IR drop, partition / top                       0.041 / 0.286 %              0.037 / 0.235 %
correlation, partition / top                   98.8 / 99.8 %                98.2 / 99.5 %
stages, partition                              32.4 min (8 threads)         24.8 min (7 threads)
stages, top                                    56.9 min, and 77.8 for       45.4 min (7 threads)
                                               the ECO (8 threads)
``signoff run``, partition / top               990 / 1,281 s                921 / 914 s
=============================================  ===========================  ===========================

Depth 6's figures are this run's, and each equals Release 1.4's. Its correlation reads revision 1's build,
since the ECO has no estimate stage. The derivative's dies are 16 % smaller at both levels, its standard-cell
area 9 % smaller in the partition and 3 % at the top, and its flat insertion delay 0.2 ns shorter. Its
flat setup margin is the thinnest figure of either product.

What was not done
-----------------

- ``make drc-extra-top`` (sign-off's DRC with the kit's extra rules) is outside ``make signoff``. For the
  derivative it ran as ``make depth4-drc-extra-top DRC_EXTRA_CONFIG=signoff/lpd_top_depth4.toml`` on
  the working tree's build, beside this run's released ECO: ``PASS  drc  3 of 3 items passed, 2505 s``,
  862 KLayout rules and no marker. That build's top GDS is this release's record by record but for the
  dates. For revision 2 it stands from Release 1.4 (1,913 s, no marker), whose GDS records this run
  repeated. The partitions and the kit's SRAM macros are black boxes there and density is not checked.
  The extra rules did not run on either partition's GDS.
- ``make mutant-proofs`` was not run in this release. Its last runs miss 9 proofs at depth 6 and 8 at
  depth 4 (record ``closure_mutant_proofs``), and top 94 and partition 31, 101 and 102 have traced cases
  and no proof.
- Only the default bench seed runs under sign-off. Seeds 2 to 201 (depth 6, revision 1's RTL) and 2 to 51
  (revision 2's patched copy) run in CI on the RTL, not on the netlists. The derivative's bench runs
  only the default seed.
- The own checks ran on revision 2's top only, as in Release 1.4. Revision 1's own check figures are
  those of Release 1.3, and the correlation and clock shift of the released block read revision 1's
  build, since the ECO has no estimate stage.
- Open items that the design review keeps (findings 41 and 42): the own checks' pending rows do not name
  the product, and the derivative's likely-change nets (the slot choice, the ``ID`` constant) are not
  kept as named nets through synthesis, nor is a spare-cell map part of the hand-off. The spare tie-low
  cell of each cluster drives 8 loads, the fanout limit.
- The derivative's flat setup margin is +0.008 ns (``event_ready`` into the merge's ``event_data``
  registers). It is met, and no fix was tried in this release.
- The three ``signoff run --release`` of the released block and the two of the derivative ran beside the
  checks, so the load went up to about 28 on 15 cores from 04:35 to 04:55. The stage times above are
  from the builds, which ran before that.
