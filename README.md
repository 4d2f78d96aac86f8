Canary-LPD
==========

Canary-LPD is a lidar pulse-pair discriminator for an automotive SPAD lidar SoC, on IHP SG13G2 at 140 MHz
(slow corner, 1.08 V, 125 C). Four photon lanes come in from the TDC array. For each shot the block fires
a laser pulse pair at one of eight hopped spacings, finds the photon pairs at its own spacing and sends
them out as events, two a cycle, while it counts pairs at the other spacings per pixel and per shot so
that the hop sequencer can avoid spacings that other lidars use. The top `lpd_top` holds four copies of
the hardened partition `lpd_partition`, one a lane. The block comes as two products: the released block
at a candidate depth of 6 (18 SRAM macros) and its derivative at depth 4 (14 SRAM macros, spare cells).

![Routed top level of the released block, revision 3 at depth 6](runs/lpd_top_small.png)

Revision 3
----------

Revision 3 is the current design of both products. It changes the top's run control so that count-window
accesses during Stopping no longer restart the drain's idle wait or meet the close in a partition, and
`ID` reads 0x4C50_4403 (0x4C50_4413 at depth 4). Both products are built whole from its RTL, the
partitions unchanged in function (record `runs/revision3.rst`).

`make signoff NUM_CORES=8` of commit `192a441` ran every sign-off run and own check of both products
and ended with **36 passed and 0 failed** (builds 4,472 s, checks 4,527 s). It rebuilt both tops from
detailed routing on. Their global routing, whose script had changed, ran just before in the same
checkout from the same content, and every earlier stage came from a build of the same content. No
`make signoff` of revision 3 from an empty `build/` has run.

**Both products pass every check: the released block 17 of 17, the derivative 19 of 19.** `signoff run`
gives SIGNOFF PASS on all four levels, and `signoff run --release` as well, each in its own `--out`.
The top places each partition input's diode in one of the three rows nearest its pin and keeps Metal5 out
between them, so the kit's antenna deck made stricter (`make antenna-strict`) now finds no metal ratio
over 220 on either top's GDS.

### Released block, depth 6

The table gives each target against revision 3's figure on the build that `make signoff` checked,
unless it names another run.

| target | specification | measured | run |
|---|---|---|---|
| photons a cycle, sustained | 3.98 at least | 3.9967 | bench `test=workload` |
| events a cycle, sustained | 1.98 at least | 1.9967 | bench `test=workload` |
| photon-to-event latency | 12 cycles at most | 11 cycles, exactly 11 for isolated pairs in every lane | bench `test=latency` |
| setup and hold, partition, extracted | met in every mode and corner | setup +0.383 ns (slow), +1.845 ns (fast); hold +0.168 ns (slow), +0.055 ns (fast) | sign-off `slack` |
| setup and hold, top, through the partition's views | met in every mode and corner | setup +0.051 ns (slow), +2.338 ns (fast); hold +0.200 ns (slow), +0.054 ns (fast); an estimate, through the views | sign-off `slack` |
| flat timing across the hierarchy | met | setup +0.057 ns (func, slow), +2.320 ns (fast); hold +0.168 ns (slow), +0.054 ns (fast); shift mode met | `make flat-timing` |
| insertion delay, flat | 5.1 ns at most | clk 4.090 ns (4.295 ns derated), axi_aclk 3.944 ns (slow) | `make flat-clock` |
| skew, flat | 0.6 ns at most | clk 0.496 ns, axi_aclk 0.354 ns (slow); 0.217 and 0.126 ns (fast) | `make flat-clock` |
| SRAM clock lead | 0.3 to 0.5 ns | 0.303 to 0.403 ns, all 18 macros (slow) | `make flat-clock` |
| IR drop | 1.5 % a level | partition 0.041 %, top 0.276 % | sign-off `ir` |
| idle power | 15 % of full load at most | 10.96 % (18.97 of 173.17 mW) | `make power-idle` |
| utilization | 52 % a partition, within 1 point | 52.19 % | `make util-partition` |
| partition outline | 3:2 | 999.84 x 1,493.10 um die (1.493), 1,492,861 um2 | `make util-partition` |
| top outline | 2:1, channels 30 um at most | 4,144.80 x 2,071.44 um die (2.001), 8,585,705 um2; channels 30.00 um | `make util-top` |
| correlation, global route against extraction | 95 % within 5 % of the period, no new failure | partition 98.8 %, top 99.2 %, none | `make correlation-partition`, `correlation-top` |
| pin sides | photons south, events north, laser east, AXI west | all 404 ports on their edge and layer | `make pin-sides-top` |
| DRC, LVS | clean | clean at both levels; the kit's extra rules clean on the top's GDS | sign-off `drc`, `lvs`; `make drc-extra-top` |
| antennas | the kit's rules | sign-off clean; the kit's own deck, made stricter, on the top's GDS: 10 metal ratios from 200 to 220 (worst 200.4, on 2 gates), none over the 220 that may stand | sign-off `antenna`; `make antenna-strict` |
| TopMetal2 wide-line spacing | 5 um where over 5 um wide for 50 um | no TopMetal2 line over 5 um wide | `make tm2-spacing` |
| SRAM macros | 18 planned at depth 6 | 18 (16 in the partitions, 2 at the top) | sign-off `size`, floorplan reports |
| scan shift | every chain | partition 2 chains, 2,952 cycles; top 11 chains, 3,162 cycles | `make scan-sim-partition`, `scan-sim-top` |
| partition cells (synthesized) | 16,000 | 16,177 at `CANDIDATE_DEPTH` 6 | sign-off `size` |
| top's own cells (synthesized) | 12,000 | 17,079 | sign-off `size` |
| coverage | 90 % of lines and branches | partition 100 % and 100 %, top 100 % and 100 % | sign-off `coverage` |
| mutants | 85 % of all, 70 % of control | partition 93.3 % and 85 %, top 90 % and 85 % | sign-off `mutants` |
| integration figures | every figure read | 195 printed, none missing | `make integration-figures` |

