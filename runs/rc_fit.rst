Layer RC fit and correlation
============================

The technology set-up takes its per-layer resistance and capacitance from a fit to the OpenRCX
extraction of the routed partition. ``make rc-fit`` makes the fit and rewrites
``flow/tech/layer_rc_fit.tsv``, which ``make tech`` turns into ``layer_rc.tcl``. ``make
correlation-partition`` and ``make correlation-top`` then compare the setup slack of every endpoint at
global routing with the slack after extraction. Both read the current final views and build nothing.

Rule
----

Each value is the fit to this block's extraction and is never below the kit's own figure, which is the
tech LEF's value at minimum width: 0.103 ohm/sq at 0.20 um on Metal2 to Metal5, so 0.515 ohm/um, the
LEF's area and edge capacitance at that width, and 20 ohm a via on Via1 to Via4. Up to Release 1.2 the
floor was the larger of the LEF's value and the flow platform's ``setRC.tcl``. That file is a
correlation result of five other designs, not a figure of the kit, and it set Metal2 at 2.535 ohm/um
against the 0.44 ohm/um that this block's extraction reads. It is no longer read.
``flow/tech/generate.py`` stops on a table with any value below the LEF's figure (``make tech-rc-bad``,
which CI runs on a table with Metal2 at its fitted 0.351 ohm/um)::

    generate.py: layer_rc_below_kit.tsv loosens the kit's RC on Metal2 (3.50743e-04, 1.34812e-04 below the kit's 5.15000e-04, 9.30200e-05)

The fit now reads the slow corner's extraction (``6_final_slow.spef``, capacitance 12 % up), the one
that sign-off times setup on and that the correlation compares with. A first trial with the table fitted
to the nominal extraction left every wire 12 % light against it. On that trial's partition the ECO,
which repairs on the slow extraction, found 32 slew violations that global routing had not seen and
buffered the reset net of the shot-valid array, so 271 of its endpoints moved by 0.45 ns after the
estimate and the correlation was 92.5 %. The resistance is the same in both extractions.

The table in use, fitted on the partition of Release 1.2 (``build/rc_fit/fit.txt``)::

    layer        length      kit R      fit R     kept R      kit C      fit C     kept C
                  share     ohm/um     ohm/um     ohm/um      fF/um      fF/um      fF/um
    Metal1         0.0%     0.8438        kit     0.8438     0.0688        kit     0.0688
    Metal2        31.5%     0.5150     0.3507     0.5150     0.0930     0.1348     0.1348
    Metal3        29.3%     0.5150     0.4342     0.5150     0.0920     0.1631     0.1631
    Metal4        27.7%     0.5150     0.4269     0.5150     0.0918     0.2095     0.2095
    Metal5        11.5%     0.5150     0.4334     0.5150     0.0888     0.1859     0.1859
    TopMetal1      0.0%     0.0128        kit     0.0128     0.1108        kit     0.1108
    TopMetal2      0.0%     0.0073        kit     0.0073     0.0901        kit     0.0901

    signal fit 1.4707 ohm/um, 0.1804 fF/um (kit 0.5150 ohm/um, 0.0914 fF/um)
    clock  fit 2.2027 ohm/um, 0.1453 fF/um (kit 0.5150 ohm/um, 0.0914 fF/um)

Resistance is the kit's on every layer, since the fit lies below it (0.35 to 0.43 ohm/um against the
guides' lengths). Capacitance is the fit on Metal2 to Metal5. The wire values of ``set_wire_rc``, used
for placement estimates, are the fit, whose resistance includes the vias. The method below is unchanged.
The correlation that counts is that of the rebuild with this table. Release 1.3, built on it from an
empty ``build/``, put 98.8 % of the partition's 6,252 endpoints and 99.8 % of the top's 8,894 within
0.357 ns, with no new failure (record ``release_1_3``). The
sections below were written under the earlier floor, where "kit" means the larger of the tech LEF's
and the platform's value, and fitted the nominal extraction.

Fit against guide lengths
-------------------------

The layer values are fitted against the global router's lengths on each layer, not the routed lengths.
The estimate at global routing multiplies the layer RC by the guides' lengths, and on Metal2 the guides
read two thirds longer than the wire that the detailed router lays, so a fit to the routed lengths gave
an estimate 15 % heavy and missed the correlation target. This is also the default of the flow scripts'
own RC correlation (``grt::route_layer_lengths``). The first fit, against routed lengths, is kept below
as the run that led to the choice.

