ECO: revision 2 on the released top
===================================

Revision 2 (fallback to the first enabled slot, ``ID`` 0x4C50_4402) is made by ``make eco-top`` on the
final database of Release 1.3's top, as the plan describes (section Revision 2 by ECO). We developed the
stage on the Release 1.3 build itself, and later on a rebuild of that release from its commit. These
are the trials that decided its form. Release 1.4 (record ``release_1_4``) built trial 17's database
again, byte for byte, from a clean clone.

Cone copy
---------

The patched copy synthesizes to the same modules as the frozen RTL except three. The sequencer grows
from 1,019 to 1,072 cells and the register file shrinks by one. The summary unit, whose RTL is unchanged,
also comes out different in structure (1,665 against 1,712 cells). Yosys numbers its internal names in
the order it meets them, so the longer sequencer shifts the order of later passes. A structural
comparison of the two netlists therefore cannot find the changed registers, and only 77 of the 819 cells
in the copied cones have a structurally equal net in the frozen netlist. We name the changed registers
from the RTL difference instead (``eco/revision2_registers.txt``), and sign-off's equivalence check
against the reference netlist catches one left out.

``flow/scripts/eco_cones.py`` reads the reference netlist, flattened by Yosys with ``/`` between levels as
the database names its instances, and writes the cones of the 29 listed registers::

    eco_cones.py: 29 registers, 819 cells, 819 nets, 278 leaves, 0 constants

The database escapes brackets in hierarchical instance names (``u_sequencer/laser_index\[0\]$_DFFE_PN0P_``),
and the first trial stopped with ``cone input u_sequencer/laser_index[0]$_DFFE_PN0P_/Q is not in the start
database`` until the script wrote them so. The RTL name ``open_first`` is not in the netlist, since
synthesis keeps that register as ``applied_index``. ``make eco-cones-bad`` shows the script stopping on
that name, and CI runs it.

Functional cut
--------------

Whole cones copy more than the change needs: trials 1 to 8 below copied all 819 cells, among them the
copied reset terms (``u_reset/eco1_*``) that broke the slew limit. Since gate names differ between the
netlists, ``eco_cones.py`` now compares them by function (``make eco-top``, stage ``eco-cut``). The frozen
top's final netlist (``6_final.v``) and the reference netlist are simulated on 65,536 random patterns at
the 278 inputs of the full cones, in 64 segments in which each register word sets its bits with a
probability drawn from 1/256 to 255/256. A cone net whose patterns equal a start net's is proposed as a
cut, and z3 proves or refutes each proposal on the two cones::

    eco_cones.py: 4805 start net bits simulated, 533 of 1097 cone nets matched by patterns, 516 proved equal, 17 refuted, 0 undecided; 0 registers unchanged
    eco_cones.py: 29 registers, 522 cells, 522 nets, 293 leaves, 0 constants

The 17 refuted proposals show that patterns alone would have cut wrongly. A first draw with one
probability for all inputs in a segment proposed the data inputs of 9 of the 15 ``laser_spacing``
registers as unchanged, since a shot timer at zero and random slot enables never met in one pattern; z3
refutes the old against the new data input of ``laser_spacing[0]``. The copy that remains is mostly the
spacing multiplexer, whose select is the changed slot choice (120 of its inputs are ``u_control/spacing``
bits). No ``u_reset`` cell is copied any more.

Trials
------

Trials 1 to 8 copied the same 819 cells and swept the same 470 cells of the old cones.

1. The sweep crashed (signal 11) on a net that it had already destroyed, reached a second time through
   another input. It now keeps the nets it has swept.