### Derivative, depth 4

Revision 3's function with `CANDIDATE_DEPTH` 4, `ID` 0x4C50_4413, on its own outlines, with spare cells at
both levels, built on the technology set-up that `make handoff` writes for the next block. The table
gives each target against the derivative's figure on the same run.

| target | specification | measured | run |
|---|---|---|---|
| photons and events a cycle, sustained | 3.98 and 1.98 at least | 3.9967 and 1.9967 | bench `test=workload` |
| photon-to-event latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| setup and hold, partition, extracted | met in every mode and corner | setup +0.812 ns (slow), +1.964 ns (fast); hold +0.134 ns (slow), +0.052 ns (fast) | sign-off `slack` |
| setup and hold, top, through the partition's views | met in every mode and corner | setup +0.205 ns (slow), +2.341 ns (fast); hold +0.207 ns (slow), +0.062 ns (fast); an estimate, through the views | sign-off `slack` |
| flat timing across the hierarchy | met | setup +0.224 ns (func, slow), +2.337 ns (fast); hold +0.140 ns (slow), +0.052 ns (fast); shift mode met | `make depth4-flat-timing` |
| insertion delay, flat | 5.1 ns at most | clk 3.928 ns (4.124 ns derated), axi_aclk 3.793 ns (slow) | `make depth4-flat-clock` |
| skew, flat | 0.6 ns at most | clk 0.510 ns, axi_aclk 0.315 ns (slow); 0.217 and 0.137 ns (fast) | `make depth4-flat-clock` |
| SRAM clock lead | 0.3 to 0.5 ns | 0.404 to 0.499 ns, all 14 macros (slow) | `make depth4-flat-clock` |
| IR drop | 1.5 % a level | partition 0.037 %, top 0.216 % | sign-off `ir` |
| idle power | 15 % of full load at most | 12.00 % (18.96 of 158.04 mW) | `make depth4-power-idle` |
| utilization | 52 % a partition, within 1 point | 51.99 % | `make depth4-util-partition` |
| partition outline | 3:2, die goal 1,190,000 to 1,300,000 um2 | 913.92 x 1,364.58 um (1.493), 1,247,117 um2 | `make depth4-util-partition`, sign-off `goals` |
| top outline | 2:1, channels 30 um at most, die goal 6,850,000 to 7,500,000 um2 | 3,801.12 x 1,901.34 um (1.999), 7,227,222 um2; channels 30.00 um | `make depth4-util-top`, sign-off `goals` |
| correlation, global route against extraction | 95 % within 5 % of the period, no new failure | partition 98.2 %, top 99.6 %, none, on the handed-off layer RC table as it is | `make depth4-correlation-partition`, `correlation-top` |
| pin sides | photons south, events north, laser east, AXI west | every port on its edge and layer | `make depth4-pin-sides-top` |
| DRC, LVS | clean | clean at both levels; the kit's extra rules not run on revision 3 | sign-off `drc`, `lvs` |
| antennas | the kit's rules | sign-off clean; the kit's own deck, made stricter, on the top's GDS: no gate over a metal ratio of 200 | sign-off `antenna`; `make depth4-antenna-strict` |
| TopMetal2 wide-line spacing | 5 um where over 5 um wide for 50 um | no TopMetal2 line over 5 um wide | `make depth4-tm2-spacing` |
| SRAM macros | 14 | 14 (12 in the partitions, 2 at the top) | sign-off `size`, floorplan reports |
| spare cells | about 1 % of cell area | partition 27 clusters (270 cells), top 25 (250 cells), all on their masters and places in the final layout | `make depth4-spares-partition`, `spares-top` |
| scan shift | every chain, spares included | partition 2 chains (2,597 flops with 27 spare flops), 2,806 cycles; top 11 chains, 3,186 cycles | `make depth4-scan-sim-partition`, `scan-sim-top` |
| partition cells (synthesized) | 16,000 estimated | 14,295 at `CANDIDATE_DEPTH` 4 | sign-off `size` |
| top's own cells (synthesized) | 12,000 estimated | 17,132 | sign-off `size` |
| coverage | 90 % of lines and branches | partition 100 % and 100 %, top 100 % and 100 % | sign-off `coverage` |
| mutants | 85 % of all, 70 % of control | partition 93.3 % and 85 %, top 90 % and 85 % | sign-off `mutants` |
| integration figures | every figure read | 195 printed, none missing | `make depth4-integration-figures-view` |

