Partition views for the top
===========================

``make abstract-partition`` writes the views that the top reads into ``build/lpd_partition/abstract``:
``lpd_partition.lef`` (``write_abstract_lef -bloat_occupied_layers``) and one Liberty file for each of
the slow, typical and fast corners (``write_timing_model``), each corner in an openroad session of its
own (``flow/scripts/abstract.sh``, ``flow/scripts/abstract.tcl``). The SDC is read with
``LPD_TIMING_VIEWS=1``, which leaves the clock port undriven, and with ``::clock_tree_built`` set, so
that clocks are propagated through the built tree. The source is ``6_final.odb`` with its
``6_final.spef``; ``VIEW_SOURCE=4_cts`` writes views from the clock-tree database with wires estimated
from placement, which the top used while the partition was routing.

The views written before from ``3_place.odb`` (ideal clocks, no tree) were wrong. The slow, typical
and fast files differed only in their names and nominal conditions, and the clock pin's
``max_clock_tree_path`` read 30.7 ns, from the unbuffered clock net of 2,700 sinks. We did not find out
why the corners came out equal; with a built tree and one corner a session they differ as they should.

=======================  ===========  ===========  ===========
clock pin to registers   slow         typical      fast
=======================  ===========  ===========  ===========
``min_clock_tree_path``  1.194 ns     0.793 ns     0.563 ns
``max_clock_tree_path``  1.925 ns     1.315 ns     0.968 ns
``clk`` to event_valid   2.947 ns     (not read)   1.298 ns
=======================  ===========  ===========  ===========

(Clock to ``event_valid`` is the arc at the smallest load in the table.) The earliest path is an SRAM
clock pin, which the tree clocks about 0.4 ns ahead of its read registers, so the registers span roughly
1.5 to 1.93 ns behind the pin at the slow corner. The views hold no derate; the partition's own report
with the SDC's 5 % derate and the port's driving cell reads 1.751 to 2.266 ns.

From the clock-tree database (``VIEW_SOURCE=4_cts``, estimated wires) the same paths read 1.429 and
1.982 ns at the slow corner.

Not checked: the views against the partition's extracted timing at each corner, and the LEF against
the GDS. The LEF's pins are the routed ones, since the north pins now stand over the column.
