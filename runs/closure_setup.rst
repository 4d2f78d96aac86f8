Closure: technology set-up that only tightens
=============================================

Cause
-----

The requirements ask for a set-up that only removes or tightens. The first full pass broke that twice.
The layer RC table held the fit to OpenRCX extraction alone, whose resistance lies below the kit's on
every fitted layer, and the placement stage margin was -0.36 ns.

Fix
---

- ``flow/tech/rc_fit.py`` writes, for each wire, the larger of its fitted and its kit value, and keeps the
  fitted values in two columns beside them for the record. ``flow/tech/generate.py`` stops on a table
  with a value below the kit's. ``make tech-rc-bad`` runs it on ``tests/cases/layer_rc_below_kit.tsv``
  (Metal2 at its fitted resistance) and expects the refusal; it is part of CI::

      generate.py: layer_rc_below_kit.tsv loosens the kit's RC on Metal2 (3.55152e-04, 1.69121e-04 below the kit's 2.53519e-03, 1.69121e-04)

- The placement margin is zero, and placement now repairs setup to it with ideal clocks, so the tree
  starts from a met design. Every stage margin is now zero or more (``flow/tech/margins.tsv``).

The table now holds, in ohm and fF per um (kit, fitted, kept):

=========  =====  =====  =====  =====  =====  =====
wire       kit R  fit R  R      kit C  fit C  C
=========  =====  =====  =====  =====  =====  =====
Metal2     2.535  0.355  2.535  0.169  0.123  0.169
Metal3     1.543  0.430  1.543  0.183  0.143  0.183
Metal4     0.631  0.429  0.631  0.166  0.184  0.184
Metal5     0.684  0.423  0.684  0.089  0.151  0.151
signal     2.073  1.395  2.073  0.173  0.157  0.173
clock      2.486  1.694  2.486  0.152  0.136  0.152
=========  =====  =====  =====  =====  =====  =====

Resistance is the kit's on every layer. Capacitance is fitted only on Metal4 and Metal5.

Effect
------

Placement of the partition read +0.711 ns and of the top +0.321 ns with ideal clocks. Estimates with the
kit's resistance read long wires slow, so the tree, which is balanced on estimates, and global routing
see more delay than extraction later finds. On the partition, with the band trees, routing and extraction
moved the register spread from 0.288 ns to 0.361 ns.

Correlation of global routing with extraction on the partition (``make correlation-partition``, 6,252
endpoints with a setup check, target 95 % within 0.357 ns):

=====================================  ================  ====================
run                                    within 0.357 ns   new failures
=====================================  ================  ====================
first full pass, fitted values alone   96.6 %            0
band trees, before the fanout split    94.2 %            0
band trees with the fanout split       95.4 %            0
=====================================  ================  ====================

On the run at 94.2 %, 323 of the 364 endpoints outside the tolerance read better after extraction than
at global routing, 211 of them in the window comparator, which is what the kit's higher resistance gives
on long wires. Of the 41 that read worse, 29 were port registers of the north pins; the one traced had
gained a 0.71 ns hold buffer in the ECO after global routing.
