Top placement: scan input across the die
========================================

The first placement of the top missed setup by half a nanosecond::

    Endpoint                                   Required   Actual    Slack
    u_partition3/scan_in[0] (lpd_partition)       5.218    5.712   -0.494 (VIOLATED)
    u_partition2/scan_in[0] (lpd_partition)       5.218    5.293   -0.074 (VIOLATED)

The path runs from the ``scan_in`` port on the west edge to partition 3, about 3 mm east, and the SDC
times it in the functional mode with half a period of input delay. The partition's abstract asked for
1.72 ns of setup at its ``scan_in`` pins, because the partition's chains were cut into a southern and a
northern band and walked from the south edge. Chain 0 thus began 1.3 mm from its port on the north edge.

Fix: chains are now cut across the edge that holds the scan ports and walked as a U, away from the edge and
back, so both ends of every chain lie near its ports (north edge in the partition, west edge at the top).
The setup that the abstract asks at ``scan_in`` fell to 1.27 ns, and the path met.

The worst path was then inside the top's collision summary::

    u_summary/g_queue[0].u_queue/head_data[4]  ->  u_summary/apply_below[0]   slack -0.097
    u_summary/_1719_/Y (sg13g2_xnor2_1)   cap 0.166 pF   slew 2.133 ns   delay 1.680 ns

It adds the four partitions' totals and compares the sum with the threshold in one cycle, 15 cells deep,
and one small gate drives about a millimetre of wire. That net is the subject of the slew margin record.

=======================  ========  ========
                         before    after
=======================  ========  ========
setup WNS, slow (ns)     -0.494    -0.097
setup TNS, slow (ns)     -0.581    -0.182
hold WNS, fast (ns)      -0.410    -0.339
=======================  ========  ========
