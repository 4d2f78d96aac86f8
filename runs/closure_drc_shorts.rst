Closure: router shorts at the count macro
=========================================

Since the second full pass the partition's detailed router has ended with two shorts to VSS at the count
macro's north edge, while sign-off's routing, DRC and LVS checks pass. We read the shapes behind the
markers in the Release 1.2 build (databases byte for byte those of Release 1.1) to find out which of the
two is right. The release's layout has no short. The router's final report names shapes that are not in
the database it wrote. The earlier databases of the same build do carry a real short, which the final ECO
round removed.

Tool lines
----------

``build/lpd_partition/reports/6_final_drc.rpt``, which also stands in the final database as its ``DRC``
marker category::

    violation type: Short
        srcs: net:net8981 net:VSS
        bbox = (534.8800, 1463.7500) - (535.0800, 1464.2200) on Layer Metal5
    violation type: Short
        srcs: net:net8981 net:VSS
        bbox = (534.8350, 1464.0200) - (535.1250, 1464.2200) on Layer Metal5

The supply-short repair of the final ECO round (``flow/scripts/eco.tcl``, ``6_2_eco.log``)::

    ECO: 2 supply shorts on 1 nets, routed again with 1.0 um blocked
    ECO: 2 supply shorts on 1 nets, routed again with 5.0 um blocked
    ECO: 2 supply shorts on 1 nets, routed again with 20.0 um blocked
    ECO: supply shorts left 2

Sign-off of the same build (``signoff run --release``, partition)::

    PASS  routing      6 of 6 items passed, 112 s
    PASS  lvs          10 of 10 items passed, 182 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 185 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

Location
--------

``net8981`` is the input path of ``access_data[1]``, from pin X of the input buffer ``input8981`` (placed
at 826.56 1417.50) to pin A1 of the mux ``u_ports/_097_`` (placed at 603.36 1474.20). Both cells lie
outside the count macro (``u_counts/u_sram/u_macro``, R0, 7.68 1326.78 to 710.51 1463.75 um). Along that
macro's north edge:

- the SRAM's LEF fills Metal4 up to the edge with its ``VSS!`` stripes (4.42 um wide, one every 17.68 um),
  its ``VDD!`` stripes and obstructions, leaving gaps of 0.26 um that no wire fits, and has nothing on
  Metal5;
- a VSS strap of the ``straps`` grid lies on Metal5 at 16.08 1463.75 to 976.88 1465.75 um, flush with the
  edge. No other SRAM edge has a strap closer than 0.89 um outside it (the south edge of candidate
  macro 2).

A net on Metal5 over the macro below that strap therefore cannot turn north. Metal4 under it is the
SRAM's, and the strap blocks every via site on Metal5 north of the edge up to 1465.75 um. The last Metal5
track below the strap is at y = 1463.28 um, and a Via4 there puts its Metal4 pad (1463.135 to 1463.425)
inside the macro.

Shapes
------

We listed every wire, via, special wire, pin and obstruction around each marker with odb queries in
OpenROAD, and tested each shape of ``net8981`` against every other shape on its layer. The macro's own
GDS and the partition's GDS were read with KLayout.

=============  ============================================  ================================================
database       router's final markers (net8981 to VSS)       shapes of net8981 that touch VSS
=============  ============================================  ================================================
5_route.odb    Metal5 at x 555.40 to 555.60,                 Via4 at (624.00, 1463.28) and the Metal4 wire
               Metal4 at x 588.38 to 588.58,                 623.90 1463.18 to 624.10 1468.84, on the
               Metal4 at x 623.90 to 624.10                  ``VSS!`` stripe at x 620.385 to 624.805
6_1_eco.odb    Metal5 at x 601.00 to 601.20,                 Via4 at (588.00, 1463.28) and the Metal4 wire
               Metal4 at x 587.90 to 588.10                  587.90 1463.18 to 588.10 1464.22, on the
                                                             ``VSS!`` stripe at x 585.025 to 589.445
6_final.odb    Metal5 at x 534.88 to 535.08                  none
=============  ============================================  ================================================

