Runs
====

``runs.csv`` has one row for each run that decided something. Setup WNS and TNS are read at the slow
corner (1.08 V, 125 C) and hold WNS at the fast corner, all with the SDC's 5 % derates and uncertainty.
Rows of stage ``place`` have ideal clocks, and rows of stage ``cts`` the built tree with wires estimated
from the placement. Rows of stage ``grt`` read the global router's guides, and rows of stage ``route``
and ``final`` the routed wires extracted with the kit's OpenRCX rules; from the ``*_fitted_rc_*`` rows on,
the slow corner reads that extraction with its capacitance 12 % up, as sign-off does. Overflow is the global placer's
final figure in ``place`` and ``cts`` rows and the global router's total overflow in ``grt`` rows; an
empty field was not measured. DRC is the detailed router's own violation count at the end of the run;
the kit's KLayout decks run in sign-off (records ``partition_signoff`` and ``first_full_pass``). Area is standard-cell area without macros,
partitions and fill, and cells counts every placed instance except macros and fill. Figures that rest
on the partition's abstract (every top row) are estimates.

The rows ``*_rtl_update`` repeat both levels on the latest RTL with the flow unchanged. From
``partition_floorplan_depth6_proportional`` on, the partition is built at ``CANDIDATE_DEPTH`` 6 with
four macros. The records beside this file give the tool's lines, the diagnosis, the fix and the figures
before and after. ``lpd_partition_final.png`` and ``lpd_top_final.png`` show the routed final layout of each level
(``partition_fitted_rc_final`` and ``top_fitted_rc_final``). ``lpd_partition_place.png`` and
``lpd_top_place.png`` show the last placed runs before them (``place_read_registers_partition`` and
``place_read_registers_top``).

The rows ``partition_band_clock_*``, ``partition_fanout_split_*``, ``partition_supply_short_final``,
``top_channel_rows_*`` and ``top_second_pass_*`` are the second full pass (records ``closure_clock``,
``closure_slew``, ``closure_setup``, ``closure_scan_out`` and ``closure_tests``). Its DRC column for
``partition_supply_short_final`` is the router's own count, two shorts at the count macro's edge that
sign-off's checks did not find. Record ``closure_drc_shorts`` shows that they are real in the routed
database, removed by the final ECO round and stale in its report. ``lpd_partition_clock.png`` shows the
partition's clock nets on that final layout, and ``lpd_partition_final.png`` and ``lpd_top_final.png`` now
show the final layouts of this pass (``partition_supply_short_final`` and ``top_second_pass_final``).


The rows ``*_release_1_0_*`` are the release build, from a clean clone at commit 533c289 (record
``release_1_0``). The partition's rows repeat the second pass's (``partition_band_clock_place`` and
``partition_fanout_split_*``). The top's layout is the third top build's, with the clock balanced on the
extracted wires in each ECO round (record ``closure_clock``), and its final row carries that balance.
The router's DRC count of 2 on ``partition_release_1_0_final`` is the same two shorts at the count macro.

The rows ``*_release_1_1_*`` are Release 1.1 (record ``release_1_1``). Its partition is byte for byte the
one of Release 1.0, so the partition's rows repeat those of ``*_release_1_0_*``. The top has the east
partitions' scan pins on the east edge, the partition views with the derates on their checks, the ECO's
second slew repair and no Metal5 in global routing just above the partitions.

``lpd_top_final.png`` now shows the top of Release 1.1 (``top_release_1_1_final``), and
``lpd_top_small.png`` is the same picture scaled to 1,000 pixels wide for the README (``convert -resize
1000x``). The partition picture of both releases is byte for byte ``lpd_partition_final.png``.


The rows ``top_correlation_b_*`` and ``top_correlation_c_*`` are two of the three correlation attempts on
the build of Release 1.1 (record ``closure_correlation_top``): the clock on Metal4 and Metal5 with
resistance-aware layer assignment, and the same with the clock balanced on a trial global route at the
tree stage. Their partition is that of Release 1.1, and ``top_correlation_b_*`` starts at global routing
from the tree of Release 1.1. Neither layout was taken.

