The kit's extra DRC rules on the top
====================================

The top's sign-off configuration leaves the kit's extra DRC rules out, as a release over 10,000 cells
does, and each partition runs them in its own sign-off. ``make drc-extra-top`` runs sign-off's DRC check
once with them: it copies ``signoff/lpd_top.toml`` with only ``extra_rules`` turned on and runs
``signoff run --only drc`` on the copy in ``build/drc_extra/run``. The partitions and the SRAMs are black
boxes there, as in every top DRC run; the partition's own sign-off ran the same rules inside it.

==========================================  ==================  =======  =======  ========
top GDS                                     flow                rules    markers  time
==========================================  ==================  =======  =======  ========
first full pass                             first full pass     862      0        6,341 s
third top build (``6_final.gds``)           commit 533c289      862      0        2,091 s
Release 1.1 (``6_final.gds``)               commit 4028a11      862      0        2,052 s
==========================================  ==================  =======  =======  ========

The tool's own lines on the third top build::

    PASS  drc          3 of 3 items passed, 2091 s
            note: black boxes, not checked inside: lpd_partition (passed in build/signoff/lpd_partition/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

and its deck item: ``ran 862 KLayout rules``, with no marker. Density was not checked in either run, as
in sign-off.

The release 1.0 build (record ``release_1_0``) wrote the same top layout: KLayout's layout comparison
(``LayoutDiff``) found its ``6_final.gds`` identical to the third top build's, and its database and
netlist are byte for byte the same. The result above therefore stands for the release's top GDS.

On the top of Release 1.1 (record ``release_1_1``) the run ended with::

    PASS  drc          3 of 3 items passed, 2052 s

and its deck item ``ran 862 KLayout rules``, again with no marker.
