Revision 3: the drain's idle wait and the register file's gating assertion
==========================================================================

Revision 3 mends two faults of the top, in both products, and both products are built whole from its RTL.
Before it, the released block's top was revision 1's layout with the functional ECO to revision 2 on it
(record ``eco_revision2``), and the derivative's top was built from revision 2's patched copy.

Faults
------

Count accesses during Stopping. The run control counted an idle cycle only with every lane and every
partition idle. A count-window access makes its partition's ``idle`` output low for 7 cycles while it
passes, so every count access restarted the ``SHOT_PERIOD`` wait. Software that cleared or read the counts
more often than every ``SHOT_PERIOD`` cycles kept the block in Stopping: no drain after a disable, no shot
after a core reset, and an enable written meanwhile never took effect. The bench's case A (disable, then a
count write and a STATUS read every 30 cycles at ``SHOT_PERIOD`` 64) on the RTL before the mend::

    ERROR cycle 12999: STATUS 00003300 in a read taken 78 cycles after the disable, expected drained (65 of 67 reads late)

and case B (core reset alone, then a count read every 30 cycles)::

    ERROR cycle 15253: no shot in 2000 cycles after a core reset, with a count read every 30 cycles

Gating assertion at a core reset. A core reset clears the core end of the window toggle pair one
``axi_aclk`` cycle before the register file's end. A window access decoded in that cycle flips
``request_toggle`` to equal the cleared reply toggle while it is still in hand, and the assertion counted
the register file idle on equal toggles::

    %Error: lpd_top_regfile.sv:387: Assertion failed in lpd_tb.dut.u_regfile: register file gate open 1 cycle after the last access

It fired once for each window kind (schedule write, low log-word read, count write) taken at the first
``clk`` edge that samples ``rst_n`` low. The gate was right; the assertion now also requires no access in
hand (``~active``). The access bridge's assertion reads equal toggles too, but its own ends are cleared
together and differ exactly while it is busy, so it needed no change.

Two forms of the mend
---------------------

The first form (commit 3635d78) restarted the count on lane activity alone and sent the close once the
count was complete and every partition idle. The bench and a separate review then showed that a count slot
reaching a partition with or just after the close still mattered, since the partition takes the close only
once its pipeline is empty:

- the drain ran up to 7 cycles late (case A: the read at +78 was not drained, against ``SHOT_PERIOD`` + 11
  = 75);
- after a core reset, with no shot open, the block went Drained and fired shot 0 while partition 0's close
  still waited behind the slot. The close then flushed shot 0 and its token was dropped::

      ERROR cycle 15153: FLAGS 1010, expected 0000 (bits 0000 either way)
      ERROR cycle 20417: FLAGS 4040 after a count access taken 33 cycles after the core reset release, first shot 43 cycles after it

  Release 1.5's run control fails the same way at one offset.

The second form holds new access slots from 16 cycles before the wait can end, while the lanes are quiet
and every partition is idle, until Stopping ends, and the close also waits for the last slot's reply. A
slot is out for about 11 cycles from its acceptance to its reply (pipeline table of the plan), so none
is in a partition when it takes the close.
Nothing is held while a partition is busy with words, so a slot still completes while ``event_ready`` is
low. Since the change alters what software sees, it takes revision 3 (``ID`` 0x4C50_4403, and 0x4C50_4413
at depth 4).

Bench
-----

The new cases sit in existing runs, since sign-off allows twelve: case A, case B and a sweep of one count
access at each ``clk`` offset around the close (after a core reset, after a disable with an enable written
during Stopping, and after a disable alone with a STATUS read at the bound) in ``stops``; the window
access at a core reset's first edge in ``resets``; a read that passes a later write in ``registers``.
The master's order check was stricter than the interface note and was corrected with it.

======================================  =================================  ==================================
case                                    RTL before the mend, first form    revision 3
======================================  =================================  ==================================
case A, reads at or after the bound     65 of 67 late; 1 of 67 late        0 late
case B, shots after a core reset        none in 2,000 cycles; FLAGS 1010   first shot 75 cycles after release
sweep around the close                  not run; FLAGS 4040 at one offset  FLAGS 0 at every offset
assertion at a core reset's first edge  fires once per window kind; --     no assertion
longest count access                    --                                 19 ``axi_aclk`` edges (40 allowed)
======================================  =================================  ==================================

``make bench-seeds`` passed every run at seeds 2 to 6 (60 of 60) in the working tree, and a helper ran
seeds 7 to 201 (2,340 of 2,340). In the CI trial of commit d9cd023, on a machine loaded with both top builds
and two sign-off runs, 11 ``hop`` runs of ``bench-seeds`` hit the 30 s limit (2,389 of 2,400 passed); the
same 11 seeds passed in 3 to 5 s each when run again. Every other step passed.

Layout
------

