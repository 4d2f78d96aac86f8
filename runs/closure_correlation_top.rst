Closure: top correlation
========================

The top's correlation of global routing with extraction was 89.8 % of 8,894 endpoints within 0.357 ns in
Releases 1.1 and 1.2, against 95 %, with no endpoint that met its margin failing after extraction. The
partition reached 95.4 %. Three attempts at the top on the build of Release 1.1 came no closer. The
fourth, which took the kit's own wire resistance in place of the platform's and balanced the top's tree
on a trial global route, reached 99.8 % on a trial build and 99.8 % again in Release 1.3, which closes
the item (section Fourth attempt, and record ``release_1_3`` for the figures that count).

Diagnosis
---------

We timed the worst path to each of the 908 endpoints outside the tolerance in both sessions of ``make
correlation-top`` (``5_1_grt.odb`` with the global-route estimate, ``6_final.odb`` with the slow
extraction). For the 674 whose worst path starts at the same register in both, the shift splits as
follows (medians, extracted minus estimated)::

    group                         endpoints  slack    launch   data     capture
    u_merge/g_queue[].u_queue     222        +0.374   -0.127   -0.360   -0.105
    u_regfile/spacing[]           120        +0.528   -0.002   -0.188   +0.337
    u_merge/skid_word[]            49        +0.400   -0.127   -0.268   +0.009
    u_regfile/held_shots[]         32        +0.488   +0.010   -0.185   +0.315
    u_regfile/holding[]            32        +0.544   -0.002   -0.215   +0.321

Two causes stand out:

- Long data wires on Metal2 and Metal3 read 0.2 to 0.4 ns slow, since the set-up keeps the kit's
  resistance there (2.535 and 1.543 ohm/um against 0.44 ohm/um extracted). The merge queues, fed by the
  ``turn`` registers across the strip, are the largest group.
- The register file's registers are captured 0.3 ns later after extraction. The ECO's clock balance
  reads the extracted arrivals and adds buffers at both roots, since the top's tree, built on the kit's
  clock wire resistance, comes out early against the partitions' registers::

      clock balance, before: clk top registers 3.372 to 4.023 ns (mean 3.725), partitions' registers 3.860 to 4.366 ns, flat skew 0.994 ns; axi_aclk registers mean 3.388 ns
      clock balance: 2 buffers at the clk root, 5 at the axi_aclk root

  The reset path from ``u_reset/u_regfile_sync`` to the register file, on the ungated ``axi_aclk``
  branch, gains 0.6 ns of launch clock from the extraction, and the gated branch gains only 0.3 ns.

Attempts
--------

Each attempt started from the databases of Release 1.1 in a clone of its own, at 4 threads, and used
the partition's databases of Release 1.1.

1. Resistance-aware layer assignment (``global_route -resistance_aware``) at the top. Long nets should move
   to Metal4 and Metal5, where the kit's resistance is 1.4 to 1.6 times the extracted value. The layer
   usage hardly moved (Metal2 25.9 % against 27.0 %, Metal4 10.2 % against 9.9 %). Its global-route
   estimate against the final extraction of Release 1.1 gave 90.3 %, so the run was stopped during
   detailed routing.
2. The clock on Metal4 and Metal5 (``set_routing_layers -clock Metal4-Metal5``) with the same layer
   assignment, run to the final stage. The estimate of the clock came closer. The launch clock of the
   register file's reset path read 3.611 ns at global routing, against 4.010 ns before and about 3.39 ns
   extracted before the balance. The ECO's balance then added more delay than before (2 buffers at the
   clk root, 6 at the axi_aclk root), and the correlation fell to 87.3 %.
3. As 2, with the ECO's clock balance also run at the end of the tree stage on a trial global route, so
   that global routing and its repairs see the balanced tree. The tree stage added 4 buffers at the
   axi_aclk root and the ECO none. The register file's capture still moved by +0.47 ns (median), the
   merge queues spread wider, and the correlation was 87.5 %.

The first trial of 3 ran the balance inside the global-route stage and stopped with ``[ERROR EST-0104]
inconsistent parasitics state`` at the first repair after it, since the balance edits the netlist while
the estimate is live. The tree stage has no such repair after it.

Results
-------

==========================================  ============  ============  ============  ============
item                                        Release 1.1   attempt 1     attempt 2     attempt 3
==========================================  ============  ============  ============  ============
endpoints within 0.357 ns                   89.8 %        90.3 %        87.3 %        87.5 %
                                                          (estimate
                                                          only)
new failures after extraction               0             0             0             0
setup WNS at global routing                 0.165 ns      0.277 ns      0.405 ns      0.387 ns
setup WNS, final                            0.399 ns      --            0.560 ns      0.650 ns
ECO balance buffers, clk and axi_aclk root  2, 5          --            2, 6          1, 0
==========================================  ============  ============  ============  ============

