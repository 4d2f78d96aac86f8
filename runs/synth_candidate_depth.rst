Synthesis: cells against candidate depth
========================================

Each level was synthesized by ORFS with the area script of ABC (which maps for delay on this kit), kept
hierarchy, both corners loaded and the generated don't-use list. Cells are counted from Yosys's statistics
without buffers, tie cells and macros. The top's count is its own logic, with the four partitions as black
boxes. ``make synth-partition CANDIDATE_DEPTH=N`` builds depth N in ``build/lpd_partition_depthN``.

=====  =========  ===================  =====  ======
depth  cells      flops                gates  macros
=====  =========  ===================  =====  ======
3      13,627     2,561                1      3
4      14,719     2,632                1      3
5      15,411     2,735                1      4
6      16,664     2,806                1      4
=====  =========  ===================  =====  ======

The top has 19,961 cells of its own (3,815 flops, 10 clock gates, 2 SRAMs), against 12,000 planned. The
partition at depth 4 is within its 16,000.

After scan replacement, repair and placement, depth 4 has 19,760 placed instances in the partition, of
which about 3,000 are tie cells: every flop in this kit has a reset pin, so each flop without a reset in
the RTL gets a tie cell.
