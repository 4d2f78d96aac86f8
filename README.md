Canary-LPD
==========

Canary-LPD is a lidar pulse-pair discriminator for an automotive SPAD lidar SoC, on IHP SG13G2 at 140 MHz
(slow corner, 1.08 V, 125 C). Four photon lanes come in from the TDC array. For each shot the block fires
a laser pulse pair at one of eight hopped spacings, finds the photon pairs at its own spacing and sends
them out as events, two a cycle, while it counts pairs at the other spacings per pixel and per shot so
that the hop sequencer can avoid spacings that other lidars use. The top `lpd_top` holds four copies of
the hardened partition `lpd_partition`, one a lane.

![Routed top level, Release 1.3](runs/lpd_top_small.png)

Release 1.3
-----------

Release 1.3 is one `make signoff` at 8 threads from an empty `build/` in a clean clone of commit
`2281836`, which the run checked at its start and after its last check (record `runs/release_1_3.rst`).
`signoff run` gives **SIGNOFF PASS** on the partition (29 checks) and on the top (30 checks), and
`signoff run --release` gives SIGNOFF PASS on both levels as well. `make signoff` ends with 17 passed
and 0 failed: the two sign-off runs and all 15 of the project's own checks, among them the correlation of
global routing with extraction (partition 98.8 %, top 99.8 %, no new
failure). Nothing stood in `signoff/pending` at that release. The design is **signed off as a whole**.
Release 1.3 is revision 1 of the block. Revision 2 is described in the next section.

Against Release 1.2, the technology set-up takes the kit's own wire resistance from the tech LEF in place
of the flow platform's correlated values, with capacitance fitted to this block's slow-corner
extraction, and the top's tree is balanced on a trial global route before global routing (records
`runs/rc_fit.rst` and `runs/closure_correlation_top.rst`). The partition no longer routes Metal5 beside
the supply strap on the count macro's edge, where the router had shorted a net to the macro's VSS pins
before the last ECO round (record `runs/closure_drc_shorts.rst`). `make signoff` also holds the top's pins
to their edges and writes every figure of the integration notes from its own build, and CI runs the
bench at 200 more seeds. A second build of the same commit gave the same databases byte for byte. The
kit's extra DRC rules were last run on Release 1.1's GDS, not on this one. The table gives each target
against the figure of Release 1.3 unless it names another run.

| target | specification | measured | run |
|---|---|---|---|
| photons a cycle, sustained | 3.98 at least | 3.9967 | bench `test=workload` |
| events a cycle, sustained | 1.98 at least | 1.9967 | bench `test=workload` |
| photon-to-event latency | 12 cycles at most | 11 cycles, exactly 11 for isolated pairs in every lane | bench `test=latency` |
| setup and hold, partition, extracted | met in every mode and corner | setup +0.383 ns (slow), +1.845 ns (fast); hold +0.168 ns (slow), +0.055 ns (fast) | sign-off `slack` |
| setup and hold, top, through the partition's views | met in every mode and corner | setup +0.231 ns (slow), +2.198 ns (fast); hold +0.224 ns (slow), +0.060 ns (fast); an estimate, through the views | sign-off `slack` |
| flat timing across the hierarchy | met | setup +0.231 ns (func, slow), hold +0.055 ns (fast); shift mode met | `make flat-timing` |
| insertion delay, flat | 5.1 ns at most | clk 4.157 ns (4.365 ns derated), axi_aclk 4.233 ns (slow) | `make flat-clock` |
| skew, flat | 0.6 ns at most | clk 0.488 ns, axi_aclk 0.519 ns (slow); 0.232 and 0.202 ns (fast) | `make flat-clock` |
| SRAM clock lead | 0.3 to 0.5 ns | 0.303 to 0.433 ns, all 18 macros (slow) | `make flat-clock` |
| IR drop | 1.5 % a level | partition 0.041 %, top 0.280 % | sign-off `ir` |
| idle power | 15 % of full load at most | 11.14 % | `make power-idle` |
| utilization | 52 % a partition, within 1 point | 52.19 % | `make util-partition` |
| partition outline | 3:2 | 999.84 x 1,493.10 um die (1.493), 1,492,861 um2 | `make util-partition` |
| top outline | 2:1, channels 30 um at most | 4,144.80 x 2,071.44 um die (2.001), 8,585,705 um2; channels 30.00 um | `make util-top` |
| correlation, global route against extraction | 95 % within 5 % of the period, no new failure | partition 98.8 %, none; top 99.8 %, none | `make correlation-partition`, `correlation-top` |
| pin sides | photons south, events north, laser east, AXI west | all 404 ports on their edge and layer | `make pin-sides-top` |
| DRC, LVS | clean | clean at both levels; the kit's extra rules clean on Release 1.1's GDS | sign-off `drc`, `lvs`; `make drc-extra-top` (Release 1.1) |
| antennas | the kit's rules | sign-off clean; the kit's own deck on the top's GDS: no metal ratio over 200 | sign-off `antenna`; `make antenna-strict` |
| TopMetal2 wide-line spacing | 5 um where over 5 um wide for 50 um | no TopMetal2 line over 5 um wide | `make tm2-spacing` |
| partition cells (synthesized) | 16,000 | 16,177 at `CANDIDATE_DEPTH` 6 | sign-off `size` |
| top's own cells (synthesized) | 12,000 | 16,961 | sign-off `size` |
| coverage | 90 % of lines and branches | partition 100 % and 100 %, top 100 % and 100 % | sign-off `coverage` |
| mutants | 85 % of all, 70 % of control | partition 93.3 % and 85 %, top 90 % and 85 % | sign-off `mutants` |