Timing of the top reads the partition by its Liberty views, as sign-off does; flat timing links both
netlists with their own extraction. Sign-off extracts with the kit's nominal rules and reads the slow
corner with capacitance 12 % up and the fast corner 12 % down, and the flow does the same.

Derivative at depth 4
---------------------

The derivative is revision 3's function with `CANDIDATE_DEPTH` 4: two candidate macros and a count macro a
partition, 14 SRAM macros in all, smaller outlines, spare cells at both levels, and `ID` 0x4C50_4413 (plan,
section Derivative at depth 4; interface note, section Registers). Its sources are a copy of the project's
files with `derivative/depth4.patch` applied. `make depth4-TARGET` runs a target of
the project for it, with its own scripts and folders, on the technology set-up that `make handoff`
writes for the next block. Its first trials are recorded in `runs/depth4_build.rst`.

Revision 2 and the ECO that first made it
-----------------------------------------

`rtl/` holds revision 3, and `make` builds both levels whole from it. Releases 1.4 and 1.5 made revision
2's top as a functional ECO on revision 1's final top database (record `runs/eco_revision2.rst`). That
ECO's patch, register list, make fragment and sign-off configuration stay in `eco/`, outside the build and
CI. They run at commit `3b7cf39`, where they lie in `mk/` and `signoff/` and `rtl/` holds revision 1.

RTL freeze
----------

The RTL is frozen as of this pass. An RTL change from here needs a reason from a report, a review or a
failing test, named in its commit. Coverage is part of CI. Assertions were added to the RTL after the
freeze, in a section of their own at the end of each module they check, and they leave both synthesized
netlists unchanged.

