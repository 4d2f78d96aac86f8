Release 1.0
===========

Release 1.0 is built from commit 533c289. A clean clone with an empty ``build/`` ran ``make signoff`` once
at 4 threads (``NUM_CORES`` 4): both levels from the technology set-up to GDS with their hand-off views,
``signoff run`` on the partition and then on the top, and the project's own checks. While the build ran,
the clone was moved to commit e3a15ad, which changes only ``signoff/pending`` and adds a make target that
the run does not use, so the sign-off steps read that commit's pending list. No stage input differs
between the two commits. The stages took 122 minutes and the checks 81 minutes. ``signoff run --release``
then ran on each level in folders of its own.

Verdicts
--------

==========================================  ==============================================================
step                                        verdict
==========================================  ==============================================================
``signoff run`` partition                   SIGNOFF PASS, 29 passed (``record`` not applicable with ``--record``)
``signoff run`` top                         SIGNOFF PASS, 30 passed
``signoff run --release`` partition         SIGNOFF PASS, 30 passed
``signoff run --release`` top               SIGNOFF PASS, 31 passed
scan shift, partition and top               PASS (top: 11 chains, 0 bits wrong)
four-state simulation, top                  PASS
flat timing                                 FAIL, one endpoint (below)
flat clock                                  PASS, both corners
utilization, partition and top              PASS
idle power                                  PASS, 11.40 % of full load
TopMetal2 spacing                           PASS
strict antenna deck, top                    FAIL, 8 violations beyond the allowance (below)
correlation, partition                      PASS, 95.4 %, no new failure
correlation, top                            FAIL, 81.8 %, no new failure
==========================================  ==============================================================

``make signoff`` ended with ``11 passed, 3 failed``. Sign-off passes at both levels, also against the
release bars. The release is not signed off as a whole, since three of the project's own checks fail.
Each stands in ``signoff/pending`` with its cause.

Figures
-------

======================================  ====================  ====================
item                                    partition             top
======================================  ====================  ====================
setup slack, slow, sign-off             +0.490 ns             +0.083 ns (views)
hold slack, fast, sign-off              +0.051 ns             +0.054 ns (views)
flat setup and hold, func               --                    -0.124 ns, +0.051 ns
flat clk skew, slow and fast            --                    0.513 ns, 0.265 ns
flat clk insertion, slow                --                    4.201 ns
flat axi_aclk skew, slow and fast       --                    0.422 ns, 0.166 ns
SRAM clock lead, slow, all 18           0.311 to 0.406 ns
IR drop                                 0.045 %               0.248 %
power, workload                         30.76 mW              143.95 mW
idle standard-cell power                --                    11.40 % of load
utilization                             52.25 %               --
die                                     999.84 x 1,493.10 um  4,144.80 x 2,071.44 um
placed cells                            25,019                29,954
router's own DRC count, final           2                     0
======================================  ====================  ====================

The top's layout is the third top build's (records ``closure_clock`` and ``top_drc_extra_rules``). Its
database and netlist are byte for byte the same, and KLayout's layout comparison found its GDS the same,
so the extra-rules DRC run on that GDS (862 rules, no marker) stands for the release.

What failed
-----------

- Flat timing, func mode, slow corner: ``scan_in[6]`` to the first flop of a partition 3 chain
  (``u_partition3/u_counts/u_sram/read_data[0]``, pin SCD) at -0.124 ns, the only failing endpoint of
  32,406. The path is a half-cycle input across the die. The top's timing through the partition's views
  gives it +0.083 ns or more, since the views' setup arcs carry no derate on the clock path inside the
  partition.
- Strict antenna deck on the top GDS: 16 violations, 8 tolerated, on four gates inside partition 2 at its
  north edge whose inputs come from top nets (worst metal ratio 279 against 200). The partition's LEF
  carries no gate area behind its pins, so the top's antenna repair could not see these gates, and
  sign-off's own antenna check left the partition's inputs out for the same reason.
- Top correlation: 81.8 % of 8,894 endpoints within 0.357 ns, with the kit's wire resistance (the
  technology set-up may only tighten it) up to seven times the extraction's on Metal2.

The router's own DRC report of the partition still lists two shorts of one net to VSS on Metal5 at the
count macro's top edge. The supply-short repair of the last ECO round left them. Sign-off's routing and LVS
checks, which read the GDS, found none.

After the release
-----------------

Three changes were tried on a copy of this build, the partition's layout kept and the top rebuilt. None
is in Release 1.0.

- Chain heads: each partition chain started on a top flop beside its ``scan_in`` pin. Flat timing then
  passed at both corners in both modes (setup +0.232 ns slow, hold +0.040 ns fast), but sign-off's
  ``equiv`` and ``rtl`` checks failed, since the partitions' ``scan_in`` pins were then driven by
  functional flops and no longer by the ports, as in the RTL (``8 of 1336 macro inputs differ``). The
  change was dropped and is not committed.
- Check margins in the partition's views (committed after the release, ``flow/scripts/abstract.tcl`` and
  ``lib_check_margins.py``): each input's setup and hold checks take the slack that the SDC's derates
  cost its worst path inside, up to 0.298 ns at the slow corner. On the rebuilt top the top's own timing
  read ``scan_in[6]`` at -0.090 ns against -0.124 ns flat, where the release's views read +0.083 ns.
  Sign-off of that top fails its slack check on this path (-0.093 ns) and its slew check on three pins
  (0.943 ns at ``g_window[0].u_window/window_spacing[114]`` D against 0.75 ns), which were not
  diagnosed.
- Gate and diffusion area on the partition's LEF pins (committed after the release,
  ``flow/scripts/lef_antenna.py``): the top's router then inserted diodes on more nets, and the worst
  ratio of the kit's deck fell from 279 to 222.4, still two gates over the tolerated 220 (now in
  partition 3). The partition's own wire behind each pin is not in the LEF yet.

So the ``scan_in`` paths into the east partitions need a change of structure. Moving those ports over
their partitions, or a false path in the functional mode with a proof that every load of ``scan_in`` is
a scan input held off by ``scan_enable``, are the candidates; neither was tried.
