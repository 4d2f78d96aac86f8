Release 1.1
===========

Release 1.1 closes the flat timing and strict antenna misses of Release 1.0 and the top's slew miss
found after it. It is built from commit 4028a11 at 4 threads (``NUM_CORES`` 4) in a clean clone whose
``build/`` started empty at commit e41c2b7. The build was resumed three times on later commits, and each
time ``make signoff`` reran only the stages whose inputs had changed:

- At e41c2b7 the partition's global routing overflowed (516) with a diode just inside each input pin.
- At 2fdcaa2 it overflowed again (575) with the diodes beside the input gates. Both overflows sat in the
  thin strip above the count macro.
- At 24dfd96 the partition diodes were taken out again, so the partition's stages reran from global
  routing on the flow of Release 1.0. While its routing ran, the clone was moved to d8d711c, whose ECO
  runs the second slew repair on placement estimates, since on a trial partition it had stopped with
  RSZ-0074. No stage had yet read the changed script. That build ran to its end (``12 passed, 2
  failed``, table below).
- At 4028a11 the top's global routing leaves Metal5 out of a band above each partition, and the top reran
  from global routing. The partition's stages did not rerun.

The partition's final database is byte for byte the one of Release 1.0, since none of its stage inputs
differs from that flow, and both ECO rounds of the new script left it unchanged. Counting each stage
once in the build that was kept, the stages took 61 minutes for the partition and 53 for the top, and
the checks of the last ``make signoff`` took 38 minutes. ``signoff run --release`` ran on each level in
folders of its own.

Changes
-------

- The scan pins of partitions 2 and 3 (``scan_in[7:4]``, ``scan_out[7:4]``) stand on the east edge just
  above the partitions (``flow/scripts/pins_lpd_top.tcl``). A scan input is timed at half a period in the
  functional mode, and from the west edge ``scan_in[6]`` took 3.5 ns to its first flop in partition 3 and
  missed flat timing by 0.124 ns.
- The partition's views take the slack that the SDC's derates cost each input's checks, and its LEF gives
  the gate and diffusion area behind each pin (after Release 1.0, commit adf13b9). The top's own timing
  and sign-off now see the paths that flat timing sees.
- Each ECO round repairs slew and capacitance again after its timing repairs. A trial top with the new
  views ended its last round at 0.943 ns of slew against 0.75 ns on a 1 mm net that a small buffer drove.
- The top's global routing gets no Metal5 in a band 30 um high above each partition's north edge. Two
  diodes outside partition pins were joined to the pin's Metal4 wire only by a Metal5 jumper, so the kit's
  stricter antenna deck counted the gates inside partition 0 without them.

Verdicts
--------

==========================================  ==============================================================
step                                        verdict
==========================================  ==============================================================
``signoff run`` partition                   SIGNOFF PASS, 29 passed
``signoff run`` top                         SIGNOFF PASS, 30 passed
``signoff run --release`` partition         SIGNOFF PASS, 30 passed
``signoff run --release`` top               SIGNOFF PASS, 31 passed
scan shift, partition and top               PASS
four-state simulation, top                  PASS
flat timing                                 PASS, both modes and corners
flat clock                                  PASS, both corners
utilization, partition and top              PASS
idle power                                  PASS, 11.36 % of full load
TopMetal2 spacing                           PASS
strict antenna deck, top                    PASS, worst metal ratio 200.4 (30 ratios between 200 and 220)
correlation, partition                      PASS, 95.4 %, no new failure
correlation, top                            FAIL, 89.8 %, no new failure
==========================================  ==============================================================

``make signoff`` ended with ``13 passed, 1 failed``. Sign-off passes at both levels, also against the
release bars. The release is not signed off as a whole, since the top's correlation misses its target.
It stands in ``signoff/pending`` with its cause.

The build at d8d711c, before the Metal5 band, had ended with ``12 passed, 2 failed``: the same
correlation miss (89.3 %) and the strict antenna deck at a worst metal ratio of 251.4 on two gates inside
partition 0. Its sign-off also passed at both levels (top setup +0.602 ns, hold +0.053 ns).

Figures
-------