Timing of the top reads the partition by its Liberty views, as sign-off does; flat timing links both
netlists with their own extraction. Sign-off extracts with the kit's nominal rules and reads the slow
corner with capacitance 12 % up and the fast corner 12 % down, and the flow does the same.

Revision 2 by ECO
-----------------

Revision 2 (functional change 1) fires the first enabled slot of a schedule entry when no enabled slot
qualifies, where revision 1 fired slot 0 whether enabled or not, and its `ID` reads 0x4C50_4402. It is
made as a functional ECO on Release 1.3's top (plan, section Revision 2 by ECO). The frozen RTL and
scripts are unchanged, and `make` still builds revision 1's databases. `eco/revision2.patch` carries the
RTL, model, bench and four-state test changes, and `make eco-top` copies the changed registers' cones
from the patched copy's netlist into the frozen top's final database. The partition is untouched.

Revision 2 is **not signed off**, and there is no Release 1.4 yet: no `make signoff` from a clean
checkout has built it. The latest complete ECO top is trial 17 of the record (`runs/eco_revision2.rst`),
made by the committed stage on a rebuild of Release 1.3 in 72 minutes. `signoff run
signoff/lpd_top_eco.toml` on it passes 29 checks: setup +0.189 ns and hold +0.053 ns over all corners
(revision 1: +0.231 and +0.060 ns), the electrical limits, equivalence with the patched RTL's netlist,
the bench and gate-level runs, DRC and the `[frozen]` check, with no start cell moved or resized, 1,187
cells added, 434 removed and 2,706 nets routed again, all within the ECO's goals. Three checks could not
pass in that copy of the build: LVS of the partition inside and the levels check read the partition's
own sign-off run, which the copy lacked, and the record check finds no row for the ECO in
`runs/signoff.csv` until a `--record` run writes one. Nothing stands in `signoff/pending`. The own checks
run on it (scan shift, four-state simulation, flat timing and clock, utilization, idle power, TopMetal2
spacing, strict antenna deck, pin sides) pass.

The ECO stage copies only the logic that differs: a cone ends at each start net that z3 proves equal to
a net of the reference netlist, so 522 cells are copied and no reset term is among them. Far inputs get
a second buffer by the cells they drive, and start nets at the fanout limit hand a load to a further
buffer. New cells keep a free site on either side and are placed at a density of 0.6, and their wire
load is estimated at 1.3 times the flow's fitted figure, since nets routed into the finished block
detour more. The table above is Release 1.3's, revision 1.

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
extraction on a register list with a wrong name (`make ci-eco-cones`). The benches on the RTL run in one
lane and the flow with the ECO's checks in a second lane beside it, since one after the other they took
1,320 to 1,410 s against the 20-minute aim. It prints `N passed, N failed` at the end, and fails on a
step that left no verdict. `.ci/run` installs what it needs and calls it.

    make signoff

rebuilds both levels of revision 1 to GDS, applies the ECO for revision 2 and builds the hand-off views of
the partition and of revision 2's top (`make handoff`). It then runs `signoff run` on the partition, on
revision 1's top and on revision 2's top (`signoff/lpd_top_eco.toml`), and the project's own checks on
revision 2's top: scan shift through every chain, the four-state simulation, flat timing and flat clock,
utilization, idle power, TopMetal2 spacing, the strict antenna deck, the pin sides and the integration
figures. The correlation and the top's clock shift after global routing read revision 1's build, since
the ECO has no estimate stage. It refuses a checkout that is not one clean commit and names the commit
it built. Release 1.3 took 75 minutes of stages and 44 of checks at 8 threads (`make signoff
NUM_CORES=8`); the ECO took 72 minutes of stages in its last trial, and adds a third sign-off run. It lists every verdict. No own clock-path slew
check is part of it, since no SDC limits slew on clock paths alone; the top's design-wide 0.75 ns limit
is held by sign-off's electrical check.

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
| `make pin-sides-top`, `make pin-sides-bad` | the top's ports against their edges and layers, and the check on a copy with five pin faults |
| `make clock-shift-top` | mean clock arrival of the top's register groups at global routing and after extraction |
| `make integration-figures` | every figure of the integration notes, read from one build (`FIGURES_BUILD`) |
| `make image-clock-top` | picture of the top's clock nets on its final layout |
| `make image-clock-partition` | picture of the partition's clock nets on its final layout |
| `make eco-copy`, `make synth-eco` | revision 2's patched copy of the sources (`build/eco/src`) and its reference netlist |
| `make eco-top` | the ECO on the frozen top's final database: two rounds, extraction, GDS (`build/eco/lpd_top/`) |
| `make bench-eco`, `make bench-seeds-eco` | the bench checks on the patched copy, and every run at seeds 2 to 51 |
| `make eco-cones-bad` | the cone extraction on a register list with a name the netlist lacks, which must stop |
| `make signoff-partition`, `make signoff-top`, `make signoff-run-eco` | `signoff run` on each level, and on revision 2's top |
| `make mutant-proofs` | formal miters of the surviving mutants (`build/proofs/`), outside CI; it fails while any miter ends in a counterexample or no verdict |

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
| `signoff/` | sign-off configuration and locked limits; a pending list when an item is open |
| `doc/` | plan (the specification), interface, design review, integration notes |
| `runs/` | table and records of the runs |
| `tests/cases/` | inputs written for the project's own checks |