Both products' tops were built again from synthesis on revision 3's RTL, and the partitions, whose RTL
did not change, from their own sources. The released top's first global route, with the no-Metal5 band
30 um high above each partition, ended with 40 gcell overflows above partitions 1 to 3 (GRT-0116).
That band had cleared an antenna fault of Release 1.3, and at 30 um it left Metal3 alone for the wires
along the north pins. At 12 um (commit 4913aa4) both tops routed globally with no overflow::

    Total          1892388        396691           20.96%             0 /  0 /  0
    setup_wns_ns 0.220 (slow)
    hold_wns_ns 0.101 (fast), 0.200 (slow)

The log of the 30 um run was overwritten by the 12 um run, so only its overflow count is recorded.
Stage ends from the logs: released partition 19:20 to 20:43, released top 20:46 to 23:24 with global
routing run twice, derivative partition 19:20 to 20:24, derivative top 20:46 to 22:55, all on one
machine side by side.

The final partitions match Release 1.5's figures (setup, hold, area, cells, wire length), but their
databases are not byte for byte the same (released ``a548b4ae...`` against ``71453279...``, derivative
``d7905034...`` against ``b00678b8...``), on a different machine from the same inputs. The cause was not
traced. Their pictures are byte for byte the same.

First sign-off
--------------

``make signoff NUM_CORES=8`` of commit 4913aa4 ran in the working tree. Every build stage was up to date
from the build above, whose inputs have the same content, so it rebuilt nothing (``signoff: builds took
163 s``, the hand-off read-back alone). It ended ``35 passed, 1 failed``. ``signoff run`` gave SIGNOFF
PASS on all four levels with and without ``--release``, and the derivative passed every own check. The
released top's GDS failed ``make antenna-strict``::

    Ant.b_Metal4        200.0       4         0        274.6  polygon: (947.02,1550.39;947.02,1550.81;947.15,1550.81;947.15,1550.39)
    FAIL  antenna: 16 violations of the strict deck beyond the allowance of 220 on metal ratios

The four gates are two hold delay cells (``sg13g2_dlygate4sd3_1``) on the partition inputs
``u_partition0/window_spacing[73]`` and ``u_partition2/push_index[1]``. On both nets the diode joins its
pin's Metal4 wire only through a Metal5 jumper, 18.5 and 13.0 um above the partition's edge. The band was
meant to cover diodes 3 to 6.8 um above the edge, which is where they are first put, but rows start past
the floorplan's 10 um halo, so legalization moved them: on the released top, 422 of the north input
diodes stood 11.3 um from the edge, 225 at 15.1 um, and the rest from 18.9 to 56.7 um, up to 51 um aside.
The 12 um band therefore protected none of them, and the 30 um band did not cover them all either. The
global router's gcells are 7.2 um high, and a gcell that a region only partly covers still gets a Metal5
guide over its whole height, which is how the 13.0 um jumper passed the 12 um band.

A trial in a copy of the build replaced the band by one no-Metal5 box from each input pin to its diode
as placed (892 boxes). The derivative's top then routed globally with no overflow, but the released top
ended with 7 gcell overflows above partition 2, 15 to 45 um above its edge around the access bridge,
and stopped (GRT-0116). It was not committed.

Input diodes in the rows at their pins
--------------------------------------

Commit 192a441 changes the top's step before global routing alone (the partitions and the top's earlier
stages are unchanged). Each partition input's diode goes into one of the three rows nearest the
partition's edge, over its pin or as near beside it as the diodes already placed allow, and stays fixed
while legalization moves the logic out of its way. Global routing gets no Metal5 from each pin to the
gcell line beyond its diode, in boxes merged along each edge (192 on the released top), in place of the
band. On both tops, read from the database after the step::

    north inputs  792 diodes: 340 at 11.34 um from the edge, 244 at 15.12 um, 208 at 18.90 um
    south inputs  100 diodes:  36 at 11.34 um, 36 at 15.12 um, 28 at 18.90 um
    largest offset along the edge from the pin: 0.8 um

Both tops were built again from global routing on, at 8 threads (released) and 7 (derivative) side by
side: global routing 5.3 and 4.9 min, detailed routing 16.9 and 32.1 min, the two ECO rounds 36.7 and
14.5, 18.7 and 15.1 min. Global routing ended with no overflow on both::

    released    Total          1899903        393872           20.73%             0 /  0 /  0
                setup_wns_ns 0.288 (slow), hold_wns_ns 0.101 (fast), 0.193 (slow)
    derivative  Total          1649993        371571           22.52%             0 /  0 /  0
                setup_wns_ns 0.304 (slow), hold_wns_ns 0.101 (fast), 0.196 (slow)

Detailed routing and both ECO rounds ended with 0 violations on both tops.

Sign-off
--------

``make signoff NUM_CORES=8`` of commit 192a441 ran in a checkout of its own, on a build folder copied
from the one above. It rebuilt both tops from detailed routing on, global routing having run there
before the commit from the same content, and ended::

    signoff: builds took 4472 s
    signoff: checks took 4527 s
    36 passed, 0 failed
    signoff: built and checked commit 192a4416f5b40b3057adb383c9a3b0abcd8f8584

``signoff run --release`` then ran on the four levels, each in its own ``--out``, after the checks had
finished.

