Pin sides of the top
====================

``make pin-sides-top`` runs ``flow/check/pin_sides.tcl`` on the top's final database and holds every port
of ``lpd_top`` to the edge and layer that the interface note (section Top ports) and the integration notes
(sections Pins and port timing, and Supply) give it. The rules stand once in a table at the head of the
script. A port fails when it is missing from the database, has no pin shape or an unplaced pin, has a
shape on another layer, outside the die or more than 0.1 um from its edge, or when a supply strap does
not reach both the west and the east edge. A port that no rule names fails as well.

=============  =============  =========  =====
rule           edge           layer      ports
=============  =============  =========  =====
photon         south          Metal4     104
event          north          Metal4     131
core_clock     north          Metal4     2
laser          east           Metal3     19
axi            west           Metal3     122
test           west           Metal3     2
scan_west      west           Metal3     14
scan_east      east           Metal3     8
supply         west to east   TopMetal2  2
=============  =============  =========  =====

Runs
----

The first run read a development database of the top that had been placed before the scan pins of
partitions 2 and 3 moved to the east edge (record ``release_1_1``). It failed on exactly those eight
ports, as it should::

    FAIL  scan_east: 0 of 8 ports on the east edge on Metal3
          scan_in[4]: on the west edge, planned east (x 0.00 to 0.72, y 1558.94 to 1559.14 um)
          ...
    pin sides FAIL

On the final top of Release 1.2 (``PIN_SIDES_TOP_ODB`` pointed at that build's ``6_final.odb``) every
rule passed::

    /var/cache/.../build/lpd_top/6_final.odb: die 4144.80 x 2071.44 um, 404 ports
    PASS  photon: 104 of 104 ports on the south edge on Metal4
    PASS  event: 131 of 131 ports on the north edge on Metal4
    PASS  core_clock: 2 of 2 ports on the north edge on Metal4
    PASS  laser: 19 of 19 ports on the east edge on Metal3
    PASS  axi: 122 of 122 ports on the west edge on Metal3
    PASS  test: 2 of 2 ports on the west edge on Metal3
    PASS  scan_west: 14 of 14 ports on the west edge on Metal3
    PASS  scan_east: 8 of 8 ports on the east edge on Metal3
    PASS  supply: 2 of 2 ports from the west to the east edge on TopMetal2
    PASS  no_rule: ports on no rule: 0
    pin sides PASS

``make signoff`` runs the check on the top that it builds. On Release 1.3 every rule passed with the
same counts (record ``release_1_3``).

Bad case
--------

``make pin-sides-bad`` writes ``build/pin_sides/pin_sides_bad.odb`` from the final top with
``tests/cases/pin_sides_bad.tcl``, which moves ``laser_shot`` to the north edge on Metal4, draws
``photon_valid[0]`` on Metal5 in place, removes the pin of ``event_ready``, removes the port
``test_mode`` and adds a port ``spare_mode`` on its net. The target passes only when the check fails
with each of these lines::

    FAIL  laser: 18 of 19 ports on the east edge on Metal3
          laser_shot: shape on Metal4, planned Metal3 (x 4044.80 to 4045.00, y 2070.72 to 2071.44 um)
          laser_shot: on the north edge, planned east (x 4044.80 to 4045.00, y 2070.72 to 2071.44 um)
    FAIL  photon: 103 of 104 ports on the south edge on Metal4
          photon_valid[0]: shape on Metal5, planned Metal4 (x 875.42 to 875.62, y 0.00 to 0.72 um)
    FAIL  event: 130 of 131 ports on the north edge on Metal4
          event_ready: no pin shape
    FAIL  test: 1 of 2 ports on the west edge on Metal3
          test_mode: missing from the database
    FAIL  no_rule: ports on no rule: 1
          spare_mode
    pin sides FAIL

A database that cannot be read fails as ``FAIL  run: database ... not found``.

Not checked
-----------

- The position along an edge: the photon lanes under their partitions, the event, clock and reset pins in
  the middle of the north edge, and the east scan pins just above the partitions.
- Pin spacing, tracks, overlaps and pin size, and port directions against the interface note.
- The number and pitch of the supply straps.
- The LEF written for the SoC, and the partition's pins, which ``make targets`` checks on the placed
  partition.

The check needs the final top, so it does not run in CI.
