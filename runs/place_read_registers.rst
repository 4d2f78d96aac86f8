Placement: read registers held at the SRAM pins
===============================================

The SRAM read takes 5.1 to 5.6 ns of the 7.142 ns cycle, so each macro output goes straight into a
register that must sit at the pin. Left to the timing-driven placer, the top's collision log register
was pulled towards the access bridge, and its worst read path crossed a millimetre of buffered wire::

    u_summary/u_log/u_macro/A_DOUT[61] (RM_IHPSG13_1P_256x64_c2_bm_bist)     5.442
    u_summary/u_log/wire12498/X (sg13g2_buf_4)                               5.639
    ...                                                                      (five buffers)
    u_summary/u_log/read_data[61]$_DFF_P_/D (sg13g2_sdfrbpq_1)              6.303   slack 0.299

A fence (an exclusive region with a group for each SRAM's registers) made the global placer diverge
(``GPL-0305`` and then ``GPL-0307``) on regions of 32 and 64 cells.

Fix: the place stage now puts the register behind each SRAM data output in the first row past the halo
in front of its pin, holds it FIRM through both global placements and frees it for repair and
legalization. It fails if a data output drives anything but one register.

Worst distance from a data pin to its register, with the same floorplans and views:

=================================  ========  ========
SRAM                               before    after
=================================  ========  ========
partition, candidate macro 0       38.2 um   23.8 um
partition, candidate macro 1       27.5 um   19.2 um
partition, candidate macro 2       56.7 um   19.2 um
partition, count macro             49.0 um   23.8 um
top, schedule table                141.3 um  29.8 um
top, collision log                 1,203 um  29.8 um
=================================  ========  ========

==========================  ========  ========  ========  ========
                            partition           top
--------------------------  ------------------  ------------------
                            before    after     before    after
==========================  ========  ========  ========  ========
setup WNS, slow (ns)        0.974     0.926     0.414     0.249
hold WNS, fast (ns)         -0.190    -0.198    -0.157    -0.168
cells                       21,861    21,854    23,019    22,990
==========================  ========  ========  ========  ========

The worst top path after the change is not an SRAM path. It runs from the lane 0 photon skid on the
south edge to the lane idle counter in the core-domain control (``u_control/quiet_count``), about 1.5 mm
up, through weak gates (an ``sg13g2_or3_1`` on 0.141 pF, an ``sg13g2_nor3_1`` taking 1.24 ns) that the
place stage does not repair for timing. In the run before, that path met at 0.819 ns with the control,
register file and skids in the same places, so the difference lies in how ``repair_design`` buffered its
long nets, not in the SRAM registers. Both levels stay well within the place stage's margin of
-0.36 ns, and the path is left to the timing repair after the tree.
