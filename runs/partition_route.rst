Partition detailed routing
==========================

``make route-partition`` routes ``5_1_grt.odb`` in detail (``flow/scripts/detail_route.tcl``, 4
threads, writing ``5_route.odb``). The global route had no overflow, 96 antenna diodes and plain fill
already placed (see the global routing record).

The router converged without help, in 11 minutes of its own (40 minutes of CPU)::

    [INFO DRT-0199]   Number of violations = 7051.
    [INFO DRT-0199]   Number of violations = 2024.
    [INFO DRT-0199]   Number of violations = 1951.
    [INFO DRT-0199]   Number of violations = 147.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Antenna check on the routed wires then found two nets::

    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0001] Found 3 pin violations.
    [INFO GRT-0015] Inserted 3 diodes.

One of them was ``u_window/fanout9142/A`` with a cumulative Metal4 ratio of 212 against 200. After three
diodes the router ran again from its own wires (63, 5, 9 and 0 violations, 2 minutes), and the check
found nothing. The whole stage took 17 minutes.

=======================================  ======================================================
item                                     value
=======================================  ======================================================
violations by iteration                  7,051; 2,024; 1,951; 147; 8; 0
after the antenna diodes                 63; 5; 9; 0
antennas                                 0 nets, 0 pins
wire length                              1,333,913 um (Metal2 342,558; Metal3 454,323; Metal4
                                         389,624; Metal5 147,406)
vias                                     161,514
=======================================  ======================================================

The ECO stage that follows first stopped in its own detailed route with ``DRT-1010 Unsupported
non-orthogonal wire`` on nets into candidate macro 1's pins (``net220``, ``net335`` and others, all at
y = 144.4 um, the macro's north edge), after extracting in the same session. Extraction now runs in a
session of its own and the ECO reads its SPEF (see the final record); the error has not come back.

Not checked here: the KLayout DRC and LVS decks on the GDS, extracted timing (see the final record).
