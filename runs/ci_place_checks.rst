Placement checks
================

``make ci-place`` builds the partition through global placement and runs ``flow/scripts/check_place.tcl``
on it. It fails on a warning while the SDC is read (a name that matches nothing), on any finding of
``check_setup -verbose`` (unconstrained endpoints, unclocked registers, ports without delay), on a macro
that is unplaced, outside the core, off the manufacturing grid, turned other than R0 or MX, overlapping
another macro or failing ``check_placement``, on a supply pin off VDD or VSS or a net that fails
``check_power_grid``, and on TopMetal2 lines wider than 5 um that run side by side for over 50 um less
than 5 um apart.

The first run failed on the constraints of that time::

    FAIL check_setup (4)
      Warning: There is 1 input port missing set_input_delay.
      rst_n
      Warning: There is 1 unconstrained endpoint.
      u_reset_sync/first$_DFF_P_/D

The SDC then gave ``rst_n`` an input delay under its ``set_max_delay``, and the check passed.

``make ci-place-selftest`` writes one faulty copy of the placed partition or its SDC for each check and
runs the check on it. Each fault failed its own check::

    selftest: fault sdc fails check sdc as it must
    selftest: fault endpoint fails check check_setup as it must
    selftest: fault macro fails check macros as it must
    selftest: fault supply fails check supplies as it must
    selftest: fault topmetal2 fails check topmetal2 as it must

``make check-place-top`` runs the same checks on the placed top. Its first run found::

    FAIL macros (1)
      u_summary/u_log/u_macro lies outside the core

``place_macro`` had moved the collision log 0.1 um east to put its pins on tracks, past the core's edge.
The top's SRAMs are now placed with ``-exact`` on the site grid, and every check passes at both levels. The
top reads 62 TopMetal2 lines, all 4 um wide.