The runs are ``top_correlation_b_*`` and ``top_correlation_c_*`` in ``runs.csv``. Attempts 2 and 3 left
more setup slack at the final stage. They were not taken, since the flow changes were made for the
correlation and missed it. Their flat clock, sign-off and DRC checks were not run.

What limited it
---------------

The requirements ask for the technology set-up to only remove or tighten, so no layer may take less
resistance than the kit gives it. On the top's long wires that leaves the estimate up to 0.4 ns slow on
the data path, and the clock balance that follows the extraction moves the top's registers after the
global route has been estimated. A guide-fitted resistance below the kit's value gave 97.7 % in the
first full pass and is no longer allowed (record ``rc_fit``).

Not done: routing the top's long nets on TopMetal1, whose kit and extracted resistance agree. TopMetal1
carries the top's power straps over the strip and is the partitions' supply over the partitions, so it
would need a new grid.

Fourth attempt
--------------

The floor of the layer RC table was the larger of the tech LEF's figure and the flow platform's
``setRC.tcl``, which is a correlation result of other designs and no figure of the kit. With the LEF's
own figure as the floor (record ``rc_fit``), Metal2 to Metal5 take 0.515 ohm/um, against 2.535 to
0.631 ohm/um before and 0.35 to 0.43 ohm/um fitted. That removes the first cause. For the second, the
tree stage now ends with the ECO's clock balance on a trial global route (``cts_top.tcl``), so the tree
that global routing estimates is already balanced on routed wires. The balance runs after the tree
stage's repairs, because a repair on the global-route estimate after a netlist change stops with
EST-0104.

Two trial builds were made, each at 8 threads from an empty ``build/``:

- With the table fitted to the nominal extraction, the partition fell to 92.5 %. Its ECO, which repairs
  on the slow extraction with capacitance 12 % up, found 32 slew violations that global routing had not
  seen and buffered the reset net of the shot-valid array, so 271 endpoints there moved by about
  +0.45 ns. The top of that trial stopped in its second ECO round, where the balance did not find the
  ``axi_aclk`` root chain (below).
- With the table fitted to the slow extraction, both levels passed. This is the flow of Release 1.3.

==========================================  ============  ============  ==============
item                                        Release 1.2   trial,        trial,
                                                          nominal fit   slow fit
==========================================  ============  ============  ==============
partition, endpoints within 0.357 ns        95.4 %        92.5 %        98.7 %
top, endpoints within 0.357 ns              89.8 %        not reached   99.8 % of 8,894
new failures after extraction, both levels  0             0, partition  0
top setup WNS at global routing             0.165 ns      --            0.203 ns
top setup WNS, final (flow's report)        0.399 ns      --            0.148 ns
==========================================  ============  ============  ==============

The top's correlation session reads 11,057 endpoints of which 8,894 have a setup check, as before.

The clock balance, before and after. In Release 1.2 the ECO's first round added 2 buffers at the
``clk`` root and 5 at the ``axi_aclk`` root, and 16 at early leaves. In the slow-fit trial the tree stage
added 2 at the ``axi_aclk`` root and 56 at early leaves on its trial route, and the ECO's first round then
added 1 at the ``clk`` root, 2 at the ``axi_aclk`` root and 20 at early leaves, and its second round none
at the roots. ``make clock-shift-top`` gives each register group's mean clock arrival at global
routing and after extraction (slow corner)::

    Release 1.2        grt      final    shift
    clk registers      4.094    4.004    -0.090 ns
    axi_aclk registers 3.762    4.053    +0.291 ns
    partition pins     1.829    1.813    -0.016 ns

    slow-fit trial     grt      final    shift
    clk registers      4.025    3.996    -0.029 ns
    axi_aclk registers 3.995    4.029    +0.034 ns
    partition pins     1.783    1.819    +0.036 ns

The register file's capture, which had moved by +0.29 ns after global routing, now moves by +0.03 ns.
The global-route estimate still reads the top's tree slower than the routed wires: before the ECO's
balance the extracted ``axi_aclk`` registers stood 0.22 ns earlier than estimated, and the balance, which
centres the top's registers on the partitions' registers, brings them back to about where the estimate
had put them.

The nominal-fit trial's second ECO round stopped with ``clock balance: no chain of delay buffers at the
root of axi_aclk``. The balance looked for the root chain only at the first buffer behind the port and
asked that its one load stand within 20 um, and legalization had moved the buffers that earlier rounds
added further apart. It now walks the chain and takes the first pair within 20 um, or else the first
pair. The slow-fit trial ran with that change.
