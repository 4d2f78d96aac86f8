Top placement: slew margin for repair
=====================================

The kit's Liberty allows 2.51 ns of slew on every pin. At that limit ``repair_design`` accepted an
``sg13g2_xnor2_1`` driving 0.166 pF across the collision summary, with 2.13 ns of slew and 1.68 ns of delay
on one stage (see the scan input record).

Fix: ``repair_design -slew_margin 40 -cap_margin 20`` in the place stage of both levels, so repair aims at
60 % of the slew limit and 80 % of the capacitance limit. The summary path met, and the partition, where
no net was near the limit, did not change its worst slack.

=======================  =================  =================
                         before             after
=======================  =================  =================
top setup WNS (ns)       -0.097             0.035
top setup TNS (ns)       -0.182             0.000
partition setup WNS      0.972              0.972
top cells                26,676             26,718
=======================  =================  =================

After this the SRAMs at the top were placed with ``place_macro -exact`` (see the placement checks record),
which left the top at 0.051 ns.
