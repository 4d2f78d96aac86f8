Canary-LPD
==========

Canary-LPD is a lidar pulse-pair discriminator for an automotive SPAD lidar SoC, on IHP SG13G2 at 140 MHz
(slow corner, 1.08 V, 125 C). Four photon lanes come in from the TDC array. For each shot the block fires
a laser pulse pair at one of eight hopped spacings, finds the photon pairs at its own spacing and sends
them out as events, two a cycle, while it counts pairs at the other spacings per pixel and per shot so
that the hop sequencer can avoid spacings that other lidars use. The top `lpd_top` holds four copies of
the hardened partition `lpd_partition`, one a lane.

![Placed top level](runs/lpd_top_place.png)

The block is **not signed off**. Both levels are synthesized and placed at full size. The partition has a
clock tree and is routed with no router violations and no antenna violations (runs: `partition_route`);
its GDS, extraction and sign-off runs are the next work. The top has a clock tree stage on the partition's
abstract. The table below
gives each target against the latest measured figure and the run that gave it.

| target | specification | measured | run |
|---|---|---|---|
| photons a cycle, sustained | 3.98 at least | 3.9967 | bench `test=workload` |
| events a cycle, sustained | 1.98 at least | 1.9967 | bench `test=workload` |
| photon-to-event latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| partition cells (synthesized, no buffers or ties) | 16,000 | 16,177 at `CANDIDATE_DEPTH` 6 | runs: `synth_candidate_depth` |
| top's own cells (synthesized) | 12,000 | 17,061 | runs: `synth_candidate_depth` |
| setup at 7.142 ns, slow corner, placed | met | partition +0.926 ns, top +0.249 ns (ideal clocks) | runs: `place_read_registers_*` |
| partition utilization | 52% | 51.2% placed, 52.6% after the tree | runs: `partition_floorplan_depth6`, `partition_cts` |
| partition outline | 3:2 | 986.4 x 1,470.4 um die (1.491) | runs: `partition_floorplan_depth6` |
| top outline | 2:1, channels 30 um at most | 4,051.2 x 2,026.1 um, 30 um channels | runs: `top_floorplan_depth6` |
| insertion delay, skew | 5.1 ns, 0.6 ns flat | partition alone 2.43 ns, 0.54 ns (estimated wires); top not built | runs: `partition_cts` |
| IR drop | 1.5% a level | not measured | |
| idle power | 15% of full load | not measured | |
| setup and hold after extraction | met | not routed | |
| DRC, LVS | clean | partition routed with 0 router violations; decks not run | runs: `partition_route` |

Figures of the top rest on the partition's abstract and are estimates. Each run named here is a row of
`runs/runs.csv` with a record beside it, made from the RTL of this commit. Bench figures are from
`signoff run --only bench` on both levels.

Open items stand in `signoff/pending` with their reasons.

Tools
-----

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

Test
----

    make ci

runs the checks that CI runs: the lock, the bench on both levels, the partition flow through global
placement with its checks, the early sign-off checks on both levels and the floorplan target check. It
prints `N passed, N failed` at the end. `.ci/run` installs what it needs and calls it.

Build
-----

| target | what it builds |
|---|---|
| `make tech` | technology set-up from the installed kit (`build/tech/`) |
| `make synth-partition`, `make synth-top` | ORFS synthesis |
| `make place-partition`, `make place-top` | floorplan, scan, power grid and global placement |
| `make abstract-partition` | LEF and Liberty views of the partition for the top |
| `make signoff-partition`, `make signoff-top` | `signoff run` on each level |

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
