Release 1.4
===========

Release 1.4 is revision 2 of the block: functional ECO 1 (fallback slot and ``ID`` 0x4C50_4402) on the
top of Release 1.3, with the partition untouched. It is one ``make signoff`` at 8 threads
(``NUM_CORES`` 8) in a clean clone of commit 34c5a7f, from an empty ``build/`` to its last check, and it
ended with **18 passed and 0 failed**. ``make signoff`` checked that the checkout was that one clean
commit when it started and again after its last check
(``signoff: built and checked commit 34c5a7f44fb4c632024885bcc41927f9618cffe2``). It rebuilt revision 1
(Release 1.3), applied the ECO to revision 1's final top database, wrote the hand-off views of the
partition and of revision 2's top, ran ``signoff run`` on the partition, on revision 1's top and on
revision 2's top, and then the project's own checks on revision 2's top, the integration figures last.
``signoff run --release`` then ran on each of the three configurations in folders of its own
(``build/signoff_release/NAME``), side by side, from 17:29 to 17:40.

A first run of the same kind, of commit 6929e39, ended with 17 passed and 1 failed, on the order of its
steps (section First run). The commits between the two change the integration figures' place in
``make signoff``, add ``make eco-layers``, fix ``make drc-extra-top``, split CI into two lanes and give
the mutant proofs' script an option, and touch no flow stage, constraint, RTL or patch. Both runs built the same databases. The commits after 34c5a7f change only
documents and run records, and remove ``signoff/pending``.

Times, at 8 threads, from the stage log lines: the partition's stages took 34 minutes, the top's 48,
the ECO's 46 (44 of them in the first round's stage, ``eco-function``), and the hand-off views 1 minute.
The build ran from 14:08 to 16:18 and the checks from 16:18 to 17:28. The three sign-off runs took 495,
538 and 655 s. Nothing else ran on the machine during the build.

The same databases
------------------

The final databases of this run are byte for byte those of the first run (``md5sum`` of
``6_final.odb``): the partition ``71453279...``, revision 1's top ``b8c12832...`` and revision 2's top
``a784854eace2e1d61b60c3cfcea06a83``. Revision 1's are those of the rebuild of Release 1.3 on which the
ECO trials ran, and revision 2's is that of ECO trial 17 (record ``eco_revision2``). The three final GDS
files differ from the first run's only in the date fields of their BGNLIB and BGNSTR records, compared
record by record (7,929,852 records in revision 2's, none other different; the same comparison of
revision 1's top against revision 2's finds 3,837,823 records different). The final pictures are byte
for byte the first run's. ``lpd_top_eco_final.png`` is ``eco/lpd_top/reports/6_final.png`` scaled to
1,000 pixels wide, with no pixel different, and ``lpd_top_final.png`` and ``lpd_partition_final.png``
are byte for byte the revision 1 pictures, which are also Release 1.3's.

Verdicts
--------

