Closure: scan_out through the partition's view
==============================================

Tool lines
----------

First full pass, top sign-off, functional mode, slow corner::

    lpd_top:slack:output_setup/func/slow_1p08V_125C   -0.076 ns at scan_out[6] from u_partition3/scan_out[0]

Flat timing of both netlists read the same path at +0.188 ns.

The view
--------

We wrote the partition's slow view twice from the same final database and SPEF, once with the SDC's
derates and once without them (``unset_timing_derate`` before ``write_timing_model``). The two views are
identical in every arc; the clock-to-``scan_out[0]`` arc reads 3.741 ns at 1 fF in both. The view writer
leaves derates out, so sign-off's 5 % is applied once, as in flat timing. The clock latency inside the
arc is taken at the slow corner alone, since each corner's view is written in a session of its own with
only that corner's Liberty. The arc is indexed by output load only, so the clock slew at the partition's
pin, which the view takes as ideal, does not enter it. We did not find the cause of the 0.26 ns between
the view and flat timing on that path, and did not compare the view's load tables with the routed load
of the top's net. The only change kept from this is the clock summary, which stays derated, since the
top's tree aligns with derated arrivals.

The path
--------

The path itself was a chain order problem: the partition's chain ended at its north edge, and its
``scan_out`` went 3.1 mm across the top to the west edge within half a period in the functional mode.
The top's scan stitching now ends each partition chain on one more flop of the top, the ``clk`` flop with
a reset nearest that chain's ``scan_out`` pin (``scan_tails`` in ``flow/scripts/place.tcl``), so the
port leaves from a register beside it. The partition's ``scan_out`` pin now feeds that flop's scan input,
a path that is timed only in shift. The eight chains through the partitions end on window broadcast
registers of ``u_partition0``, at the west end of the strip.

The same holds in the other direction for ``scan_in``, which still goes from the west edge to each
partition's first flop within half a period. On this run it was repaired at global routing and met after
routing (``u_partition3/scan_in[0]`` +0.515 ns at the slow corner on the routed estimate), but starting
each chain on a top flop beside its ``scan_in`` pin, as the chain already ends, would make it as robust.
That is not in the build.

Release 1.0 then missed flat timing on ``scan_in[6]`` by 0.124 ns. Starting the chains on top flops failed
sign-off's ``equiv`` and ``rtl`` checks, since the partitions' ``scan_in`` pins would no longer be driven
by the ports as in the RTL. In Release 1.1 the scan pins of partitions 2 and 3 stand on the east edge
instead, and the worst ``scan_in`` path of flat timing is +0.695 ns (record ``release_1_1``).