================  =========  ==========  ==========  =========  ==========  ==========
layer             kit R      fit R       fit R       kit C      fit C       fit C
                  ohm/um     routed      guides      fF/um      routed      guides
================  =========  ==========  ==========  =========  ==========  ==========
Metal2            2.535      0.446       0.355       0.169      0.150       0.123
Metal3            1.543      0.442       0.430       0.183      0.149       0.143
Metal4            0.631      0.441       0.429       0.166      0.189       0.184
Metal5            0.684      0.440       0.423       0.089      0.156       0.151
signal wire       2.073      1.443       1.395       0.173      0.166       0.157
clock wire        2.486      1.797       1.694       0.152      0.150       0.136
================  =========  ==========  ==========  =========  ==========  ==========

Correlation on the partition's final views of 05:09 (built and repaired with the kit RC), estimated again
with each set of values, 6,252 endpoints with a setup check:

==============================  ==============  ==============  ==============
item                            kit RC          fit, routed     fit, guides
==============================  ==============  ==============  ==============
worst slack at global routing   -0.030 ns       0.218 ns        0.303 ns
worst slack after extraction    0.365 ns        0.365 ns        0.365 ns
endpoints within 0.357 ns       91.9 %          94.6 %          97.8 %
new failures after extraction   0               0               0
==============================  ==============  ==============  ==============

The figures with the guide fit come from the database that the fit was made on. The run that counts is
the correlation of the rebuild with the fitted values, in the README's table.

First fit, against routed lengths
---------------------------------