======================================  ====================  ====================  ====================
item                                    partition             top, Release 1.0      top, Release 1.1
======================================  ====================  ====================  ====================
setup slack, slow, sign-off             +0.490 ns             +0.083 ns (views)     +0.397 ns (views)
hold slack, fast, sign-off              +0.051 ns             +0.054 ns (views)     +0.051 ns (views)
flat setup, func, slow                  --                    -0.124 ns             +0.271 ns
flat hold, fast                         --                    +0.051 ns             +0.051 ns
flat clk skew, slow and fast            --                    0.513, 0.265 ns       0.514, 0.249 ns
flat clk insertion, slow                --                    4.201 ns              4.209 ns
flat axi_aclk skew, slow and fast       --                    0.422, 0.166 ns       0.302, 0.184 ns
SRAM clock lead, slow, all 18           --                    0.311 to 0.406 ns     0.311 to 0.462 ns
IR drop                                 0.045 %               0.248 %               0.260 %
power, workload                         30.76 mW              143.95 mW             143.63 mW
idle standard-cell power                --                    11.40 % of load       11.36 % of load
strict antenna deck, worst ratio        --                    279                   200.4
correlation                             95.4 %                81.8 %                89.8 %
placed cells                            25,019                29,954                29,886
router's own DRC count, final           2                     0                     0
======================================  ====================  ====================  ====================

The flat timing lines of the ``scan_in`` paths moved as follows (func, slow)::

    Release 1.0:  -0.124  scan_in[6] (clk) -> u_partition3/u_counts/u_sram/read_data[0]$_DFF_P_/SCD (clk)
                   0.073  scan_in[7] (clk) -> u_partition3/u_reset_sync/first$_DFF_P_/SCD (clk)
                   0.109  scan_in[5] (clk) -> u_partition2/u_reset_sync/first$_DFF_P_/SCD (clk)
    Release 1.1:   0.695  scan_in[3] (clk) -> u_partition1/u_reset_sync/first$_DFF_P_/SCD (clk)
                   0.873  scan_in[2] (clk) -> u_partition1/u_counts/u_sram/read_data[0]$_DFF_P_/SCD (clk)

The strict antenna deck on the build before the band::

    Ant.b_Metal4        200.0       8         6        251.4  polygon: (930.7,1518.55;...)
    antenna_failing_gates 2

The gate there is ``hold10138`` on ``window_tolerance[11]`` inside partition 0. Its top net reaches the
pin on Metal4, and the diode 10 um west of the pin was joined by Metal3 and Metal4 to a Metal5 jumper
onto that wire, so at the Metal4 step the deck saw the gate without a diode. After the band::

    Ant.b_Metal3        200.0       6         6        200.4  polygon: (1106.91,1578.71;...)
    antenna_failing_gates 0

What failed or was not done
---------------------------

- The top's correlation of global routing with extraction is 89.8 % of 8,894 endpoints within 0.357 ns,
  against 95 %, with no endpoint that met its stage margin failing after extraction. The technology
  set-up may only tighten the kit's wire resistance, which is up to seven times the extraction's on
  Metal2, and the clock balance on the extracted wires moves the top's registers after global routing.
- Diodes inside the partition, at its input pins or beside the input gates, were tried as a fix for the
  antenna misses in place of the Metal5 band, and overflowed the partition's global routing both times
  (516 and 575, in the thin strip above the count macro).
- The partition's own wire behind each pin was given to a trial LEF as ``ANTENNAPARTIALMETALAREA`` on each
  layer. The installed OpenROAD read the same ratio with and without it (``check_antennas`` 169.46 on the
  net of ``access_pixel[1]`` against 222.4 in the kit's deck), so it was not committed.
- The clock-gate survivors of the mutant check and the uncovered sequencer branch stay as in record
  ``closure_tests``.

The router's own DRC report of the partition still lists two shorts of one net to VSS on Metal5 at the
count macro's top edge, as in Release 1.0. Sign-off's routing and LVS checks, which read the GDS, found
none.

``make drc-extra-top`` ran the kit's extra DRC rules on this top's GDS: 862 rules, no marker, 2,052 s
(record ``top_drc_extra_rules``). The partition's sign-off runs them on the partition.
