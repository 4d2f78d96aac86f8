Synthesis: cells against candidate depth
========================================

Each level was synthesized by ORFS with the area script of ABC (which maps for delay on this kit), kept
hierarchy, both corners loaded and the generated don't-use list. Cells are counted from Yosys's statistics
without buffers, tie cells and macros. The top's count is its own logic, with the four partitions as black
boxes. ``make synth-partition CANDIDATE_DEPTH=N`` builds depth N in ``build/lpd_partition_depthN``.

The table is from the latest RTL that was placed (rows ``*_rtl_update`` in ``runs.csv``). An earlier RTL
gave 13,627, 14,719, 15,411 and 16,664 cells for depths 3 to 6, and the top 19,961.

=====  ======  =====  ===========  ======
depth  cells   flops  clock gates  macros
=====  ======  =====  ===========  ======
3      13,442  2,499  1            3
4      14,295  2,570  1            3
5      15,442  2,673  1            4
6      16,177  2,744  1            4
=====  ======  =====  ===========  ======

The top has 17,061 cells of its own (3,283 flops, 10 clock gates, 2 SRAMs), against 12,000 planned. The
partition at depth 4 is within its 16,000.

After scan replacement, repair and placement, depth 4 has 19,191 placed instances in the partition, of
which 2,934 are tie cells (2,368 of them on the reset pins of flops): every flop in this kit has a reset
pin, so each flop without a reset in the RTL gets a tie cell. The floorplan script places two candidate
macros and one count macro, so only depths 3 and 4 go past synthesis.
