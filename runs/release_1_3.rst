Release 1.3
===========

Release 1.3 is one ``make signoff`` at 8 threads (``NUM_CORES`` 8) in a clean clone of commit 2281836,
from an empty ``build/`` to its last check. ``make signoff`` checked that the checkout was that one clean
commit when it started and again after its last check (``signoff: built and checked commit
228183602909bfa999e179e314687ffe2636ca8a``). The stages took 28 minutes for the partition and 47 for the
top with their hand-off views, and the checks 44 minutes (119 minutes in all). ``signoff run --release`` then ran
on each level in folders of its own.

A second build of the same commit, at the same thread count and at the same time, gave byte for byte the
same databases at both levels from synthesis to ``6_final.odb`` (only ``5_1_grt.odb`` of the partition
differs in its bytes, and the routed database built from it is the same). The GDS files differ only in
their date records. Before this commit, two builds of one flow had parted at the partition's tree stage,
because the SRAMs were taken in the order of their object handles, which carry memory addresses.

Changes
-------

- Technology set-up: each layer takes its fit to the partition's slow-corner extraction, never below
  the tech LEF's figure at minimum width; the platform's correlated set is no floor (record ``rc_fit``).
  Metal2 to Metal5 now take 0.515 ohm/um, against 2.535 to 0.631 ohm/um before.
- The top's tree stage ends with the clock balance on a trial global route (record
  ``closure_correlation_top``, section Fourth attempt).
- The partition blocks Metal5 over the count macro beside the supply strap on its north edge (record
  ``closure_drc_shorts``).
- The tree stages take SRAMs and late leaf nets in order of name.
- New own checks in ``make signoff``: ``pin-sides-top`` (record ``closure_pins``), ``clock-shift-top`` and
  ``integration-figures``, which reads every figure of the integration notes from this build.
- The reference model follows the core's view of ``CONTROL.enable``, and CI runs every bench run at seeds
  2 to 201 (record ``closure_tests``).

Verdicts
--------

==========================================  ==============================================================
step                                        verdict
==========================================  ==============================================================
``signoff run`` partition                   SIGNOFF PASS, 29 passed
``signoff run`` top                         SIGNOFF PASS, 30 passed
``signoff run --release`` partition         SIGNOFF PASS, 30 passed
``signoff run --release`` top               SIGNOFF PASS, 31 passed
scan shift, partition and top               PASS, 11 chains at the top
four-state simulation, top                  PASS
flat timing                                 PASS, both modes and corners
flat clock                                  PASS, both corners
utilization, partition and top              PASS
idle power                                  PASS, 11.14 % of full load
TopMetal2 spacing                           PASS, no line over 5 um wide
strict antenna deck, top                    PASS, no metal ratio over 200
correlation, partition                      PASS, 98.8 %, no new failure
correlation, top                            PASS, 99.8 %, no new failure
clock shift, top                            PASS (a report, below)
pin sides, top                              PASS, 404 ports on their edges and layers
integration figures                         PASS, 195 figures, none missing
``make signoff``                            17 passed, 0 failed
==========================================  ==============================================================

Figures
-------

Sign-off's figures, with Release 1.2 beside them. Setup and hold are the worst of every mode, read at
the slow and the fast corner.

=============================================  ======================  ======================
item                                           Release 1.2             Release 1.3
=============================================  ======================  ======================
partition setup, slow / fast                   +0.490 ns / --          +0.383 ns / +1.845 ns
partition hold, slow / fast                    -- / +0.051 ns          +0.168 ns / +0.055 ns
top setup, slow / fast (through the views)     +0.397 ns / --          +0.231 ns / +2.198 ns
top hold, slow / fast (through the views)      -- / +0.051 ns          +0.224 ns / +0.060 ns
flat setup, func, slow / fast                  +0.271 ns / --          +0.231 ns / +2.202 ns
flat hold, func, slow / fast                   -- / +0.051 ns          +0.168 ns / +0.055 ns
flat ``clk`` skew, slow / fast                 0.514 / 0.249 ns        0.488 / 0.232 ns
flat ``axi_aclk`` skew, slow / fast            0.302 / 0.184 ns        0.519 / 0.202 ns
flat ``clk`` insertion, slow (derated)         4.209 (4.420) ns        4.157 (4.365) ns
SRAM clock lead, 18 macros, slow               0.311 to 0.462 ns       0.303 to 0.433 ns
IR drop, partition / top (VDD)                 0.045 % / 0.260 %       0.041 % / 0.280 %
workload power, top (typical)                  143.63 mW               142.73 mW
idle power                                     11.36 %                 11.14 %
partition utilization                          52.25 %                 52.19 %
partition cells / cell area                    --                      24,944 / 374,273 um2
top cells / cell area                          --                      29,585 / 479,883 um2
strict antenna deck, worst metal ratio         200.4                   none over 200
router violations, partition final             2 (stale, see record)   0
=============================================  ======================  ======================

The Release 1.2 column is that of Release 1.1, whose databases it repeated. A dash is a figure that its
record did not give. The flat ``axi_aclk`` skew grew from 0.302 to 0.519 ns. It stays within the
specification's 0.6 ns, and the ``axi_aclk`` port registers' skew is 0.412 ns against sign-off's 0.5 ns.

Correlation
-----------

==========================================  ==============  ==============
item                                        partition       top
==========================================  ==============  ==============
endpoints with a setup check                6,252           8,894
within 0.357 ns (5 % of the period)         6,176 (98.8 %)  8,880 (99.8 %)
median shift, extracted - estimated         +0.012 ns       +0.010 ns
range of the shift                          -1.047 to       -0.722 to
                                            +0.749 ns       +0.460 ns
new failures after extraction               0               0
==========================================  ==============  ==============

In Release 1.2 the figures were 95.4 % and 89.8 %. The estimate at global routing read 0.363 ns of setup
slack at the partition and 0.083 ns at the top, both above the 0.08 ns stage margin, and no endpoint that
met it failed after extraction.

The top's clock balance (``6_1_eco.log``, ``6_2_eco.log``, ``4_cts.log``)::

    4_cts (trial global route)  clock balance: 0 buffers at the clk root, 2 at the axi_aclk root (63 early leaves)
    ECO round 1                 clock balance: 1 buffers at the clk root, 2 at the axi_aclk root (19 early leaves)
    ECO round 2                 clock balance: 0 buffers at the clk root, 0 at the axi_aclk root (1 early leaf)

Release 1.2's first ECO round had added 2 and 5 at the roots and 16 at early leaves.
``make clock-shift-top`` (mean late arrival at the slow corner, global-route estimate and extraction)::

    grt   clk registers:  2961 pins, mean 4.023 ns      final  clk registers:  mean 3.971 ns   (-0.052)
    grt   axi_aclk registers: 322 pins, mean 3.994 ns   final  axi_aclk registers: mean 4.012 ns (+0.018)
    grt   partition clock pins: mean 1.731 ns           final  partition clock pins: mean 1.805 ns (+0.074)

The register file's capture moves by +0.018 ns after global routing, against +0.291 ns in Release 1.2.

What was not done
-----------------

- ``make drc-extra-top`` (the kit's extra DRC rules on the top's GDS) was not run on this build. It is
  outside ``make signoff``, and its last result is that of Release 1.1, whose layout this release
  replaces.
- ``make mutant-proofs`` was not run again. The RTL is unchanged since Release 1.2, so its results stand.
- Only the default bench seed runs under sign-off. Seeds 2 to 201 run in CI on the RTL, not on the
  netlists.
