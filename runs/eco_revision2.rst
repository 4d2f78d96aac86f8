ECO: revision 2 on the released top
===================================

Revision 2 (fallback to the first enabled slot, ``ID`` 0x4C50_4402) is made by ``make eco-top`` on the
final database of Release 1.3's top, as the plan describes (section Revision 2 by ECO). We developed the
stage on the Release 1.3 build itself, at 8 threads. These are the trials that decided its form. The
figures of the final stage are those of Release 1.4 (record ``release_1_4``).

Cone copy
---------

The patched copy synthesizes to the same modules as the frozen RTL except three. The sequencer grows
from 1,019 to 1,072 cells and the register file shrinks by one. The summary unit, whose RTL is unchanged,
also comes out different in structure (1,665 against 1,712 cells). Yosys numbers its internal names in
the order it meets them, so the longer sequencer shifts the order of later passes. A structural
comparison of the two netlists therefore cannot find the changed registers, and only 77 of the 819 cells
in the copied cones have a structurally equal net in the frozen netlist. We name the changed registers
from the RTL difference instead (``eco/revision2_registers.txt``), and sign-off's equivalence check
against the reference netlist catches one left out.

``flow/scripts/eco_cones.py`` reads the reference netlist, flattened by Yosys with ``/`` between levels as
the database names its instances, and writes the cones of the 29 listed registers::

    eco_cones.py: 29 registers, 819 cells, 819 nets, 278 leaves, 0 constants

The database escapes brackets in hierarchical instance names (``u_sequencer/laser_index\[0\]$_DFFE_PN0P_``),
and the first trial stopped with ``cone input u_sequencer/laser_index[0]$_DFFE_PN0P_/Q is not in the start
database`` until the script wrote them so. The RTL name ``open_first`` is not in the netlist, since
synthesis keeps that register as ``applied_index``. ``make eco-cones-bad`` shows the script stopping on
that name, and CI runs it.

Trials
------

All trials copied the same 819 cells and swept the same 470 cells of the old cones.

1. The sweep crashed (signal 11) on a net that it had already destroyed, reached a second time through
   another input. It now keeps the nets it has swept.
2. Timing repair with every start cell and net kept (``set_dont_touch``) stopped at once on a start net
   that a cone reads::

       [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_sequencer/_0960_/A' is dont_touch. Cannot insert a buffer.
       [ERROR RSZ-3006] Failed to insert buffer before loads for net u_sequencer/entry\[8\]

   With those nets kept as well, repair passed, and antenna repair then stopped on a kept net
   (``ODB-0373``). The ECO now releases every net and cell before the antenna rounds, and the supply
   nets are never kept.
3. New cells at the mean of the cells they connect to, repaired before legalization on no wire
   parasitics. The first round routed clean, and the second round's extraction gave a setup slack of
   -5.154 ns at ``u_sequencer/laser_spacing[10]``. The cone's chain of multiplexer gates was spread in
   steps of about 100 um over the 1,000 um from the spacing registers to the laser port register, and an
   ``sg13g2_o21ai_1`` drove 0.214 pF with a 3.17 ns slew. The frozen top had a slack of +1.748 ns on this
   register, with the same gates in a cluster and two placement buffers on the long run.
4. Each cone input through its own buffer at its driver, and repair on placement estimates, still before
   legalization. The estimate gave +0.008 ns after repair and the extraction -2.445 ns, and the second
   round's repair left -0.533 ns on 15 ``laser_spacing`` registers. Legalization had moved the cells away
   from the places that repair had timed, and the chain still crossed from x 2,684 to 3,744 um in nine
   gates.
5. Cells at the mean place of the registers they feed, legalized before repair. Before repair the
   estimate gave -0.140 ns, and after it +0.283 ns. Global routing then crashed twice in the same place::

       Signal 11 received
        2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
        3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

   The edits and the first legalization now end one incremental routing session, and the repairs run in
   a second one.

Not done
--------

- The frozen flow's clock balance (``clock_balance_top.tcl``) is not run, since the ``[frozen]`` table
  keeps the clock tree and the change adds no register.
- We did not try to cut the copied cones at nets that are equal in both netlists by function. A formal
  comparison of that kind would shrink the change, but no tool of the flow computes it.