In 5_route.odb and 6_1_eco.odb only one pair of markers matches a shape. The other markers, and both
markers of 6_final.odb, lie where the database has no shape of ``net8981``. At the final markers it has
only the VSS strap on Metal5 and the SRAM's ``VSS!`` stripe on Metal4 (531.985 to 536.405), and the
nearest shape of the net is over 70 um east. A sweep of every signal wire and via on Metal3 and Metal4 found
two inside an SRAM outline in each of the two earlier databases, the ones above, and none in 6_final.odb.

The SRAM's GDS agrees with its LEF where the shorts fall. At each stripe named above (and at the one under
the final markers) the GDS has one Metal4 polygon equal to the LEF rectangle, 0 to 136.97 um high, with a
``VSS!`` label, and the cell has no Metal5 or Via4 at all. The abstract is therefore not the cause.

In 6_final.gds the window of the final markers holds only the strap and the SRAM's Metal4. We traced
``net8981`` through Metal1 to Metal5 from its Metal5 wire at (780.00, 1422.12). The trace reached the net's
two cell pins and not the strap. With a 0.2 um Metal5 stub added from the net's wire into the strap, the
same trace reached it.

Diagnosis
---------

- The short in 5_route.odb and 6_1_eco.odb is real. The detailed router took ``net8981`` west on Metal5
  under the flush strap and dropped it to Metal4 inside the SRAM, onto a ``VSS!`` stripe. The router's
  snapshots every fifth iteration show it moving that Via4 along the edge, from x 656 to 561 um, onto
  ``VSS!`` and ``VDD!`` stripes. It never found a legal exit. The guides stored in the databases give the
  net Metal5 in the gcell row from 1461.6 to 1468.8 um, which the strap splits in two, and its turn to
  Metal4 in the gcell at x 662.4 to 669.6 um, over the macro's edge.
- The supply-short repair of the final ECO round removed it. In 6_final.odb the net turns down to Metal4
  at x = 712.80 um, 2.3 um east of the macro, and crosses the strap on Metal4.
- The two markers left in the final report are stale. They name shapes that the router did not write to
  the database. The repair loop reads that report, so it printed ``supply shorts left 2`` on a clean
  layout. The count of 2 in the final partition rows of ``runs.csv`` and in the release records comes
  from that report. We did not find why the router kept these markers. In our own sessions on
  6_final.odb, ``net8981`` was routed again on its stored guides, once as it stands and once with the
  final round's 20 um blockage at the final markers. Both runs ended with no violation and an empty
  report, and the net touched nothing.

Fix
---

We took the second change, at the cause. Before global routing, ``global_route_lpd_partition.tcl`` now
blocks Metal5 over a macro in the five tracks beside a supply strap that lies on the macro's north or
south edge (within 0.5 um). In this floorplan that is one obstruction, 16.08 to 710.51 um by 1461.6 to
1463.75 um over the count macro. The first trial with it, at 8 threads on the corrected layer RC, gave::

    Metal5 blocked beside 1 straps on macro edges
    5_route_drc.rpt: no violation
    ECO: supply shorts left 0

That trial's partition kept 0.386 ns of setup slack after the final stage. No build without the
obstruction was made on the same table, so its cost in timing was not measured on its own. The release
record has the figures of the release build. The first change, judging shorts on the database's geometry, was not made, so the repair
loop still reads the router's report.

Not checked
-----------

- Sign-off was not run again. Its lines above are those of the Release 1.2 build. Its DRC and LVS notes
  say the SRAM is a black box there, so their passing alone does not clear a wire on the SRAM's own
  Metal4. The shape queries do that for the final layout.
- The markers of the 1.0 um and 5.0 um rounds of the repair loop were overwritten, so their positions are
  not known.
- Shapes were tested against other shapes for ``net8981`` alone, and for every signal net only inside the
  SRAM outlines on Metal3 and Metal4. The GDS trace followed ``net8981`` alone.
- Our own router sessions on 6_final.odb began with 32 Metal1 and Metal2 spacing markers at clock cell
  pins, which the flow's runs did not report and which the router cleared by its fourth iteration. We did
  not look into them. Those sessions did not set the flow's routing layers.