2. Timing repair with every start cell and net kept (``set_dont_touch``) stopped at once on a start net
   that a cone reads::

       [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_sequencer/_0960_/A' is dont_touch. Cannot insert a buffer.
       [ERROR RSZ-3006] Failed to insert buffer before loads for net u_sequencer/entry\[8\]

   With those nets kept as well, repair passed, and antenna repair then stopped on a kept net
   (``ODB-0373``). The ECO now releases every net and cell before the antenna rounds, and the supply
   nets are never kept.
3. New cells at the mean of the cells they connect to, repaired before legalization on no wire
   parasitics. The first round routed clean, and the second round's extraction gave a setup slack of
   -5.154 ns at ``u_sequencer/laser_spacing[10]``. The cone's chain of multiplexer gates was spread in
   steps of about 100 um over the 1,000 um from the spacing registers to the laser port register, and an
   ``sg13g2_o21ai_1`` drove 0.214 pF with a 3.17 ns slew. The frozen top had a slack of +1.748 ns on this
   register, with the same gates in a cluster and two placement buffers on the long run.
4. Each cone input through its own buffer at its driver, and repair on placement estimates, still before
   legalization. The estimate gave +0.008 ns after repair and the extraction -2.445 ns, and the second
   round's repair left -0.533 ns on 15 ``laser_spacing`` registers. Legalization had moved the cells away
   from the places that repair had timed, and the chain still crossed from x 2,684 to 3,744 um in nine
   gates.
5. Cells at the mean place of the registers they feed, legalized before repair. Before repair the
   estimate gave -0.140 ns, and after it +0.283 ns. Global routing then crashed twice in the same place::

       Signal 11 received
        2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
        3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

   The edits and the first legalization now end one incremental routing session, and the repairs run in
   a second one.
6. The same placement with the split sessions. Legalization moved no cell over 43 um, so each cone sat
   in a dense cluster by its registers, and detailed routing still had 1,245 violations after its fifth
   iteration (10,569 after the first), at about seven minutes an iteration. We stopped it.
7. Global placement of the new cells alone (``global_placement -skip_initial_place -density 0.75``),
   with every start cell locked, from the places of trial 5. Before repair the estimate gave -1.169 ns,
   and after it +0.283 ns at an endpoint that the ECO does not touch (a merge queue register, which
   estimates read worse than extraction). Detailed routing went from 8,068 violations to none in 17
   iterations, and the first round took 46 minutes. Its extraction gave -0.453 ns, and the second
   round's repair +0.142 ns.
8. The second round routed every net of the first round's cells again (1,557 nets), as the stage
   then marked every cell that was not a start cell as new. It now routes only the nets of cells that
   are new, resized or moved in that round (328 nets), and keeps a margin of 0.15 ns. Its result,
   which the next section gives, missed setup by 0.302 ns and broke the slew and fanout limits.

The next trials ran on a rebuild of Release 1.3 from its commit, at 8 threads for the frozen stages, with
the functional cut (522 cells copied, 293 inputs, 434 old cells swept). Three start nets went over the
fanout limit with their input buffer (``below[0]``, ``below[6]``, ``entry[20]``), and each now hands the
buffer and its old load with the most setup slack to a second buffer; in all three that load was a scan
data input. Both rounds now repair to a setup margin of 0.5 ns.

9. The cut with the placement of trial 8, at 6 threads. Before repair the changed registers read
   -17.201 ns on placement estimates, and after it -5.885 ns with 418 buffers inserted: the spacing
   multiplexer sat by the laser port register while its 120 inputs came from the spacing copy 1 mm
   west, each through one small buffer. We stopped it before routing.
10. Each input buffer more than 200 um from the cells it drives gets a second buffer at their mean
    place (240 of 293), and global placement kept every buffer where it was put, at 8 threads. Before
    repair the changed registers read better than the block's worst slack of +0.283 ns, which sits on a
    merge queue register that estimates read worse than extraction. But the second buffers of the
    spacing inputs stood locked on a few points, and legalization around them moved a cell 289 um.
    Detailed routing went from 9,489 violations to one in 10 iterations, held one for eight more, and
    took 36 minutes; three antenna rounds followed, each with a routing pass of its own (39, 3 and 1
    nets). We stopped it after the first round, in favour of trial 11.
11. The second buffers placed by global placement with the cone's cells, only the input buffers and
    the fanout buffers locked, at 6 threads beside trial 10. Before repair the changed registers read
    -1.386 ns at ``laser_spacing[9]``, after it +0.441 ns (46 cells resized and 66 buffers inserted by
    the slew and fanout repair, 90 resized, 13 buffers inserted and 31 pin swaps by the setup repair).
    Legalization moved no cell over 26 um, detailed routing went from 8,142 violations to none in five
    iterations (10 minutes), and two antenna rounds (16 nets with 33 diodes, then 1 net with 2) left
    no violation. The round added 1,138 cells and took 31 minutes. Its extraction, though, read
    -1.138 ns at ``laser_spacing[9]``, and the second round's repair reached only -0.776 ns. The
    report of that path shows why. Global placement had drawn the second buffers of the spacing
    inputs back toward their drivers, one to 2,398 um against its driver's 2,400, and the multiplexer
    chain with them. Its last six gates stood at x 2,614, 2,881, 2,997, 3,137, 3,382 and 3,654 um on the
    way to the register at 3,747 um, and an ``sg13g2_nand3_1`` drove 0.047 pF with a slew of 0.705 ns
    and a delay of 0.825 ns. The second round was cut off before routing.
12. Trial 10 with the buffers legalized before global placement, so that none is pushed far. The
    cones' cells then found the sites by their registers taken and spread further: global placement
    lengthened the block's wire by 3.3%, the changed registers read -17.698 ns before repair and
    -5.886 ns after it, and the last legalization still moved a cell 291 um. We stopped it.
13. Trial 10 again at 8 threads, with the stage as committed, whose second round now repairs setup
    only where the first round's extraction misses, and slew and load to a margin of 10% in place of
    40% and 20%, since every change there costs another routing pass. The first round reproduced
    trial 10 exactly (1,156 cells, the same 289 um move, the same routing). Before repair the changed
    registers read +0.902 ns on placement estimates, and after it +0.535 ns. Detailed routing and three
    antenna rounds (39, 3 and 1 nets) ended with no violation after 119 minutes, and the stage then
    stopped::

        Error: eco_function.tcl, 495 invalid command name "build/eco/lpd_top/reports/6_1_eco_eco_antennas.rpt]"

    We had changed the second round's part of the script while this round ran, and OpenROAD reads its
    script as it goes, so the end of the script was read from the new text at the old offset. A
    running stage's script must not be edited. The database, DEF and netlist had been written four
    seconds after the last antenna check, before the error, so we ran the rest of the ECO on a copy of
    that build. Its extraction read -0.422 ns at ``laser_index[1]``, with 58 endpoints
    under the 0.5 ns margin, against +0.535 ns on placement estimates. The path from ``below[5]``
    shows where the estimate was light: the input buffer ``eco1_input87`` (``sg13g2_buf_2``) drives
    0.140 pF with a slew of 0.451 ns, and the select fan-out tree of the spacing multiplexer has three
    more nets over 0.12 pF. Over the 1,156 nets driven by new cells, the extracted wire load was 1.30
    times the placement estimate in sum (median 1.36, upper quartile 1.53). The flow's wire RC was
    fitted to the flow's own routing, and nets routed later into the finished block take detours.

    The second round then stopped in its first setup repair::

        [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_sequencer/_1039_/Y' and net 'u_sequencer/_0521_' at grid (3236400, 1875600): found route to 1 pins, expected 3

    On a routed design ``repair_timing`` sets the parasitics source to detailed routing and builds the
    trees of the nets it buffers from their global routes, and the first round's guides of this start
    net, which gained an input buffer, do not reach all of its pins. The second round now reads the
    extraction for every net, estimates the nets it changes from placement, and keeps repair_timing
    on that source. It then resized 15 cells and inserted none, its estimates read +0.514 ns, and it
    routed 58 nets again. Detailed routing went from 2,221 violations to none in 120 minutes, at 6
    threads beside two other trials, most of it in single-threaded passes over a few dozen violations
    by the laser port register. The final extraction reads +0.222 ns of setup slack at the slow corner
    and +0.046 ns of hold slack at the fast corner. The next section gives its sign-off.
14. Diodes on the global routes before detailed routing, as the frozen flow places them
    (``repair_antennas -iterations 5 -ratio_margin 30`` after the incremental global route), on trial
    13's stage. Global routing found 22 antenna violations and ``repair_antennas`` placed 35 diodes,
    warning that it should run one iteration only when the routing source is detailed routing; the
    legalization of the diodes moved two cells. Detailed routing then stopped in its first iteration::

        [ERROR DRT-1231] Pin u_regfile/_2185_/A1 does not have access point

    The antenna rounds stay after detailed routing.
15. Trial 13's stage with wire estimates at 1.3 times the fitted resistance and capacitance per
    micron, the ratio that trial 13's extraction gave, at 8 threads. Before repair the
    changed registers read +0.125 ns (trial 13: +0.902 ns), and after it +0.517 ns. The repair did more
    on the longer estimates (126 buffers and 152 cells resized for slew and fanout, against 96 and 60),
    1,185 cells were added, and the spacing multiplexer's rows grew denser. Detailed routing and the
    first antenna round (41 nets, 75 diodes) were still in their single-threaded passes after three
    hours, and we stopped it.
16. Trial 15 with a free site kept on either side of every new cell and a global placement density of
    0.6 in place of 0.75, at 6 threads. Trial 13's first round had filled the four rows of 40 um bins
    by the laser port register (x 3,640 to 3,760 um, y 1,600 to 1,680 um) to 0.80 to 0.85 of their area
    with about 500 new cells, while the bins just north of them stood at 0.3. The first legalization now
    moved no cell over 35 um, the second 382 um. The changed registers read -0.268 ns before repair and
    +0.522 ns after it, with 1,187 cells added. Detailed routing went from 9,650 violations to none in
    13 iterations, and two antenna rounds (23 nets with 37 diodes, then 2 with 2) left none, in 88
    minutes for the round. The stage then stopped at the fill::

        [WARNING DPL-0011] Padding check failed (8).
        [ERROR DPL-0033] detailed placement checks failed.

    Five second buffers, which stood locked through global placement, and three cone cells sat
    without their free sites. The padding now ends before the fill.
17. Trial 16 again at 8 threads, with the stage as committed. The first round repeated trial 16's
    placement, repair and routing exactly (28 routing iterations, the same antenna rounds) and took
    68 minutes. Its extraction reads +0.189 ns at ``laser_spacing[13]`` for the changed registers and
    the block, and +0.053 ns of hold slack, so the second round found nothing to repair, changed no
    cell and skipped routing (1.2 minutes). Extraction, GDS and picture took another minute. The
    whole ECO thus ran in 72 minutes, against about four hours for trial 13.

Sign-off of trial 13
--------------------

``signoff run signoff/lpd_top_eco.toml`` on the copy of trial 13's build (with the pending rows
of trial 8 still in place) passes 26 checks, among them equivalence, the bench and gate-level runs, DRC,
routing, antennas, IR drop and coverage. Its failures are of the set-up, not of the layout::

    FAIL  electrical   19 of 20 items passed, 119 s
            fail pending/*: nothing fails under the pending row lpd_top-eco:electrical: remove the row
    FAIL  slack        39 of 40 items passed, 120 s
            fail pending/*: nothing fails under the pending row lpd_top-eco:slack: remove the row
    FAIL  frozen       6 of 7 items passed, 215 s
            fail listed: 1 frozen.except names that match no change: u_regfile.hold*
    ERROR lvs          12 of 13 items passed, 849 s
            error inside/lpd_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
            fail lpd_partition: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lpd_top-eco: run once with --record, and commit it

The copy of the build had no partition sign-off run beside it, which ``lvs`` and ``levels`` read, and
``make signoff`` runs the partition's first. The cut no longer removes a hold buffer of the register
file, so that name left the ``[frozen]`` except list, and the three pending rows of trial 8 were removed.
With both changes, ``--only frozen,slack,electrical`` passes all three on the same build. The frozen
check's figures are within the goals:

=================  =======  ==============
figure             ECO      goal
=================  =======  ==============
cells added        1,156    at most 1,500
cells removed      434      at most 500
cells resized      0        0
cells moved        0        0
nets rerouted      2,712    at most 4,500
=================  =======  ==============

Before and after, from sign-off's figures (revision 1: the frozen top's run on the rebuild of Release
1.3, which gives the same figures as the release):

================================  ===============  ===============
figure                            revision 1       revision 2
================================  ===============  ===============
setup slack, func, slow           +0.231 ns        +0.222 ns
setup slack, func, fast           +2.198 ns        +2.214 ns
hold slack, func, slow            +0.224 ns        +0.179 ns
hold slack, func, fast            +0.060 ns        +0.043 ns
cell area                         479,883 um2      488,304 um2
placed cells                      29,585           30,377
wire length                       2,867,204 um     3,068,210 um
clock skew (sign-off's figure)    0.519 ns         0.521 ns
IR drop                           0.280 %          0.281 %
================================  ===============  ===============

The power figure of this run (20.2 mW) leaves out the partitions, whose power sign-off takes from the
partition's own run, missing in the copy. The own checks of ``make signoff`` on the ECO's top, with the
ECO's folders (``SIGNOFF_ECO_VARS``): ``scan-sim-top`` (11 chains), ``xprop-top``, ``flat-timing``,
``flat-clock``, ``util-top``, ``power-idle`` (11.16 % of full load), ``tm2-spacing``, ``antenna-strict``
(no metal ratio over 200) and ``pin-sides-top`` pass. ``integration-figures`` was not run on it, since
it reads the ECO's sign-off run from its own folder, and the partition's own checks were not run again.

Sign-off of trial 17
--------------------

Trial 17 is the committed stage. ``signoff run signoff/lpd_top_eco.toml`` on the copy of its build, with
the committed configuration and no pending list, passes 29 checks and fails three, for the same reasons
of set-up as trial 13's run::

    PASS  electrical   19 of 19 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  slack        39 of 39 items passed, 104 s
    PASS  frozen       7 of 7 items passed, 189 s
    ERROR lvs          12 of 13 items passed, 689 s
            error inside/lpd_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    PASS  drc          3 of 3 items passed, 2254 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lpd_partition: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lpd_top-eco: run once with --record, and commit it

=================  =======  ==============
figure             ECO      goal
=================  =======  ==============
cells added        1,187    at most 1,500
cells removed      434      at most 500
cells resized      0        0
cells moved        0        0
nets rerouted      2,706    at most 4,500
=================  =======  ==============

================================  ===============  ===============
figure                            revision 1       revision 2
================================  ===============  ===============
setup slack, func, slow           +0.231 ns        +0.189 ns
setup slack, func, fast           +2.198 ns        +2.218 ns
hold slack, func, slow            +0.224 ns        +0.183 ns
hold slack, func, fast            +0.060 ns        +0.053 ns
cell area                         479,883 um2      489,492 um2
placed cells                      29,585           30,377
wire length                       2,867,204 um     3,076,282 um
clock skew (sign-off's figure)    0.519 ns         0.521 ns
IR drop                           0.280 %          0.286 %
================================  ===============  ===============

The own checks on its top, run as for trial 13, pass: ``scan-sim-top``, ``xprop-top``, ``flat-timing``,
``flat-clock``, ``util-top``, ``power-idle``, ``tm2-spacing``, ``antenna-strict`` and ``pin-sides-top``.
``integration-figures`` and the partition's checks were not run. The picture of its final layout is
``lpd_top_eco_final.png``.

Result of the record ECO (trial 8)
----------------------------------

``make eco-top NUM_CORES=8`` on the Release 1.3 build, with the stage of trial 8, took
46 minutes for the first round and 75 for the second, almost all of it detailed routing. The first
round's routing went from 8,068 violations to none in 17 iterations, and the second round's from 8,120
in 21 iterations, although it routed only 328 nets again. The GDS and picture followed in a minute.

``signoff run signoff/lpd_top_eco.toml --record`` on that build gives SIGNOFF FAIL with 29 checks passed
and two failed::

    FAIL  electrical   9 of 19 items passed, 78 s
            fail slew/func/slow_1p08V_125C: 14 pins over; worst u_reset/eco1__13_/A 1.954 ns (at most 0.75), u_reset/eco1__08_/Y 1.953 ns (at most 0.75)
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst u_sequencer/below[0]$_DFFE_PN0P_/Q 9 (at most 8), u_sequencer/below[6]$_DFFE_PN0P_/Q 9 (at most 8)
    FAIL  slack        38 of 39 items passed, 80 s
            fail setup/func/slow_1p08V_125C: -0.30185 ns (at least 0), u_sequencer/entry[1]$_DFFE_PP_/Q to u_sequencer/laser_spacing[9]$_DFFE_PN0P_/D; 10 of 7573 endpoints miss, by 1.491 ns in all
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  frozen       7 of 7 items passed, 141 s
            note: placement: frozen.except allows 470 changes
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL lpd_top-eco (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, faults, record

The equivalence check proves the ECO's netlist equal to the reference netlist of revision 2, and the
bench, gate-level runs, DRC and LVS pass on it. The frozen check gives these figures, within the goals:

=================  =======  ====
figure             ECO      goal
=================  =======  ====
cells added        1,279    at most 1,500
cells removed      470      at most 500
cells resized      0        0
cells moved        0        0
nets rerouted      3,988    at most 4,500
=================  =======  ====

Before and after, both from sign-off's own figures (frozen top: the Release 1.3 run):

================================  ===============  ===============
figure                            revision 1       revision 2 (ECO)
================================  ===============  ===============
setup slack, func, slow           +0.231 ns        -0.302 ns
setup slack, func, fast           +2.198 ns        +2.205 ns
hold slack, func, slow            +0.224 ns        +0.276 ns
hold slack, func, fast            +0.060 ns        +0.073 ns
power, workload                   142.73 mW        142.77 mW
cell area                         479,883 um2      489,558 um2
placed cells                      29,585           30,443
wire length                       2,867,204 um     2,974,617 um
clock skew (sign-off's figure)    0.519 ns         0.527 ns
IR drop                           0.280 %          0.282 %
================================  ===============  ===============

The own checks on the ECO's top (the steps of ``make signoff`` with the ECO's folders, run one by one
on this build): ``scan-sim-top``, ``xprop-top`` (``ID read 0x4c504402``), ``flat-clock``, ``util-top``,
``power-idle`` and ``tm2-spacing`` pass; ``flat-timing`` fails on the same ten registers (setup
-0.302 ns, func, slow; hold and shift met). ``antenna-strict`` (no metal ratio over 200), ``pin-sides-top`` and ``integration-figures`` (195 figures, among them the ECO's sign-off verdict and revision 1's correlation) pass as well. The integration figures first missed five figures, since they looked for the top's sign-off report and correlation beside the ECO's database; they now read the ECO's sign-off run through ``make eco-view`` and the frozen build's correlation (``FIGURES_CORRELATION_BUILD``). ``make handoff`` built the ECO top's views, and
their read-back passed. The patched four-state test fails on revision 1's synthesized netlist (``FAIL
ID read 0x4c504401 response 00, expected 0x4c504402 OKAY``) and passes on revision 2's.

The picture of this ECO's final layout was ``lpd_top_eco_final.png`` (``make eco-top``, ``image-eco``), which
now shows trial 17.

Both misses come from the ECO's placement, and both stand in ``signoff/pending``:

- The ten ``laser_spacing`` registers are fed by the copied spacing select. Global placement spread its
  last gates along the 1 mm from the spacing registers to the laser port register, with a gate about
  every 100 to 300 um, and the second round's repair, timed at +0.142 ns on the first round's
  extraction, did not hold after the nets were routed again.
- The copied reset terms (``u_reset/eco1_*``) feed registers at both ends of the strip, so they were
  placed 1.3 mm apart on one input buffer's net. Three start registers that already drove eight loads
  drive a ninth, their input buffer, and repair cannot touch a start net.

Trials 9 to 13 above took up the fixes for both misses: input buffers held at their drivers, start nets
at the fanout limit relieved by a further buffer, the multiplexer kept by the laser port register with
one buffered net for each far input, and no reset term copied.

State
-----

Trial 17, the committed stage, became Release 1.4 (record ``release_1_4``). Two runs of
``make signoff``, of commits 6929e39 and 34c5a7f, each built its final top database again byte for
byte, in 70 and 46 minutes of ECO stages, and every sign-off run passed in both, with and without
``--release``. The first run took 173 minutes of stages and 84 of checks, the second 130 and 70,
against the three and a half hours in all that this record had expected. The first run's stages shared
the machine with other work.

Not done
--------

- The frozen flow's clock balance (``clock_balance_top.tcl``) is not run, since the ``[frozen]`` table
  keeps the clock tree and the change adds no register.
- The functional cut matches a cone net only to a start net of the same polarity. A net equal to the
  complement of a start net is copied, although an inverter would serve.