=====================================  ================================  ================================
step                                   depth 6 (released block)          depth 4 (derivative)
=====================================  ================================  ================================
``signoff run`` partition              SIGNOFF PASS, 29 passed, 1,230 s  SIGNOFF PASS, 29 passed, 1,140 s
``signoff run`` top                    SIGNOFF PASS, 30 passed, 1,007 s  SIGNOFF PASS, 30 passed, 931 s
``signoff run --release`` partition    SIGNOFF PASS, 30 passed, 644 s    SIGNOFF PASS, 30 passed, 602 s
``signoff run --release`` top          SIGNOFF PASS, 31 passed, 1,189 s  SIGNOFF PASS, 31 passed, 1,103 s
scan shift, partition / top            PASS, 2,952 / 3,162 cycles        PASS, 2,806 / 3,186 cycles
four-state simulation                  PASS, ``ID`` 0x4C50_4403          PASS, ``ID`` 0x4C50_4413
flat timing                            PASS, setup +0.057, hold +0.054   PASS, setup +0.224, hold +0.052
flat clock                             PASS, clk 4.090 ns, skew 0.496    PASS, clk 3.928 ns, skew 0.510
utilization, partition / top           PASS, 52.19 %, 2:1, 30 um         PASS, 51.99 %, 2:1, 30 um
idle power                             PASS, 10.96 %                     PASS, 12.00 %
TopMetal2 spacing                      PASS                              PASS
the kit's antenna deck, made stricter  PASS, worst ratio 200.4           PASS, no ratio over 200
pin sides, top                         PASS, 404 ports                   PASS, 404 ports
correlation, partition / top           PASS, 98.8 / 99.2 %               PASS, 98.2 / 99.6 %
clock shift, top                       PASS (a report)                   PASS (a report)
spare cells                            --                                PASS, 270 and 250 as placed
integration figures                    PASS, 195, none missing           PASS, 195, none missing
``make signoff``                       17 passed, 0 failed               19 passed, 0 failed
=====================================  ================================  ================================

The strict deck's report on the released top::

    Ant.b_Metal4        200.0       2         2        200.4  polygon: (2380.93,1637.22;2380.93,1638.06;2381.06,1638.06;2381.06,1637.22)
    PASS  antenna: 10 metal ratios between 200 and 220, no other violation

The two gates at 200.4 lie 76 um above partition 2, among the top's own logic, and the same two count
once on each of the five layers from Metal3 to TopMetal2. No gate inside a partition reaches 200.

The released top's worst setup path through the views is now +0.051 ns (slow), from
``u_partition3/summary_valid`` to the enable of the summary unit's clock gate, against +0.104 ns on the
first build; the derivative's rose from +0.102 to +0.205 ns. Legalization after the diodes were fixed
moved cells by up to 40.1 um on the released top and 29.6 um on the derivative's. Whether that moved the
path was not traced; it meets timing with margin at every corner.

Revision 3 against Release 1.5
------------------------------

==================================  ============================  ========================
figure                              depth 6, revision 3           depth 4, revision 3
==================================  ============================  ========================
setup, top through the views, slow  +0.051 (Release 1.5: +0.189)  +0.205 (+0.171)
hold, top through the views, fast   +0.054 (+0.053)               +0.062 (+0.059)
setup, flat, func, slow             +0.057 (+0.189)               +0.224 (+0.008)
hold, flat, fast                    +0.054 (+0.055)               +0.052 (+0.052)
top standard-cell area              483,431 um2 (489,492)         474,426 um2 (474,645)
placed cells, top                   29,903 (30,377)               29,499 (29,520)
top's own cells, synthesized        17,079 (17,040)               17,132 (16,981)
wire length, top                    2,845,653 um (3,076,282)      2,681,109 um (2,739,200)
insertion delay, flat clk, slow     4.090 ns (4.183)              3.928 ns (3.981)
SRAM clock lead, slow               0.303 to 0.403 ns             0.404 to 0.499 ns
power on the workload, top          143.05 mW (142.78)            126.13 mW (125.92)
idle power                          10.96 % (11.16 %)             12.00 % (12.06 %)
IR drop, top                        0.276 % (0.286 %)             0.216 % (0.235 %)
==================================  ============================  ========================

The revision 3 figures are those of commit 192a441's sign-off above. Release 1.5's depth 6 figures are
those of revision 2's ECO top. The workload's activity differs a
little, since the bench changed (4,751 cycles against 4,761).

What was not done
-----------------

- No ``make signoff`` of revision 3 from an empty ``build/``. Here it would take about 7 hours.
- ``make drc-extra-top`` ran on the released top's GDS of commit 192a441 after the sign-off above and
  passed (``PASS  drc          3 of 3 items passed, 4503 s``). It has not run on the derivative's top:
  ``make depth4-drc-extra-top`` checks the released top's GDS, since the derivative's settings do not set
  ``DRC_EXTRA_CONFIG``, so that run was stopped. ``make mutant-proofs`` did not run.
- The derivative's top SRAM leads reach 0.499 ns, inside the 0.3 to 0.5 ns window by 1 ps.
- The released top's setup margin through the views fell to 0.051 ns at the slow corner (0.104 ns on
  the first build). The cause was not traced.