Release 1.2 (record ``release_1_2``) built every database byte for byte as Release 1.1 wherever compared,
so it has no rows of its own, and the pictures stand for it. The records ``closure_mutant_proofs`` and the
later sections of ``closure_tests`` cover the formal miters, the RTL assertions, the held-event check and
the model faults found at other bench seeds.

The rows ``partition_lef_rc_*`` and ``top_lef_rc_*`` are the trial builds of the fourth correlation attempt
(record ``closure_correlation_top``), and ``*_release_1_3_*`` are Release 1.3 (record ``release_1_3``).
From Release 1.3 on, ``lpd_partition_final.png`` and ``lpd_top_final.png`` are the final stage's pictures
of that build (``reports/6_final.png``), and ``lpd_partition_clock.png`` and ``lpd_top_clock.png`` its
clock nets (``flow/scripts/image_clock.tcl``, as ``make image-clock-partition`` and ``make
image-clock-top`` run it). ``lpd_top_small.png`` is ``lpd_top_final.png`` scaled to 1,000 pixels wide by
ImageMagick (``convert -resize 1000x``).

The rows ``top_eco_*`` are the ECO for revision 2 on the Release 1.3 build (record ``eco_revision2``).
Stage ``eco`` rows read a round's extraction, or the slack that its repair left, as the record says.
``lpd_top_eco_final.png`` is the final picture of trial 17, the committed ECO stage, scaled to 1,000 pixels wide
the same way.

The row ``top_release_1_4_eco_final`` is Release 1.4 (record ``release_1_4``), revision 2's final top.
Both runs of Release 1.4 (commits 6929e39 and 34c5a7f) built the same final databases. Revision 2's is
byte for byte that of ``top_eco_trial17_final``, and revision 1's are byte for byte those of the rebuild
of Release 1.3 that the ECO trials used, with final pictures byte for byte Release 1.3's, so the release
has no other rows and the pictures stand for it.

The rows ``*_release_1_5_*`` are Release 1.5 (record ``release_1_5``), both products from one clean
commit. The released block's final databases are byte for byte Release 1.4's, so its three rows repeat
the figures of Release 1.4 and its pictures stand. The rows ``*_depth4_release_1_5_final`` are the
derivative at depth 4, whose trials are in record ``depth4_build``. Its pictures are
``lpd_partition_depth4_final.png`` and ``lpd_top_depth4_final.png`` (the final stage's pictures,
byte for byte those of the release) and ``lpd_partition_depth4_clock.png`` and
``lpd_top_depth4_clock.png`` (its clock nets). Area and cells in these five rows are sign-off's figures
(``cell_area_um2`` and ``placed_cells``).

The rows ``*_revision3_*`` are revision 3, both products built whole from its RTL (record
``revision3``). ``top_revision3_grt_band30`` is the released top's first global route with the
no-Metal5 band 30 um high, which ended with 40 gcell overflows; its log was overwritten by the run with
the 12 um band, so the row holds the overflow alone. Area and cells of the final rows are sign-off's
figures. The rows ``*_revision3_diodes_*`` are both tops built again from global routing at commit
192a441, with each partition input's diode in the rows at its pin, and their final rows are sign-off's
figures of that commit's ``make signoff``. ``lpd_top_final.png``, ``lpd_top_depth4_final.png``,
``lpd_top_clock.png`` and ``lpd_top_depth4_clock.png`` show those tops (their ``6_final.png`` and
``6_final_clock.png``), and ``lpd_top_small.png`` is ``lpd_top_final.png`` scaled to 1,000 pixels wide
by ImageMagick's ``convert -resize 1000x``. The partitions' pictures are byte for
byte those of this build's ``6_final.png``, so they stand.
