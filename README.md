Canary-LPD
==========

Canary-LPD is a lidar pulse-pair discriminator for an automotive SPAD lidar SoC, on IHP SG13G2 at 140 MHz
(slow corner, 1.08 V, 125 C). Four photon lanes come in from the TDC array. For each shot the block fires
a laser pulse pair at one of eight hopped spacings, finds the photon pairs at its own spacing and sends
them out as events, two a cycle, while it counts pairs at the other spacings per pixel and per shot so
that the hop sequencer can avoid spacings that other lidars use. The top `lpd_top` holds four copies of
the hardened partition `lpd_partition`, one a lane. The block comes as two products: the released block
at a candidate depth of 6 (18 SRAM macros) and its derivative at depth 4 (14 SRAM macros, spare cells).

![Routed top level of the released block, revision 2 at depth 6, Release 1.5](runs/lpd_top_eco_final.png)

Release 1.5
-----------

Release 1.5 is both products, built and checked by one `make signoff` at 8 threads from an empty
`build/` in a clean clone of commit `791d54b`, which the run checked at its start and after its last
check (record `runs/release_1_5.rst`). The builds ran side by side for 169 minutes and the checks for
91 minutes. Later commits change only documents and run records.

**The released block at depth 6 is signed off. The derivative at depth 4 is signed off.**

- `make signoff` ended with **37 passed and 0 failed**: 18 verdicts for the released block and 19 for the derivative.
- `signoff run` gives **SIGNOFF PASS** on every level: the released partition (29 checks), revision 1's
  top (30), revision 2's top (31, `signoff/lpd_top_eco.toml`), the derivative's partition
  `lpd_partition_depth4` (29) and its top `lpd_top_depth4` (30). `signoff run --release` gives SIGNOFF
  PASS on all five (30, 31, 32, 30 and 31 checks).
- The released block's final databases are byte for byte Release 1.4's, and its GDS files differ only
  in their date records. The derivative's are byte for byte those of its build in the working tree
  (record `runs/depth4_build.rst`).

### Released block, depth 6

Revision 2, made by functional ECO 1 on the top of Release 1.3, with the partition untouched. When no
enabled slot of a schedule entry qualifies, the sequencer fires the first enabled slot, and `ID` reads
0x4C50_4402. Release 1.4 (record `runs/release_1_4.rst`) was this product alone. The ECO's frozen check
passes with 1,187 cells added, 434 removed, none resized or moved, and 2,706 nets routed again, within
its goals of 1,500, 500, 0, 0 and 4,500. The ECO changed the base layers and Metal1 to Metal5, so it is
not metal-only (`make eco-layers`). The table gives each target against revision 2's figure in
Release 1.5 unless it names another run.