==============================================  ==========================================================
step                                            verdict
==============================================  ==========================================================
``signoff run`` partition                       SIGNOFF PASS, 29 passed
``signoff run`` top, revision 1                 SIGNOFF PASS, 30 passed
``signoff run`` top, revision 2 (ECO)           SIGNOFF PASS, 31 passed
``signoff run --release`` partition             SIGNOFF PASS, 30 passed
``signoff run --release`` top, revision 1       SIGNOFF PASS, 31 passed
``signoff run --release`` top, revision 2       SIGNOFF PASS, 32 passed
scan shift, partition and revision 2's top      PASS, 11 chains at the top
four-state simulation, revision 2's top         PASS, ``ID`` reads 0x4C50_4402
flat timing, revision 2                         PASS, both modes and corners
flat clock, revision 2                          PASS, both corners
utilization, partition and revision 2's top     PASS
idle power, revision 2                          PASS, 11.16 % of full load
TopMetal2 spacing, revision 2                   PASS
strict antenna deck, revision 2's top           PASS, 2 gates at 200.1, tolerated up to 220
pin sides, revision 2's top                     PASS, 404 ports on their edges and layers
correlation, partition (revision 1's build)     PASS, 98.8 %, no new failure
correlation, top (revision 1's build)           PASS, 99.8 %, no new failure
clock shift, top (revision 1's build)           PASS (a report)
integration figures, revision 2's top           PASS, 195 printed, none missing
``make signoff``                                18 passed, 0 failed
==============================================  ==========================================================

The correlation and the clock shift read revision 1's build, since the ECO has no estimate stage: its
rounds start from routed databases. They are revision 1's figures, and stand for revision 2 in that
sense only. Every figure below is the same in both runs, since the databases are.

First run
---------

The first run, of commit 6929e39 (08:47 to 11:40 for the build, at 8 threads), gave the same sign-off
verdicts, with and without ``--release``, and every own check passed but one. ``integration-figures``
ran on revision 2's top through ``build/eco/view``, a folder of links to the build with the ECO's top
and sign-off run in place of revision 1's. Six of its 195 figures were missing
(``build/checks/signoff.integration-figures.log`` of that run)::

    scan_chains              MISSING: cannot read build/eco/view/sim/scan_top.chains
    scan_longest_shift       MISSING: cannot read build/eco/view/sim/scan_top.chains
    scan_shift_top           MISSING: cannot read build/eco/view/sim/scan_top.log
    scan_partition_chains    MISSING: cannot read build/eco/view/sim/scan_partition.chains
    correlation_lpd_partition  MISSING: cannot read build/correlation/lpd_partition/correlation.txt or ...
    correlation_lpd_top      MISSING: cannot read build/correlation/lpd_top/correlation.txt or ...
    FAIL  integration figures: 6 missing (...), 178 printed

Both causes lay in ``make signoff``'s order, not in the layout. The view was linked at the end of the
build, before the scan simulations wrote ``build/sim``, so it had no link to that folder. The figures
step stood among the own checks, ahead of the correlation, whose reports it reads. Commit a7b4297 links
the view again in a step of its own, ``integration-figures-eco``, and runs it after every other check.
Run by hand on the first run's build, that step printed all 195 figures, and in this run it passed in
its place (``PASS  integration figures: 195 printed, none missing``, 37 s). The partition's stages of
the first run took 40 minutes, since a CI trial and a DRC run of another build ran beside them.

The frozen check
----------------

Sign-off's ``frozen`` check on revision 2 (7 of 7 items passed) starts from revision 1's final top
database and keeps the ports, pins, pin order, outline, clock tree and placement. Its figures and the
ECO's goals (``signoff/lpd_top_eco.toml``, 10 of 10 goal items passed):

==================  ==========  =====  ===========================================================
figure              revision 2  goal   what the goal allows for (the configuration's comment)
==================  ==========  =====  ===========================================================
cells added         1,187       1,500  522 copied cells, 536 input, far and fanout buffers, repair
cells removed       434         500    the old cones' 434 cells
cells resized       0           0      no start cell is resized
cells moved         0           0      no start cell moves
nets rerouted       2,706       4,500  new nets, start nets that gain a branch, nets moved beside
==================  ==========  =====  ===========================================================

``note: placement: frozen.except allows 434 changes``: the except list matches the old cones' cells in
the sequencer and the register file, which are the removed cells.

Layers
------

``make eco-layers`` (``flow/scripts/gds_layer_diff.py``) compared the top cell of revision 1's GDS with
revision 2's, both of this run's build, after the release runs (35 s). It gave the same lines on the
first run's GDS. 19 of the 38 drawn layers changed, and none
above Metal5:

=====================================  ============================================================
layers                                 what changed on them
=====================================  ============================================================
Activ, GatPoly, Cont, pSD, NWell,      1,183 logic cells added and 430 removed, 39 antenna diodes
Metal1, prBoundary                     added (no GatPoly), 4,149 fill cells added and 4,004 removed
Via1 to Via4, Metal2 to Metal5         routing: 10,467 / 10,243 / 4,846 / 3,953 shapes added and
                                       5,597 / 4,018 / 1,926 / 1,574 removed on Metal2 to Metal5,
                                       18,415 vias added and 8,038 removed
TEXT, Recog.diode                      the 39 diodes
TopVia1, TopMetal1, TopVia2,           unchanged
TopMetal2, SRAM, the pins and labels
of Metal2 to TopMetal2
=====================================  ============================================================

Counted by master and placement, 1,183 cells are new against sign-off's 1,187 added by name: four new
cells stand where a removed cell of the same master stood. The ECO changes the base layers, so it is
not metal-only. The top has no spare cells, and the copied cones hold the spacing multiplexer, since
its select is the slot choice that the change alters (plan, section Revision 2 by ECO). By our
estimate, not by a synthesis, the fallback alone is about 40 gates and the ``ID`` value two constant
inputs. With spare gates of those kinds placed near the sequencer, and the slot choice kept as a named
net, a metal-only change would have been possible in principle; this was not tried.

Revision 1 and revision 2
-------------------------

Sign-off's figures of this release, revision 1 and revision 2 side by side. Setup and hold are the worst
of every mode, read at the slow and the fast corner. The top's slack reads the partition through its
views, as sign-off does, and the flat rows link both netlists with their own extraction.

=============================================  ======================  ======================
item                                           revision 1              revision 2
=============================================  ======================  ======================
top setup, slow / fast (through the views)     +0.231 ns / +2.198 ns   +0.189 ns / +2.218 ns
top hold, slow / fast (through the views)      +0.224 ns / +0.060 ns   +0.183 ns / +0.053 ns
flat setup, func, slow / fast                  +0.231 ns / +2.202 ns   +0.189 ns / +2.219 ns
flat hold, func, slow / fast                   +0.168 ns / +0.055 ns   +0.168 ns / +0.055 ns
flat setup, shift, slow                        --                      +2.860 ns
flat ``clk`` skew, slow / fast                 0.488 / 0.232 ns        0.495 / 0.235 ns
flat ``axi_aclk`` skew, slow / fast            0.519 / 0.202 ns        0.521 / 0.204 ns
flat ``clk`` insertion, slow (derated)         4.157 (4.365) ns        4.183 (4.392) ns
SRAM clock lead, 18 macros, slow               0.303 to 0.433 ns       0.303 to 0.433 ns
IR drop, top (VDD)                             0.280 %                 0.286 %
workload power, top (typical)                  142.73 mW               142.78 mW
idle power                                     11.14 %                 11.16 %
top cells / cell area                          29,585 / 479,883 um2    30,377 / 489,492 um2
top utilization (sign-off)                     77.65 %                 77.77 %
top wire length / vias                         2,867,204 um / 201,793  3,076,282 um / 212,170
router violations, top final                   0                       0
strict antenna deck, worst metal ratio         none over 200           200.1 (2 gates)
=============================================  ======================  ======================

The sign-off rows of revision 1 are this release's sign-off of revision 1, and each equals Release 1.3's
where that record gives it (record ``release_1_3``). The flat rows and idle power of revision 1 are
Release 1.3's, since the release runs the own checks on revision 2 only. A dash is a figure that the
record did not give. The partition is the same in both revisions: setup +0.383 ns (slow) and
+1.845 ns (fast), hold +0.168 ns (slow) and +0.055 ns (fast), IR drop 0.041 %.

The worst setup path of revision 2 in flat timing, +0.189 ns, ends at ``u_sequencer/laser_spacing[13]``
(from ``u_sequencer/below[7]``), one of the registers whose cones the ECO replaced
(``eco/revision2_registers.txt``).

What was not done
-----------------

- ``make drc-extra-top`` (sign-off's DRC with the kit's extra rules) is outside ``make signoff``. Its
  steps (commit 1b0fb7b) ran by hand on the first run's revision 2 GDS once that run's sign-off runs had
  passed: ``PASS  drc  3 of 3 items passed, 2957 s``, 862 KLayout rules and no marker. They ran again
  by hand on this run's revision 2 GDS after the release runs and the CI trial, with nothing beside
  them: ``PASS  drc  3 of 3 items passed, 1913 s``, 862 rules, no marker. As in sign-off's own DRC, the
  partition and the kit's SRAM macros are black boxes there and density is not checked. A run on trial
  17's GDS, which has the same database, had been stopped after two hours at 33 GB of memory so that
  the first run kept its memory.
- ``make mutant-proofs`` was not run again in full. The frozen RTL is unchanged since Release 1.2.
  Revision 2's mutant draw leaves the same seven survivors as revision 1's, at the same lines, and only
  two proof jobs read a file that the patch changes (``lpd_top_sequencer.sv``). Those two ran on the
  patched copy (``tests/formal/mutant_proofs.py --rtl build/eco/src/rtl top22 top_sequencer_reset``,
  an option added after the first run's commit) with the results of revision 1:
  ``top_sequencer_reset`` proved in 1 s, and ``top22`` gave the same counterexample inside a core reset on ``schedule_read_data`` in
  310 s (record ``closure_mutant_proofs``, top 22).
- Only the default bench seed runs under sign-off. Seeds 2 to 201 on revision 1's RTL and 2 to 51 on
  revision 2's patched copy run in CI, on the RTL, not on the netlists.
- The own checks ran on revision 2's top only. Revision 1's own check figures are those of Release 1.3.
  This release's revision 1 databases equal the rebuild of Release 1.3 byte for byte, and its revision 1
  sign-off figures equal Release 1.3's.
