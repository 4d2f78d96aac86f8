Partition placement: scan enable left unbuffered
================================================

The first placement of the partition met setup, but the electrical report listed every scan flop's
``SCE`` pin::

    Pin                                                          Limit    Slew   Slack
    u_candidates/g_macro[1].u_sram/read_data[0]$_DFF_P_/SCE       2.51   41.68  -39.17 (VIOLATED)

Chain stitching hangs all 2,632 ``SCE`` pins on ``scan_enable``. The functional SDC holds ``scan_enable``
and ``test_mode`` at 0 by case analysis, and ``repair_design`` leaves a constant net alone, so the net kept
one driver for 2,632 loads.

Fix: the place stage lifts the case analysis on both ports for ``repair_design`` and reads the SDC again
before the reports. Repair then put 488 buffers on 31 nets, and the electrical report is empty.

=======================  ========  ========
                         before    after
=======================  ========  ========
setup WNS, slow (ns)     0.885     0.885
hold WNS, fast (ns)      -0.156    -0.156
SCE slew violations      2,632     0
cells                    19,328    19,786
=======================  ========  ========

Hold is repaired after the clock tree, so the hold misses stand at this stage.
