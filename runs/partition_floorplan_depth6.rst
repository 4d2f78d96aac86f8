Partition floorplan for four macros
===================================

At ``CANDIDATE_DEPTH`` 6 the partition holds three candidate macros (``u_candidates/g_macro[0..2]``) and
the count macro (``u_counts``), all ``RM_IHPSG13_2P_256x32_c2_bm_bist`` of 702.83 x 136.97 um with every
signal pin on one long edge. ``flow/scripts/floorplan_partition.tcl`` finds them by name pattern, sizes
the core from the synthesized area and places them against the west edge, from the south:

=======================  ===========  ============  =========================================
macro                    orientation  origin (um)   pins face
=======================  ===========  ============  =========================================
candidate macro 1        MX           7.68, 7.56    north, into the candidate band
candidate macro 0        R0           7.68, 491.40  south, into the candidate band
candidate macro 2        MX           7.68, 638.82  north, into the count and event band
count macro              R0           7.68, 1304.10 south, into the count and event band
=======================  ===========  ============  =========================================

Candidate macros 0 and 2 stand back to back with a 10.4 um seam under a soft blockage. The bypass and
the rewrite join all three candidate macros in one cycle, so macro 2 sits directly behind macro 0, and
its read data leaves its read register and runs down the 268 um column east of the macros to the
candidate band. The SRAMs block Metal1 to Metal4 and Metal5 runs east to west on this kit, so that
column carries every vertical net. Rows are cut 10 um around each macro.

Sizes
-----

=================================  ==================
item                               value
=================================  ==================
die                                986.40 x 1470.42 um (1.491)
core                               971.04 x 1455.30 um (1.499)
core area                          1,413,155 um2
macro area                         385,067 um2 (4 macros)
cells after synthesis              252,013 um2 (ABC buffers removed)
planned cells                      350,229 um2 (scan 39,844, then x 1.20)
planned utilization                52.0 %
placed utilization                 51.2 % (338,090 um2 of cells)
utilization after the tree         52.6 % (358,794 um2, see the clock tree record)
candidate band                     346.87 um
count and event band               528.31 um
north strip                        21.79 um
column east of the macros          268.21 um
=================================  ==================

These replace the plan's first estimate (890 x 1,340 um core, three macros, 187 um column).

Band heights
------------

The first version shared the height left by the macros between the three bands in proportion to the
logic of their units. That gave a candidate band of 543 um, and the placer left its southern half and
the column beside macro 1 empty, because the comparator (``u_window``, 8,100 cells) went up into the
count and event band, pulled by its bounds registers, which come from the north pins, and by the
classifier. The
candidate band is now sized for 60 % local density of its units, as the previous floorplan did, and the
count and event band takes the rest. Macro 1 then sits 200 um closer to the bypass.

=====================  ============  ============
                       proportional  60 % band
=====================  ============  ============
candidate band (um)    543.43        346.87
count band (um)        320.41        528.31
setup WNS, slow (ns)   0.952         0.974
hold WNS, fast (ns)    -0.186        -0.190
cells                  21,887        21,861
=====================  ============  ============

In the placed partition the candidate band holds the issue logic, the candidate store and its read
registers, and about 400 of the comparator's cells. The comparator, classifier, counts, events and
spacing queue share the band above macro 2 and the column beside it.

Pins on tracks
--------------

The earlier floorplan placed its macros with ``place_macro`` alone and reported::

    [WARNING MPL-0002] Could not align all pins of the macro u_candidates/g_macro\[0\].u_sram/u_macro to the track-grid. 9 out of 368 pins were aligned.

The macro's Metal2 pins stand mostly 0.51 um apart (the macro's own grid) and the Metal2 tracks 0.48 um
apart (the site pitch). Over every origin offset on the 5 nm grid, at most 9 of the 372 Metal2 pin
centres fall on a track, so no placement does better. The macros are now placed with ``-exact`` at the
core's west edge on the site grid, and the router must reach the pins off the track grid. That is not
checked until routing.

Not checked here: routing, pin access on the macros and congestion in the column. The target check
(``make targets``) still plans a stack of three macros, so it fails ``macro_count`` and the orientation
of the count macro on this floorplan.