``flow/tech/rc_fit.tcl`` first read ``6_final.odb`` with ``6_final.spef`` (the final stage's extraction with
the kit's rules) and writes, for each of the 23,315 routed signal and clock nets, the SPEF's wire
capacitance and the sum of its resistors, the Liberty pin capacitance at the slow corner, the routed
length on each layer (``drt::route_layer_lengths``) and the via count on each cut layer.
``flow/tech/rc_fit.py`` then fits by least squares without an intercept:

- capacitance per um of each layer against the SPEF's wire capacitance, which holds no pin capacitance
  (``PIN_CAP NONE``) and counts the coupling capacitance to ground;
- resistance per um of each layer against the resistor sum less the vias at the kit's via resistance;
- one capacitance and one resistance per um of total length for signal nets and for clock nets
  (``set_wire_rc``), the resistance including the vias.

Nets whose Liberty pin capacitance is over twice their wire capacitance are left out (11,218 nets, most
of them short local nets and clock tree leaves). The layer values hardly depend on that choice: with
every net in, no capacitance moved by more than 0.001 fF/um. Metal1, TopMetal1 and TopMetal2 carry no
routed signal wire in the partition, so they keep the kit's values. The via resistances stay as they
were. A trial fit that left the vias free gave 20.0 to 20.1 ohm on Via1 to Via4, the tech LEF's 20 ohm.

=========  ========  ========  =========  =========
layer      kit R     fit R     kit C      fit C
           ohm/um    ohm/um    fF/um      fF/um
=========  ========  ========  =========  =========
Metal2     2.535     0.446     0.169      0.150
Metal3     1.543     0.442     0.183      0.149
Metal4     0.631     0.441     0.166      0.189
Metal5     0.684     0.440     0.089      0.156
signal     2.073     1.443     0.173      0.166
clock      2.486     1.797     0.152      0.150
=========  ========  ========  =========  =========

The kit values are those that ``layer_rc.tcl`` held before, the larger of the platform's correlated value
and the tech LEF's value at minimum width. The fitted resistance is the kit rules' own 0.44 ohm/um for a
0.2 um wire on Metal2 to Metal5, so the earlier values overstated it up to six times on the lower layers.
Metal5's capacitance, taken from the LEF before, was 43 % low.

Fit quality, as ``build/rc_fit/fit.txt`` gives it (relative error is the fitted value against the
extracted one for each net)::

    capacitance, fitted nets             12097 nets, R2  0.963, median  13.6 %, 95th percentile   37.8 %
    capacitance, every routed net        23315 nets, R2  0.968, median  15.1 %, 95th percentile   40.2 %
    resistance, fitted nets              12097 nets, R2  1.000, median   0.2 %, 95th percentile    0.8 %
    Metal2     capacitance   1669 nets, R2  0.957, median  14.6 %, 95th percentile   43.0 %
    Metal3     capacitance   1445 nets, R2  0.924, median  20.0 %, 95th percentile   38.3 %
    Metal4     capacitance    612 nets, R2  0.929, median  12.0 %, 95th percentile   72.9 %
    Metal5     capacitance    123 nets, R2  0.880, median  19.7 %, 95th percentile   74.6 %
    signal capacitance  11673 nets, R2  0.958, median  13.2 %, 95th percentile   44.7 %
    clock  capacitance    424 nets, R2  0.954, median   7.3 %, 95th percentile   25.2 %

The per-layer lines take the nets with at least 80 % of their length on that layer. The resistance fits
each layer within 2 % (95th percentile). Capacitance scatters by 13 to 20 % (median), because coupling
depends on the neighbours, which a value per um cannot follow. The wire resistance for ``set_wire_rc``
fits poorly (R2 0.43 for signal nets, below zero for clock nets), since vias make up most of a short
net's resistance and do not scale with length.

Correlation
-----------

``flow/check/correlation.tcl`` loads the slow corner only. One session reads ``5_1_grt.odb``, sources the
technology's ``layer_rc.tcl`` and estimates parasitics from the global route, and another reads
``6_final.odb`` with ``6_final.spef``. Each reads the functional SDC after the parasitics, with propagated
clocks, and writes the setup slack of every timing endpoint. ``flow/check/correlation.py`` matches the
endpoints by name, counts those within 0.357 ns (5 % of the 7.142 ns period) and lists those that met the
0.08 ns global routing margin and fail after extraction.

The global route database was built and repaired with the kit RC. We estimated it once with the kit RC
(``build/tech``) and once with the fitted RC (``make correlation-partition
CORRELATION_TECH=build/rc_fit/tech``). 6,612 of 6,613 endpoints matched by name, 6,252 of them with a
setup check.

=================================  ==============  ==============
item                               kit RC          fitted RC
=================================  ==============  ==============
worst slack at global routing      -0.030 ns       0.218 ns
worst slack after extraction       0.365 ns        0.365 ns
endpoints within 0.357 ns          5,744 (91.9 %)  5,915 (94.6 %)
median shift, extracted - grt      +0.028 ns       +0.026 ns
range of the shift                 -0.577 to       -0.765 to
                                   +0.812 ns       +0.799 ns
new failures after extraction      0               0
=================================  ==============  ==============

Both runs miss the 95 % target; neither has a new failure. With the fitted RC, 331 of the 337 endpoints
outside the tolerance are better after extraction than estimated, mostly in ``u_issue/queue_word`` (96),
``u_window/upper_bound`` and ``lower_bound`` (148) and ``u_events/event_data`` (28). For the 293 of them
whose worst path starts at the same register in both sessions, the clock arrives earlier after
extraction at both ends (launch by 0.15 to 0.23 ns, capture by 0.08 to 0.15 ns, 5th to 95th percentile),
which gains about 0.06 ns. The data path is 0.29 to 0.51 ns shorter (median 0.38 ns). The global
router's length explains most of it. Over the same nets its guides measure 587 mm on Metal2 against
351 mm routed, while Metal3 to Metal5 agree within 5 %, so the estimated wire capacitance is 15 % above
the extracted total.

To see how far this goes, we fitted the same extraction against the guide lengths of ``5_1_grt.odb``
instead of the routed lengths. That gave 0.124 fF/um and 0.356 ohm/um on Metal2 (the other layers within
6 % of the table above) and 6,112 endpoints (97.8 %) within the tolerance, with no new failure and a worst
slack of 0.303 ns at global routing. Those values describe the router's lengths, not the wires, and they
come from the same database that they are checked on. They are the values now in ``layer_rc_fit.tsv``.

Rebuild
-------

Both levels were rebuilt with the fitted RC. On their final views, against the slow corner's
extraction (capacitance 12 % up, as sign-off reads it), the partition had 96.6 % of endpoints within
0.357 ns and no new failure, and the top 97.7 % with one new failure (``scan_out[6]``, +0.447 ns at
global routing, -0.076 ns extracted through the partition's view). The record ``first_full_pass`` has
the figures.

Not checked
-----------

- Only the slow corner was compared. The fast corner and hold were not.
- The fit rests on one block and one extraction corner and was judged on the same nets.