Tools
-----

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog (the own scan, four-state and power
simulations), KLayout, SymbiYosys with ABC (`make mutant-proofs` only), and the IHP SG13G2 kit in
`$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

Test
----

    make ci

runs the checks that CI runs: the lock, the technology set-up's refusal of a layer RC table below the
tech LEF's figures, the bench on both levels with coverage and mutants, every bench run on the RTL at
seeds 2 to 201 (`make bench-seeds`; sign-off's bench runs the default seed 1), the partition flow through
global placement with its checks, the supply overlap check on a bad grid, the early sign-off checks on
both levels, and the floorplan target check with its bad case. A third lane runs the derivative's
lock, its bench checks on both levels with coverage and mutants, its partition through global placement
with the placement checks and the early sign-off checks, and its floorplan target check with its bad case.
The benches on the RTL run in one lane, the flow in a second and the derivative in a third, since one
after the other they took over 20 minutes. CI passed on the landing of commit d9cd023 in 1,034 s. It
prints `N passed, N failed` at the end, and fails on a step that left no verdict. `.ci/run` installs what
it needs and calls it.

    make signoff

builds and checks both products from one clean commit, side by side: the released block at `NUM_CORES`
threads and the derivative at 7, each with its own verdict list (`build/checks/signoff.verdicts` and
`build/checks_depth4/signoff.verdicts`). `make signoff-depth6` and `make signoff-depth4` do the same for
one product. For each product it builds both levels to GDS with their hand-off views (`make handoff`),
runs `signoff run` on the partition and on the top, and then the project's own checks: scan shift through
every chain, the four-state simulation, flat timing and flat clock, utilization, idle power, TopMetal2
spacing, the strict antenna deck, the pin sides, the correlation at both levels, the top's clock shift
after global routing and, last, the integration figures. The derivative adds the spare-cell check at both
levels (`make spares-partition`, `make spares-top`). It refuses a checkout that is not one clean commit
and names the commit it built. No own clock-path slew check is part of it, since no SDC limits slew on
clock paths alone; the top's design-wide 0.75 ns limit is held by sign-off's electrical check.

Build
-----

| target | what it builds |
|---|---|
| `make tech` | technology set-up from the installed kit (`build/tech/`) |
| `make synth-partition`, `make synth-top` | ORFS synthesis |
| `make place-partition`, `make place-top` | floorplan, scan, power grid and global placement |
| `make cts-partition`, `make final-partition`, `make final-top` | tree, global route, detailed route, two ECO rounds, extraction, GDS |
| `make abstract-partition` | LEF and Liberty views of the partition for the top |
| `make handoff` | hand-off views of both levels in `build/handoff/` (GDS, LEF, netlist, Liberty and SPEF for each corner, SDC for each mode) and the technology set-up in `build/handoff/platform/`, then a read-back of the top's views by OpenROAD and OpenSTA |
| `make handoff-readback-bad` | the read-back on four copies of the top's views with one fault each, all of which must fail |
| `make rc-fit` | the layer RC fit to OpenRCX extraction (`flow/tech/layer_rc_fit.tsv`) |
| `make tech-rc-bad` | the technology set-up on a layer RC table below the tech LEF's figures, which it must refuse |
| `make bench-seeds` | every bench run on the RTL at seeds 2 to 201 (`BENCH_SEEDS`), in CI |
| `make bench-late-shot-bad` | the bench on a copy of the RTL whose sequencer fires one cycle late, which must fail |
| `make bench-reset-gate-bad` | the bench from a zero start on a copy of the RTL whose partition root gate is not opened by the reset, which must fail on its port checks |
| `make pin-sides-top`, `make pin-sides-bad` | the top's ports against their edges and layers, and the check on a copy with five pin faults |
| `make clock-shift-top` | mean clock arrival of the top's register groups at global routing and after extraction |
| `make integration-figures` | every figure of the integration notes, read from one build (`FIGURES_BUILD`) |
| `make image-clock-top` | picture of the top's clock nets on its final layout |
| `make image-clock-partition` | picture of the partition's clock nets on its final layout |
| `make drc-extra-top` | sign-off's DRC with the kit's extra rules on the top (`DRC_EXTRA_CONFIG` for another), outside `make signoff` |
| `make signoff-partition`, `make signoff-top` | `signoff run` on each level |
| `make depth4-copy` | the derivative's sources in `build/depth4/src` |
| `make depth4-TARGET` | a target for the derivative, for example `make depth4-final-top`; the release and CI are refused |
| `make depth4-view` | a view of the derivative's folders under the released names (`build/depth4/view`), which its own checks read |
| `make spares-partition`, `make spares-top`, `make spares-bad` | every spare cell that placement listed, on its master and place in the final layout, and the check on a copy with a spare gate removed and a spare flop moved |
| `make mutant-proofs` | formal miters of the surviving mutants (`build/proofs/`), outside CI; it fails while any miter ends in a counterexample or no verdict; `make depth4-mutant-proofs` runs them on the derivative's copy at depth 4 (`--depth 4`) |

Every stage writes its database under `build/<level>/` and reruns only when the content of its inputs
changes.

Layout
------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/`, `tb/` | reference model and self-checking bench |
| `flow/` | technology set-up, ORFS configuration, own Tcl stages, constraints by mode |
| `eco/` | revision 2's ECO on revision 1's layout, which runs at commit `3b7cf39` |
| `derivative/` | the derivative's patch on the project's sources |
| `signoff/` | sign-off configuration and locked limits; a pending list when an item is open |
| `doc/` | plan (the specification), interface, design review, integration notes |
| `runs/` | table and records of the runs |
| `tests/cases/` | inputs written for the project's own checks |
