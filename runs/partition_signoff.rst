Partition sign-off runs
=======================

``signoff run signoff/lpd_partition.toml`` was run in full on four builds of the partition. The first
failed on a supply short that the flow's own checks had missed, and the other three passed. The third
adds diodes that only the stricter antenna deck asked for, and the fourth a second ECO round.

First run
---------

The build of the previous pass (kit RC, one extracted corner). The run's lines::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 237 ports meet logic with no buffer or pad between: access_data[0], ...
    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 243.68 ps (at most 150), u_ports/port_photon_word[22]$_DFF_P_/CLK; 1 of 2744 pins over
    FAIL  routing      5 of 6 items passed
            fail shorts: 1 shorts: VDD to VSS on Metal5 at 42.880 162.805 um
    FAIL  lvs          9 of 10 items passed
            fail shorts: 1 shorts: VDD [_09_/VDD (725.52, 1022.49)] with VSS [_09_/VSS (725.52, 1022.49)]
            error run: runs/signoff.csv has no row for lpd_partition: run once with --record, and commit it

Setup slack was +0.266 ns and hold +0.032 ns. The other 24 checks passed, DRC among them.

Diagnosis and fixes:

- The short is in the power grid. The ``straps`` grid laid its Metal5 straps 5.0 um from the core's
  edge, so each VSS strap's lower edge lay on the upper edge of a VDD rail, and the via stack from that
  rail to TopMetal1 reaches 0.09 um into the strap on Metal5. It happens at every crossing of such a rail
  with a VDD TopMetal1 strap, 632 times. The routing check reports the first of them and the LVS names
  the first device on the merged net, which is why the two places differ. pdngen builds the grids one
  at a time and ``check_power_grid`` reads each net alone, so neither saw it; the router's DRC and the
  kit's DRC deck do not read a short between two supply nets either. The straps now lie 5.67 um from the
  edge, midway between two rails, and ``flow/scripts/check_supply_overlap.tcl`` fails the grid stage on
  any VDD shape that touches a VSS shape (1,264 shape pairs on the old grid, 0 on the new one, and a
  failing case in CI).
- Port buffers: the flow had none. ``buffer_ports`` now runs after global placement at both levels.
- Clock slew: the tree builder left one port register on an upper tree net 660 um from its driver.
  A register more than 150 um from its tree driver now gets a buffer of its own (6 in the partition).
- The record row is written by the run with ``--record``.

Second run
----------

The partition rebuilt from synthesis with those fixes, the fitted layer RC and the scan chains ending on
flops with a reset, with ``--record``::

    SIGNOFF PASS lpd_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==========================  ===============  ===============
figure                      first run        second run
==========================  ===============  ===============
setup slack (worst mode)    +0.266 ns        +0.236 ns
hold slack                  +0.032 ns        +0.051 ns
IR drop, VDD                0.051 %          0.074 %
clock slew at register      244 ps           62 ps (typical)
supply shorts               1 (632 places)   0
standard-cell area          361,993 um2      363,566 um2
power (workload, typical)   29.85 mW         30.07 mW
==========================  ===============  ===============

The stricter antenna deck of the kit (``make antenna-strict`` on the partition's GDS) still found one
SRAM input at a metal ratio of 220.1, over the allowance of 220, on a net whose driver joins it only on a
higher metal. Every SRAM input now gets a diode in front of its pin (1,232 in the partition), in place of
the diodes on the nets led round a macro stack.

Third and fourth runs
---------------------

With the SRAM diodes the partition was routed again from global routing; the stricter deck then found
20 ratios between 200 and 220 (worst 200.8) and nothing else, and sign-off passed. The fourth build adds
the second ECO round (2 cells, 4 nets routed again) and is the one that the top is built on::

    SIGNOFF PASS lpd_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=3.7063e+05 power_mw=30.071 setup_slack_ns=0.19088 hold_slack_ns=0.057897

Its register clock spread is 0.81 ns (sign-off's clock_skew_ns), against 0.28 ns estimated after the
tree; the record ``first_full_pass`` gives the cause.

Not checked here: the top-level checks, which read the partition only as a macro, and the partition's
behaviour at the top's clock arrival, which the flat checks cover.
