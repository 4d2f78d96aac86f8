Partition ECO and final views
=============================

``make final-partition`` turns the routed database into the partition's final views in four steps:

- ``flow/scripts/extract.tcl`` extracts ``5_route.odb`` with the kit's OpenRCX rules, writes
  ``5_route.spef`` and reports timing at the slow corner (stage margin 0.00 ns);
- ``flow/scripts/eco.tcl`` reads ``5_route.odb`` with that SPEF, repairs slew, setup and hold, routes the
  nets that it touched, places fill and writes ``6_final.odb``, ``6_final.def`` and ``6_final.v``;
- ``extract.tcl`` again on ``6_final.odb``, writing ``6_final.spef`` and the final reports;
- ``flow/scripts/gds.py`` streams ``6_final.def`` with KLayout, the platform's ``sg13g2.lyt`` and
  ``sg13g2.map``, the LEF files given by absolute path and the kit's cell and SRAM GDS merged into
  ``6_final.gds``; ``flow/scripts/image.tcl`` draws ``reports/6_final.png``.

The ECO is a script on the routed database: its RTL and the scripts before it stay as they are, and
make rebuilds ``6_final`` from ``5_route``.

Extraction traps
----------------

Three problems showed up before the stage worked as above.

- The first ECO extracted in its own session and then routed again. The router saw a wrecked layout::

      [INFO DRT-0199]   Number of violations = 198609.
      Min Area             0      0  52703      0  10777      0   2808      0     32
      Short                0      1   7196      1  65107      2  27356      1  21760

  Extraction changes the routed wires in memory, so it now runs in sessions of its own, and the ECO
  reads the SPEF. (An earlier try that extracted in the ECO session also stopped on ``DRT-1010
  Unsupported non-orthogonal wire`` at candidate macro 1's pins.)
- Extracted in a session with both timing corners, the slow corner was timed as if the wires had no
  load: the tree's mean insertion delay read 1.239 ns against 2.167 ns estimated after the tree. The
  extraction annotates one process corner. Read back from its SPEF, both corners are annotated, and the
  same database reads 2.008 ns.
- Reading the SPEF back, 117 nets named like the instance that drives them (``around_120``, from the
  nets led round the macro stacks) and the SRAM clock chains, whose names held brackets, were not found
  (``STA-1650``, ``STA-1652``). New nets are now named apart from their instances and without brackets,
  and the partition was built again from its tree. 280 drivers stay unannotated, all of them outputs
  without a net: 128 unused SRAM read ports ``B_DOUT`` and 152 of the tree builder's dummy loads.
- The first ECO on the good SPEF stopped in legalization (``DPL-0033``, three overlaps), because it had
  locked the cells that repair had resized. Only unchanged cells are locked now.

ECO
---

=================================  ===================  ===================
item                               routed (5_route)     after ECO (6_final)
=================================  ===================  ===================
setup WNS, TNS (slow)              0.272 ns, 0          0.372 ns, 0
worst register-to-register setup   0.272 ns             0.685 ns
hold WNS                           0.014 ns fast,       0.047 ns fast,
                                   0.014 ns slow        0.099 ns slow
insertion delay (slow, late)       1.750 / 2.008 /      1.751 / 2.009 /
                                   2.264 ns             2.266 ns
register spread                    0.514 ns             0.516 ns
SRAM leads                         0.365 to 0.450 ns    0.365 to 0.450 ns
cells, cell area                   23,186; 361,557 um2  23,215; 361,993 um2
utilization                        52.8 %               52.9 %
=================================  ===================  ===================

The ECO fixed 12 slew and 2 fanout violations (7 buffers, 3 cells resized) and 16 hold endpoints under
its 0.05 ns margin with scan enable and test mode free (22 hold buffers). It routed 71 nets again in
1 minute 50 seconds (212, 107, 113 and 0 violations). No antenna violation remains, and the electrical
and ``check_setup`` reports are empty. The worst setup endpoint is now the reset input's first
synchronizer stage under its maximum delay.

Views
-----

=====================  ===============================================
file                   content
=====================  ===============================================
``6_final.odb``        routed database with fill, 23,215 cells
``6_final.def``        the same as DEF
``6_final.v``          netlist without fill cells
``6_final.spef``       OpenRCX extraction
``6_final.gds``        29 MB, 231 cells; pins on datatype 2, labels on 25
``reports/6_final.png`` routed picture, supply nets hidden
=====================  ===============================================

Not checked here: the kit's KLayout DRC and LVS decks and ``signoff`` on these files; timing at the
fast corner against extraction with minimum RC, since one RC corner was extracted.