| target | specification | measured | run |
|---|---|---|---|
| photons a cycle, sustained | 3.98 at least | 3.9967 | bench `test=workload` |
| events a cycle, sustained | 1.98 at least | 1.9967 | bench `test=workload` |
| photon-to-event latency | 12 cycles at most | 11 cycles, exactly 11 for isolated pairs in every lane | bench `test=latency` |
| setup and hold, partition, extracted | met in every mode and corner | setup +0.383 ns (slow), +1.845 ns (fast); hold +0.168 ns (slow), +0.055 ns (fast) | sign-off `slack` |
| setup and hold, top, through the partition's views | met in every mode and corner | setup +0.189 ns (slow), +2.218 ns (fast); hold +0.183 ns (slow), +0.053 ns (fast); an estimate, through the views | sign-off `slack` |
| flat timing across the hierarchy | met | setup +0.189 ns (func, slow), hold +0.055 ns (fast); shift mode met | `make flat-timing` |
| insertion delay, flat | 5.1 ns at most | clk 4.183 ns (4.392 ns derated), axi_aclk 4.236 ns (slow) | `make flat-clock` |
| skew, flat | 0.6 ns at most | clk 0.495 ns, axi_aclk 0.521 ns (slow); 0.235 and 0.204 ns (fast) | `make flat-clock` |
| SRAM clock lead | 0.3 to 0.5 ns | 0.303 to 0.433 ns, all 18 macros (slow) | `make flat-clock` |
| IR drop | 1.5 % a level | partition 0.041 %, top 0.286 % | sign-off `ir` |
| idle power | 15 % of full load at most | 11.16 % | `make power-idle` |
| utilization | 52 % a partition, within 1 point | 52.19 % | `make util-partition` |
| partition outline | 3:2 | 999.84 x 1,493.10 um die (1.493), 1,492,861 um2 | `make util-partition` |
| top outline | 2:1, channels 30 um at most | 4,144.80 x 2,071.44 um die (2.001), 8,585,705 um2; channels 30.00 um | `make util-top` |
| correlation, global route against extraction | 95 % within 5 % of the period, no new failure | partition 98.8 %, none; top 99.8 %, none (revision 1's build, since the ECO has no estimate stage) | `make correlation-partition`, `correlation-top` |
| pin sides | photons south, events north, laser east, AXI west | all 404 ports on their edge and layer | `make pin-sides-top` |
| DRC, LVS | clean | clean at both levels; the kit's extra rules clean on revision 2's GDS (862 rules, run on Release 1.4's GDS, whose records are the same but for dates) | sign-off `drc`, `lvs`; `make drc-extra-top` |
| antennas | the kit's rules | sign-off clean; the kit's own deck on the top's GDS: two gates at a metal ratio of 200.1, within the 220 that may stand | sign-off `antenna`; `make antenna-strict` |
| TopMetal2 wide-line spacing | 5 um where over 5 um wide for 50 um | no TopMetal2 line over 5 um wide | `make tm2-spacing` |
| SRAM macros | 18 planned at depth 6 | 18 (16 in the partitions, 2 at the top) | sign-off `size`, floorplan reports |
| scan shift | every chain | partition 2 chains, 2,952 cycles; top 11 chains, 3,162 cycles | `make scan-sim-partition`, `scan-sim-top` |
| partition cells (synthesized) | 16,000 | 16,177 at `CANDIDATE_DEPTH` 6 | sign-off `size` |
| top's own cells (synthesized) | 12,000 | 17,040 (revision 1: 16,961) | sign-off `size` |
| coverage | 90 % of lines and branches | partition 100 % and 100 %, top 100 % and 100 % | sign-off `coverage` |
| mutants | 85 % of all, 70 % of control | partition 93.3 % and 85 %, top 90 % and 85 % | sign-off `mutants` |

### Derivative, depth 4

Revision 2's function with `CANDIDATE_DEPTH` 4, `ID` 0x4C50_4412, on its own outlines, with spare cells at
both levels, built on the technology set-up that `make handoff` writes for the next block. The table
gives each target against the derivative's figure in Release 1.5.

| target | specification | measured | run |
|---|---|---|---|
| photons and events a cycle, sustained | 3.98 and 1.98 at least | 3.9967 and 1.9967 | bench `test=workload` |
| photon-to-event latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| setup and hold, partition, extracted | met in every mode and corner | setup +0.812 ns (slow), +1.964 ns (fast); hold +0.134 ns (slow), +0.052 ns (fast) | sign-off `slack` |
| setup and hold, top, through the partition's views | met in every mode and corner | setup +0.171 ns (slow), +2.113 ns (fast); hold +0.229 ns (slow), +0.059 ns (fast); an estimate, through the views | sign-off `slack` |
| flat timing across the hierarchy | met | setup +0.008 ns (func, slow), +2.079 ns (fast); hold +0.140 ns (slow), +0.052 ns (fast); shift mode met | `make depth4-flat-timing` |
| insertion delay, flat | 5.1 ns at most | clk 3.981 ns (4.180 ns derated), axi_aclk 3.758 ns (slow) | `make depth4-flat-clock` |
| skew, flat | 0.6 ns at most | clk 0.534 ns, axi_aclk 0.264 ns (slow); 0.242 and 0.166 ns (fast) | `make depth4-flat-clock` |
| SRAM clock lead | 0.3 to 0.5 ns | 0.341 to 0.435 ns, all 14 macros (slow) | `make depth4-flat-clock` |
| IR drop | 1.5 % a level | partition 0.037 %, top 0.235 % | sign-off `ir` |
| idle power | 15 % of full load at most | 12.06 % (19.07 of 158.10 mW) | `make depth4-power-idle` |
| utilization | 52 % a partition, within 1 point | 51.99 % | `make depth4-util-partition` |
| partition outline | 3:2, die goal 1,190,000 to 1,300,000 um2 | 913.92 x 1,364.58 um (1.493), 1,247,120 um2 | `make depth4-util-partition`, sign-off `goals` |
| top outline | 2:1, channels 30 um at most, die goal 6,850,000 to 7,500,000 um2 | 3,801.12 x 1,901.34 um (1.999), 7,227,222 um2; channels 30.00 um | `make depth4-util-top`, sign-off `goals` |
| correlation, global route against extraction | 95 % within 5 % of the period, no new failure | partition 98.2 %, top 99.5 %, none, on the handed-off layer RC table as it is | `make depth4-correlation-partition`, `correlation-top` |
| pin sides | photons south, events north, laser east, AXI west | every port on its edge and layer | `make depth4-pin-sides-top` |
| DRC, LVS | clean | clean at both levels; the kit's extra rules clean on the top's GDS (862 rules, run beside the release on the working tree's build, whose GDS records are the same but for dates) | sign-off `drc`, `lvs`; `make depth4-drc-extra-top` |
| antennas | the kit's rules | sign-off clean; the kit's own deck on the top's GDS: no gate over a metal ratio of 200 | sign-off `antenna`; `make depth4-antenna-strict` |
| TopMetal2 wide-line spacing | 5 um where over 5 um wide for 50 um | no TopMetal2 line over 5 um wide | `make depth4-tm2-spacing` |
| SRAM macros | 14 | 14 (12 in the partitions, 2 at the top) | sign-off `size`, floorplan reports |
| spare cells | about 1 % of cell area | partition 27 clusters (270 cells, 4,213 um2), top 25 (250 cells, 3,901 um2), all on their masters and places in the final layout | `make depth4-spares-partition`, `spares-top` |
| scan shift | every chain, spares included | partition 2 chains (2,597 flops with 27 spare flops), top 11 chains, 3,184 cycles | `make depth4-scan-sim-partition`, `scan-sim-top` |
| partition cells (synthesized) | 16,000 estimated | 14,295 at `CANDIDATE_DEPTH` 4 | sign-off `size` |
| top's own cells (synthesized) | 12,000 estimated | 16,981 | sign-off `size` |
| coverage | 90 % of lines and branches | partition 100 % and 100 %, top 100 % and 100 % | sign-off `coverage` |
| mutants | 85 % of all, 70 % of control | partition 93.3 % and 85 %, top 90 % and 85 % | sign-off `mutants` |
| integration figures | every figure read | 195 printed, none missing | `make depth4-integration-figures-view` |

Timing of the top reads the partition by its Liberty views, as sign-off does; flat timing links both
netlists with their own extraction. Sign-off extracts with the kit's nominal rules and reads the slow
corner with capacitance 12 % up and the fast corner 12 % down, and the flow does the same.

The flat setup margin of the derivative, +0.008 ns against +0.189 ns for revision 2 at depth 6, is met
but thin. Its worst paths run from the `event_ready` port into the merge's output registers. The flat
run counts that port's budget from the mean clock arrival of every register, the partitions' included,
while the top's own timing counts it from the top's registers and gives +0.171 ns.

Derivative at depth 4
---------------------

The derivative is revision 2's function with `CANDIDATE_DEPTH` 4: two candidate macros and a count macro a
partition, 14 SRAM macros in all, smaller outlines, spare cells at both levels, and `ID` 0x4C50_4412 (plan,
section Derivative at depth 4; interface note, section Registers). Its sources are a copy made from the
frozen files, `eco/revision2.patch` and `derivative/depth4.patch`. `make depth4-TARGET` runs a target of
the project for it, with its own scripts and folders, on the technology set-up that `make handoff`
writes for the next block. Its trials are recorded in `runs/depth4_build.rst`, and Release 1.5 built the
same databases byte for byte.

Revision 2 by ECO
-----------------

The ECO follows the plan, section Revision 2 by ECO. The frozen RTL and scripts are unchanged, and
`make` still builds revision 1's databases; Release 1.3 is revision 1 (record `runs/release_1_3.rst`).
`eco/revision2.patch` carries the RTL, model, bench and four-state test changes. `make eco-top` copies
the changed registers' cones from the patched copy's netlist into revision 1's final top database, and
`make handoff` writes the hand-off views of revision 2's top. The partition is untouched.

The ECO stage copies only the logic that differs: a cone ends at each start net that z3 proves equal to
a net of the reference netlist, so 522 cells are copied and no reset term is among them. Far inputs get
a second buffer by the cells they drive, and start nets at the fanout limit hand a load to a further
buffer. New cells keep a free site on either side and are placed at a density of 0.6, and their wire
load is estimated at 1.3 times the flow's fitted figure, since nets routed into the finished block
detour more. In Release 1.4 the first round met timing on extraction, and the second changed no cell
(record `runs/eco_revision2.rst`, trial 17, whose database the release repeated).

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
simulations), KLayout, SymbiYosys with ABC (`make mutant-proofs` only), z3 (the ECO's cut proofs), and the IHP SG13G2
kit in `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

Test
----

    make ci

runs the checks that CI runs: the lock, the technology set-up's refusal of a layer RC table below the
tech LEF's figures, the bench on both levels with coverage and mutants, every bench run on the RTL at
seeds 2 to 201 (`make bench-seeds`; sign-off's bench runs the default seed 1), the same bench checks on
revision 2's patched copy (`make bench-eco`) with every run at seeds 2 to 51 (`make bench-seeds-eco`),
the partition flow through global placement with its checks, the supply overlap check on a bad grid, the
early sign-off checks on both levels, the floorplan target check with its bad case, and the ECO's cone
extraction on a register list with a wrong name (`make ci-eco-cones`). A third lane runs the derivative's
lock, its bench checks on both levels with coverage and mutants, its partition through global placement
with the placement checks and the early sign-off checks, and its floorplan target check with its bad case.
The benches on the RTL run in one lane, the flow with the ECO's checks in a second and the derivative in a
third, since one after the other the first two alone took 1,320 to 1,410 s against the 20-minute aim. A
trial of commit 791d54b, Release 1.5's, from a clean clone with an empty HOME took 899 s with 22 passed and
0 failed, on a machine that was building the released block at the same time. It prints `N passed, N failed` at the end, and fails on a
step that left no verdict. `.ci/run` installs what it needs and calls it.

    make signoff

builds and checks both products from one clean commit, side by side: the released block at `NUM_CORES`
threads and the derivative at 7, each with its own verdict list (`build/checks/signoff.verdicts` and
`build/checks_depth4/signoff.verdicts`). `make signoff-depth6` and `make signoff-depth4` do the same for
one product. For the released block it rebuilds both levels of revision 1 to GDS, applies the ECO for revision 2 and builds the hand-off views of
the partition and of revision 2's top (`make handoff`). It then runs `signoff run` on the partition, on
revision 1's top and on revision 2's top (`signoff/lpd_top_eco.toml`), and the project's own checks on
revision 2's top: scan shift through every chain, the four-state simulation, flat timing and flat clock,
utilization, idle power, TopMetal2 spacing, the strict antenna deck, the pin sides and the integration
figures. The correlation and the top's clock shift after global routing read revision 1's build, since
the ECO has no estimate stage. It refuses a checkout that is not one clean commit and names the commit
it built. In Release 1.5 (`make signoff NUM_CORES=8`) the two builds took 169 minutes side by side, the
released block's stages 168 minutes with 78 of them the ECO's, and the derivative's 71. It lists every verdict, and runs the integration figures last. No own clock-path slew
check is part of it, since no SDC limits slew on clock paths alone; the top's design-wide 0.75 ns limit
is held by sign-off's electrical check. For the derivative it builds both levels, its hand-off views and
runs `signoff run` on both levels and the same own checks, with the correlation and clock shift on its
own top, and the spare-cell check at both levels (`make spares-partition`, `make spares-top`).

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
| `make integration-figures-eco` | the same on revision 2's top, through a view of the build linked just before it (`build/eco/view`) |
| `make image-clock-top` | picture of the top's clock nets on its final layout |
| `make image-clock-partition` | picture of the partition's clock nets on its final layout |
| `make eco-copy`, `make synth-eco` | revision 2's patched copy of the sources (`build/eco/src`) and its reference netlist |
| `make eco-top` | the ECO on the frozen top's final database: two rounds, extraction, GDS (`build/eco/lpd_top/`) |
| `make bench-eco`, `make bench-seeds-eco` | the bench checks on the patched copy, and every run at seeds 2 to 51 |
| `make eco-layers` | the GDS layers that the ECO changed, from the top cells of revision 1's and revision 2's GDS |
| `make drc-extra-top` | sign-off's DRC with the kit's extra rules on revision 2's top (`DRC_EXTRA_CONFIG` for another), outside `make signoff` |
| `make eco-cones-bad` | the cone extraction on a register list with a name the netlist lacks, which must stop |
| `make signoff-partition`, `make signoff-top`, `make signoff-run-eco` | `signoff run` on each level, and on revision 2's top |
| `make depth4-copy` | the derivative's sources in `build/depth4/src` |
| `make depth4-TARGET` | a target for the derivative, for example `make depth4-final-top`; the release, CI and the ECO's targets are refused |
| `make depth4-view` | a view of the derivative's folders under the released names (`build/depth4/view`), which its own checks read |
| `make spares-partition`, `make spares-top`, `make spares-bad` | every spare cell that placement listed, on its master and place in the final layout, and the check on a copy with a spare gate removed and a spare flop moved |
| `make mutant-proofs` | formal miters of the surviving mutants (`build/proofs/`), outside CI; it fails while any miter ends in a counterexample or no verdict; `tests/formal/mutant_proofs.py --rtl build/eco/src/rtl` runs them on revision 2's patched copy, and `make depth4-mutant-proofs` on the derivative's copy at depth 4 (`--depth 4`) |

Every stage writes its database under `build/<level>/` and reruns only when the content of its inputs
changes.

Layout
------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/`, `tb/` | reference model and self-checking bench |
| `flow/` | technology set-up, ORFS configuration, own Tcl stages, constraints by mode |
| `eco/` | revision 2's patch and the registers it changes |
| `derivative/` | the derivative's patch on revision 2's sources |
| `signoff/` | sign-off configuration and locked limits; a pending list when an item is open |
| `doc/` | plan (the specification), interface, design review, integration notes |
| `runs/` | table and records of the runs |
| `tests/cases/` | inputs written for the project's own checks |
