Canary-LPD
==========

Canary-LPD is a lidar pulse-pair discriminator for an automotive SPAD lidar SoC, on IHP SG13G2 at 140 MHz
(slow corner, 1.08 V, 125 C). Four photon lanes come in from the TDC array. For each shot the block fires
a laser pulse pair at one of eight hopped spacings, finds the photon pairs at its own spacing and sends
them out as events, two a cycle, while it counts pairs at the other spacings per pixel and per shot so
that the hop sequencer can avoid spacings that other lidars use. The top `lpd_top` holds four copies of
the hardened partition `lpd_partition`, one a lane.

![Routed top level, Release 1.2](runs/lpd_top_small.png)

Release 1.2
-----------

Release 1.2 is one `make signoff` at 4 threads in a clean clone whose `build/` started empty (record
`runs/release_1_2.rst`). Its checks ran on the sources of commit `e9dba47`, and the databases it
built are byte for byte those of Release 1.1 wherever they were compared, so the layout and the figures below are those of Release
1.1. `signoff run` gives **SIGNOFF PASS** on the partition (29 checks) and on the top (30 checks), and
`signoff run --release` gives SIGNOFF PASS on both levels as well. The kit's extra DRC rules pass on the
top's GDS (862 rules, no marker, Release 1.1; record `runs/top_drc_extra_rules.rst`).

Of the project's own checks, 13 pass and 1 fails. The top's correlation of global routing with
extraction, 89.8 % against 95 %, stands in `signoff/pending` with its cause: the technology set-up may
only tighten the kit's wire resistance, which is up to seven times the extraction's on Metal2, so the
top's long wires read slow at global routing, and the clock balance on the extracted wires moves the top's
registers after it. Three more attempts (resistance-aware layer assignment, the clock on Metal4 and
Metal5, the clock balanced on a trial global route) did no better (record
`runs/closure_correlation_top.rst`). The release is therefore **not signed off as a whole**.

Against Release 1.1, the RTL asserts each clock gate's rules and two other internal properties in every
bench run, the bench checks that held events leave without a gap after back-pressure, the reference
model's faults found at other bench seeds are fixed, and `make mutant-proofs` holds the formal miters of
the surviving mutants. The table gives each target against the figure of Release 1.2 unless it names
another run.

| target | specification | measured | run |
|---|---|---|---|
| photons a cycle, sustained | 3.98 at least | 3.9967 | bench `test=workload` |
| events a cycle, sustained | 1.98 at least | 1.9967 | bench `test=workload` |
| photon-to-event latency | 12 cycles at most | 11 cycles, exactly 11 for isolated pairs in every lane | bench `test=latency` |
| setup and hold, partition, extracted | met in every mode and corner | +0.490 ns setup (slow), +0.051 ns hold (fast) | sign-off, Release 1.1 and 1.2 |
| setup and hold, top, through the partition's views | met in every mode and corner | +0.397 ns setup (slow), +0.051 ns hold (fast); an estimate, through the views | sign-off, Release 1.1 and 1.2 |
| flat timing across the hierarchy | met | setup +0.271 ns (func, slow), hold +0.051 ns (fast); shift mode met | `make flat-timing`, Release 1.1 and 1.2 |
| insertion delay, flat | 5.1 ns at most | clk 4.209 ns (4.420 ns derated), axi_aclk 4.059 ns (slow) | `make flat-clock`, Release 1.1 and 1.2 |
| skew, flat | 0.6 ns at most | clk 0.514 ns, axi_aclk 0.302 ns (slow); 0.249 and 0.184 ns (fast) | `make flat-clock`, Release 1.1 and 1.2 |
| SRAM clock lead | 0.3 to 0.5 ns | 0.311 to 0.462 ns, all 18 macros (slow) | `make flat-clock`, Release 1.1 and 1.2 |
| IR drop | 1.5 % a level | partition 0.045 %, top 0.260 % | sign-off `ir`, Release 1.1 and 1.2 |
| idle power | 15 % of full load at most | 11.36 % | `make power-idle`, Release 1.1 and 1.2 |
| utilization | 52 % a partition, within 1 point | 52.25 % | `make util-partition`, Release 1.1 and 1.2 |
| partition outline | 3:2 | 999.84 x 1,493.10 um die (1.493), 1,492,861 um2 | `make util-partition`, Release 1.1 and 1.2 |
| top outline | 2:1, channels 30 um at most | 4,144.80 x 2,071.44 um die (2.001), 8,585,705 um2; channels 30.00 um | `make util-top`, Release 1.1 and 1.2 |
| correlation, global route against extraction | 95 % within 5 % of the period, no new failure | partition 95.4 %, none; top 89.8 %, none | `make correlation-partition`, `correlation-top` (miss), Release 1.1 and 1.2 |
| DRC, LVS | clean | clean at both levels; the kit's extra rules clean on both | sign-off `drc`, `lvs`; `make drc-extra-top` |
| antennas | the kit's rules | sign-off clean; the kit's own deck on the top's GDS: worst metal ratio 200.4, within the tolerated 220 | sign-off `antenna`; `make antenna-strict`, Release 1.1 and 1.2 |
| TopMetal2 wide-line spacing | 5 um where over 5 um wide for 50 um | no TopMetal2 line over 5 um wide | `make tm2-spacing`, Release 1.1 and 1.2 |
| partition cells (synthesized) | 16,000 | 16,177 at `CANDIDATE_DEPTH` 6 | runs: `synth_candidate_depth` |
| top's own cells (synthesized) | 12,000 | 16,961 | sign-off `size`, Release 1.1 and 1.2 |
| coverage | 90 % of lines and branches | partition 100 % and 100 %, top 100 % and 100 % | sign-off `coverage`, Release 1.2 |
| mutants | 85 % of all, 70 % of control | partition 93.3 % and 85 %, top 90 % and 85 % | sign-off `mutants`, Release 1.2 |

Timing of the top reads the partition by its Liberty views, as sign-off does; flat timing links both
netlists with their own extraction. Sign-off extracts with the kit's nominal rules and reads the slow
corner with capacitance 12 % up and the fast corner 12 % down, and the flow does the same.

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
both levels and the floorplan target check with its bad case. It prints `N passed, N failed` at the end.
`.ci/run` installs what it needs and calls it.

    make signoff

rebuilds both levels to GDS with their hand-off views (`make handoff`), runs `signoff run` on the partition and then on
the top, and then the project's own checks: scan shift through every chain, the four-state simulation,
flat timing and flat clock, utilization, idle power, TopMetal2 spacing, the strict antenna deck and the
correlation. It takes about two and three quarter hours at 4 threads (Release 1.2: 119 minutes of stages
and 39 of checks) and lists every verdict. No own clock-path slew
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
| `make tech-rc-bad` | the technology set-up on a layer RC table below the kit's, which it must refuse |
| `make image-clock-partition` | picture of the partition's clock nets on its final layout |
| `make signoff-partition`, `make signoff-top` | `signoff run` on each level |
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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan (the specification), interface, design review, integration notes |
| `runs/` | table and records of the runs |
| `tests/cases/` | inputs written for the project's own checks |
