# HDRP: SL-HDR encoder-side pre-processor

HDRP takes 10-bit PQ Y'CbCr 4:2:2 video (BT.2020, narrow range) at two pixels per clock on a 40-bit AXI4-Stream, maps it to 10-bit SDR 4:2:0 with per-frame luma and chroma curves, and sends each frame's parameters and statistics on a 32-bit metadata stream. It is one flat ASAP7 block at 1.125 GHz (888 ps) with four 256x128 SRAMs as the chroma line buffer, sized for one 8K60 program.

**Release 1.3** is a 1.25 GHz (800 ps) grade of release 1.2 in 1.1's outline, pins and pin order. It builds 1.2's patched sources afresh with `flow/hdrp_1250.mk` in `build/hdrp_1250`, and its sign-off configuration is `signoff/hdrp_1250.toml`, with `[frozen]` ports, pins, pin order and outline on 1.2's final database. Release 1.3 is commit `05d574a`, signed off by run route-10: one `make signoff` on a clean checkout with an empty `build/` rebuilt release 1.1, the 1.2 ECO and the grade in 4 h 42 min and gave SIGNOFF PASS on `hdrp` (28 checks), `hdrp_eco1` (29 checks) and `hdrp_1250` (29 checks), with every own check passing on all three and `record` holding each to its committed figures. `lock`, not applicable in a clone, passed on all three in a work tree of the same commit. Releases 1.1 and 1.2 came out with route-8's final netlists, DEF, SPEF and GDS, and the grade with route-9's (`make same-layout`). A chip that runs the block at 1.125 GHz keeps 1.2's views, and one that runs it at 1.25 GHz takes the grade's (integration notes, *The 1.25 GHz grade*).

| figure | 1.2 at 888 ps (route-8) | 1.3 at 800 ps (route-10) |
|---|---|---|
| setup at SS, func | +22.2 ps | +12.2 ps (goal at least +10) |
| hold at FF / SS, func and shift | +8.7 / +17.2 ps | +10.3 / +19.3 ps (goal at least +8) |
| placed cells | 61,188 | 62,256 |
| cell area, utilization of the core | 7,957 um2, 53.8% | 8,065 um2, 54.3% (ceiling 58%) |
| SLVT cells | 106 (0.2%) | 1,331 (2.1%) |
| hold buffers | 1,961 | 1,856 |
| mean clock arrival at SS / FF | 336.0 / 205.8 ps | 329.8 / 203.0 ps |
| port register skew at SS | 39.5 ps (limit 44.4) | 31.4 ps (limit 40.0) |
| clock-pin slew at TT, registers | 41.0 ps | 41.3 ps |
| power at the workload, TT | 42.2 mW | 45.3 mW |
| leakage, TT | 0.59 mW | 0.61 mW |
| static IR drop, worst rail | 0.99% | 1.01% |
| mutants caught, all / control | 93.3% / 95% | 93.3% / 95% |

The grade's figures are the sign-off command's in route-10, with the cells and SLVT from the flow's stage lines, the clock arrivals from `make grade-extracted-clock`, and the hold buffers counted by `scripts/hold_buffers.tcl` on route-9's database, which route-10 rebuilt unchanged. Route-9, the grade's first full pass, gave the same figures. Commits after `05d574a` change documents and run records, and add readings that no stage uses (`make same-layout`, `make high-fanout`, `make chain-ends` and their grade forms) and one that writes each corner's gate table under its own name (`make extracted-clock`).

**Release 1.2** makes the block safe for a reset pulse of one edge (*HDRP interface*, Reset). It is a functional ECO on release 1.1's final database: the RTL and bench changes are patches in `eco/eco1/` that make applies to a copy, the ECO's stages are in `eco/`, and its sign-off configuration is `signoff/hdrp_eco1.toml`, with `[frozen]` on 1.1's final database. Release 1.2 is commit `df48dfc`, signed off by run route-8: one `make signoff` on a clean checkout with an empty `build/` rebuilt 1.1, made the ECO, and gave SIGNOFF PASS on `hdrp` (27 checks) and on `hdrp_eco1` (28 checks, and `lock` passed in the working checkout at the same commit), with every own check passing on both databases. The ECO database is byte-identical to that of route-7, the first run, and `runs/signoff.csv` as that run wrote it is the committed file. Later commits change documents, run records and one comment in the Makefile, and add a reading (`make eco1-port-paths`) and a memory sampler that no stage or check uses. `make` builds both releases, and `make grade` the 1.25 GHz grade; release 1.1's database stays the ECO's start and is rebuilt unchanged in design.

| figure | 1.1 (route-6) | 1.2 (route-8) |
|---|---|---|
| reset pulse | at least three edges | one edge or more |
| setup at SS, func | +20.6 ps | +22.2 ps |
| hold at FF / SS, func and shift | +8.7 / +17.3 ps | +8.7 / +17.2 ps |
| placed cells | 61,179 | 61,188 (25 added, 16 removed, none moved or resized) |
| nets routed again by the ECO | | 157 of 61,182 (91 opened, 66 neighbours released by the route's check) |
| hold buffers added after extraction | | 0 |
| mean insertion delay at SS / FF | 336.0 / 205.8 ps | 336.0 / 205.8 ps |
| port register skew at SS (limit 44.4) | 39.5 ps | 39.5 ps |
| clock-pin slew at TT (limit 60) | 41.0 ps | 41.0 ps |
| power at the workload, TT | 42.2 mW | 42.2 mW |
| static IR drop, worst rail | 0.99% | 0.99% |
| mutants caught, all / control (seed 1) | 93.3% / 95% | 93.3% / 95% |

The 1.2 figures are those of the sign-off command's run on the ECO database in route-8, and the insertion delays from its final report. Route-7 gave the same.

**Release 1.1** is flow commit `dbc2322` (RTL `e7177ca`, unchanged since 1.0), signed off by run route-6: SIGNOFF PASS, 27 checks, from one `make signoff` on a clean checkout with an empty `build/`, every own check passing. Later commits change documents and run records, and add two readings that no stage uses (`make extracted-clock`, `make slew-gap`). It cuts the hold buffers from 8,982 to 1,961 by ordering the scan chains by clock leaf, delaying the early clock gates, running a second hold round after each legalization and lowering the hold margin from 20 to 16 ps (run record route-5). Global route now repairs slew with a 25% margin, because the estimate read up to 30% under extraction on long high-fanout nets (run record route-6).

**Release 1.0** is commit `f323510` (flow `fc6e9d7`), signed off by run route-4: SIGNOFF PASS, 27 checks. It can be rebuilt from that commit. Git tags do not reach the landed repository, so releases are named by commit.

| figure | 1.0 (route-4) | 1.1 (route-6) |
|---|---|---|
| hold buffers in the database | 8,982 (654.8 um2) | 1,961 (143.0 um2) |
| tree-stage hold buffers by cause: scan hops, SRAM inputs, functional, port, shared or unlisted (`make hold-causes`, first round) | 7,029, 539, 60, 150, 671 (margin 20 ps) | 625, 632, 98, 139, 227 (margin 16 ps) |
| placed cells | 68,072 | 61,179 |
| cell area, utilization of the fixed core | 8,449 um2, 55.8% | 7,956 um2, 53.8% |
| setup at SS, func | +23.6 ps | +20.6 ps |
| hold at FF, func and shift | +11.4 ps | +8.7 ps |
| hold at SS, func and shift | +15.3 ps | +17.3 ps |
| hold after extraction before ECO repair, FF / SS | +11.4 / +16.8 ps | +8.7 / +17.2 ps (target at least +8) |
| ECO: endpoints under its 5 ps hold margin, new wires | 0, none | 0, none |
| mean insertion delay at SS / FF | 334.0 / 204.6 ps | 336.0 / 205.8 ps |
| clock skew at SS / FF | 61.5 / 48.8 ps | 71.8 / 48.3 ps |
| port register skew at SS (limit 44.4) | 35.2 ps | 39.5 ps |
| clock-pin slew at TT (limit 60) | 39.4 ps | 41.0 ps |
| SLVT | 95 (0.1%) | 102 (0.2%) |
| static IR drop, worst rail | 0.98% | 0.99% (VSS) |
| power at the workload, TT | 42.3 mW | 42.2 mW |
| of which SRAMs, clock tree, registers, other logic | 28.6, 5.7, 5.3, 2.6 mW | 28.6, 5.8, 5.3, 2.4 mW |
| leakage, in the groups above | 0.60 mW | 0.59 mW |

Slack is that of the sign-off command, and the hold before ECO repair is from the ECO's session (functional constraints, `scan_en` free). A chip built against 1.0 sees the clock at the registers 2.0 ps later at SS and 1.2 ps later at FF, and some port arcs moved by up to 52 ps (integration notes, *Changes in release 1.1*).

<img src="doc/img/layout.png" width="600" alt="final layout of the 1.25 GHz grade, runs route-9 and route-10">

Final layout of the 1.25 GHz grade (downscaled from `build/hdrp_1250/reports/final.png`). Route-9 made it, and route-10 made the same file again byte for byte. Release 1.2's layout is in the route-7 record, and route-8 made it again byte for byte. Pixels enter on the west edge and SDR leaves on the east edge. The histogram region (north-west) and the curve file (above the SRAM row) are the two register-file regions, the four SRAMs stand in a row on the south edge, and the process-monitor keep-out is the hatched square in the south-west corner. Cells are coloured by unit, and grey cells are buffers, the clock tree and the top's own registers.

**RTL freeze** was declared at commit `4854143`. From there on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. One change has been made since: `meta_out_tuser` (commit `e7177ca`), from case 17 of the design review.

## Targets

Slack is after extraction, with 5% OCV derates and the specification's uncertainty. The figures are release 1.2's, from run route-8, where the source says so; the rest are release 1.1's from route-6, which the ECO leaves as they were (outline, pins, keep-out, regions and clock tree are held by the sign-off command's frozen check). The 1.25 GHz grade's figures are in the table under release 1.3 above, and its period, port skew limit and goals in its plan section.

| target | specification | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, mode func | 888 ps | +22.2 ps | route-8 |
| hold, fast corner | met | +8.7 ps (FF, func and shift), +17.2 ps (SS) | route-8 |
| scan shift, 100 MHz | met | setup +6.5 ns, hold +8.7 ps | route-8 |
| throughput | 2.0 pixels per cycle | 2.0 | bench `workload`, route-8 |
| parameter load | at most 4,000 cycles | 600 (N = 17) | bench `workload`, route-8 |
| luma latency | at most 8 cycles | 7 | bench `workload`, route-8 |
| chroma latency | at most 12 cycles | 7 | bench `workload`, route-8 |
| placed cells | about 50,000 | 61,188 (N = 17; 58,721 at synthesis of the patched RTL) | route-8 |
| Vt mix | SLVT at most 32% of cells | 0.2% (106 cells), the rest LVT | route-8, `make eco1-checks` |
| outline | 1.3:1, fixed at freeze, die at most 26,831 um2 | 186.786 x 143.640 um (26,830 um2), 53.8% utilization after repair | route-8 |
| clock tree | clock-pin slew at TT at most 60 ps | 41.0 ps; latency 336 ps (SS) and 206 ps (FF), skew 72 ps (SS) | route-8 |
| port register skew | at most 5% of the period | 39.5 ps at SS, limit 44.4 | route-8 |
| keep-out | south-west square, one fifth of the height | no cells, rows or M1-M3 shapes, routed wires included | route-8, `scripts/check_floorplan.py --placed` on the ECO's final database |
| register-file regions | each at most a fifth of the core | curve file 2.5%, histogram 9.8% | route-6, `make check-floorplan` |
| pin edges | pixel west, SDR east, metadata north | as specified | route-6, `make check-floorplan` |
| routing layers | M1 to M7 | nothing above M7, 0 router violations | route-8 |
| static IR drop | at most 3% per rail | 0.97% (VDD), 0.99% (VSS) | route-8 |
| power, workload at TT | | 42.2 mW; 28.6 mW in the SRAMs in 1.1 | route-8; route-6 for the SRAMs |
| DRC and LVS | clean | 0 violations; LVS passed | route-8 |
| coverage and mutants | 90% lines and branches; mutant bars | 100% lines and branches; 93.3% of all mutants, 95% of control (patched RTL and bench) | route-8 |
| SIGNOFF PASS | | PASS on `hdrp_eco1` and on `hdrp` | route-8 |

The SRAM has a single typical timing and power view, so slack on paths through it and the SRAM's power are estimates.

## Open items

Nothing is open in `signoff/pending`. These are known and left as they are:

* The grade's gated clock branches: after extraction 50 of its 89 gates are more than 20 ps late against the register tree at SS (35 more than 30 ps; `u_stats.g_bin[59]` at +49.7 ps and `u_dec_model.g_band[3]` at +48.3 ps), against six in release 1.1. Setup and hold meet the grade's goals with this skew, and balancing the gated branches on routed delays, which the grade's plan lists, was not done (`make grade-extracted-clock`, run record route-10).
* The grade's band-gate clock pin `u_dec_model.g_band[2].u_gate.u_icg/CLK` reads 58.5 ps of slew at TT in the flow's final report, against the limit of 60, because its leaf net spans 66 um. Sign-off's `clocks` check reads the registers' clock pins (41.3 ps). The global-route target was raised from 55 to 57 ps for the grade, and cutting that leaf is the first change for a later grade run (run record route-9).
* The grade's ECO route needs six rounds, the most that `eco/route.tcl` allows; rounds 3 to 5 release the same clock net against one new net (run records route-9 and route-10).
* The databases of a rebuild can differ as files from an earlier run's from global route on, in the order of object ids, while their DEF, netlist, SPEF and GDS are equal. Release runs are compared with `make same-layout` (run record route-10).
* The grade's chain-end flops and high-fanout nets were read and left as they are: the worst port register offset is a register-tree flop, and no net with 24 loads or more lies on the binding paths (run record route-10).

* Seven mutants survive across the two draws (seeds 1 and 2). Each changes nothing at the ports at N = 17, for the reasons given in `tb/README.md`. Three survivors of earlier runs are now caught.
* A chip built on release 1.1 still needs a reset of at least three edges (*HDRP interface*, Reset in release 1.1). Release 1.2 takes a pulse of one edge, and `rst_n` now has a setup arc across the die that the chip's reset controller must meet (integration notes, *Changes in release 1.2*).
* The ECO route's region check is large. Since route-9 the router's session, the checks and the rounds run one after the other (`ECO_ROUTE_SESSIONS=separate`, used by the 1.2 ECO and the grade), which, run on a copy of route-8's inputs to the 1.2 ECO route, gave its routed database byte for byte at a peak of 36.3 GB against 47.3 GB. The check alone still takes 36 to 38 GB, so an ECO route can run beside only about 6 GB of other work (run record route-9).
* `meta_out_tlast` and `meta_out_tuser` leave up to 66.3 and 43.9 ps later at SS in 1.2, because the patch reuses the nets that their small port-side inverters drive, as inputs of its gates 34 and 38 um away (`make eco1-port-paths`). Both stay inside their budgets (run record route-8).
* The ECO route's release of a net whose pin stops the router with DRT-1231 has never run, since no such stop came in route-7 or route-8.
* Hold buffers: 1,961 in route-6, of which 632 serve SRAM inputs alone at the tree stage. The SRAM model's 50 ps of hold is a floor that the tree does not remove (709 BUFx2 by the cell's unloaded delay). The kit's delay cells stay barred. HB2xp67 would save about a quarter of the hold cells and routed cleanly in a trial, and is the first candidate for the next release (run record route-5).
* Hold at FF is +8.7 ps, 0.7 ps over the release's +8 ps floor. The worst endpoint lost 9.1 ps from global route to extraction, against the 8 ps that the 16 ps margin allows for (run record route-6).
* In the hand-off read of the views in a small top, the closest interface is hold at FF on the reset and scan inputs, 6.8 ps in `shift` and 9.7 ps in `func` (9.8 and 12.2 ps in 1.0), inside its budget (integration notes).
* Gated clock branches: after extraction six gates are more than 20 ps late against the register tree at SS (band accumulator 14 at +50.1 ps, band accumulator 5 at +45.4 ps), against two at the tree stage, because the branches read later once routed than on placement wires. Band accumulator 5 holds two chain-end registers, which set port register skew at 39.5 ps (limit 44.4, 24.2 ps at the tree stage). Taking the late gates' clock from higher in the tree made their clock pins' slew at TT too high at global route (run record route-5).
* In 1.1 the worst setup path at SS (+20.6 ps) runs through a placement buffer that drives 26 loads along a long M2 and M3 wire (run record route-6). In 1.2 the sign-off command's worst is +22.2 ps, from `u_curve_file.g_reader[4].code_q[7]` to `u_dec_model.u_inv_luma_interp0.lo_q[7]`; why 1.1's worst path gained 1.6 ps in the ECO was not traced.
* Global route repairs slew with a 25% margin, set from route-5's estimate-to-extraction ratio of up to 1.30. A full detailed route after the ECO routed clean once (the control run in the route-6 record) but left nine other pins 0.6 ps over the slew limit, so an ECO that needs new wires is still no cheap repair.
* The DRC deck ran on the windows that the sign-off command samples.
* The `rtl` check proved 23,177 of its 23,413 compare points between the RTL and the final netlist in route-6, and 23,176 between the patched RTL and the ECO's final netlist in route-8 (7,372 of 7,609 registers' next states). The others rest on 64 random runs of 20,000 cycles.

## Using it

The test command, run by CI on every landing:

    make test

It runs the model's self-test, `signoff run signoff/hdrp.toml --only lock,design,bench,coverage,mutants`, the release 1.2 patches applied to a copy (`make eco1-src`) with `signoff run signoff/hdrp_eco1.toml --only lock,design,bench`, the flow from RTL through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, the floorplan check (`make check-floorplan`), and for the 1.25 GHz grade `lock` and `design`, its flow through global placement and `signoff run --early` on it. It needs Yosys with read_slang, OpenROAD, Verilator, Python 3 and the machine's `signoff` command, with OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages, into `build/hdrp/` |
| `make cts`, `make grt`, `make route` | clock tree, global route, detailed route |
| `make eco` | ECO on the routed database: SLVT swaps for setup, then slew, capacitance and hold repair where still needed. If a repair leaves nets without wires, the block is routed again from the ECO's global-route guides |
| `make hold-causes`, `make hold-buffers` | hold endpoints and buffers of the tree stage by cause, and hold buffers counted by name at each stage |
| `make compare-models BASELINE_VIEWS=dir` | every port arc of the hand-off Liberty models against an earlier release's |
| `make eco1-port-paths` | a reading: the worst path at SS to the metadata outputs and the loads in front of their port buffers, on the 1.1 and ECO final databases |
| `make extracted-clock`, `make slew-gap` | gate and port register skew on the final database, and slew near the limit at global route against extraction |
| `make high-fanout`, `make chain-ends` | readings: signal nets with 24 loads or more with the worst slack through each, and each scan chain's end flops with their clock branch and arrival, on the final database at SS |
| `make grade-extracted-clock`, `make grade-slew-gap`, `make grade-high-fanout`, `make grade-chain-ends` | the same readings on the grade's databases |
| `make same-layout BASELINE=dir` | a reading for a release run: releases 1.1 and 1.2 against an earlier run's build folder, by DEF, netlist, SPEF less its date and GDS less its dates; `make same-layout-selftest` sees it fail on 1.1 against 1.2 |
| `make final` | fill, GDS, extraction and final timing at the slow, fast and typical corners |
| `make handoff` | hand-off views in `build/hdrp/handoff/` (GDS, abstract LEF, netlists, SPEF, SDC by mode and corner, Liberty at SS and FF), each read back once |
| `make eco1-src`, `make eco1-synth` | the release 1.2 patches applied to a copy of the sources in `build/hdrp_eco1/src/`, and its synthesis with 1.1's script |
| `make eco1` | the release 1.2 ECO on 1.1's final database: changed cones copied in, placed, repaired, routed, hold after extraction, fill |
| `make eco1-final`, `make eco1-handoff`, `make eco1-checks` | final reports and GDS, hand-off views and own checks of the ECO database, in `build/hdrp_eco1/` |
| `make eco1-patch-check`, `make eco1-patch-selftest` | the patch proved against the patched synthesis, and the proof's planted faults |
| `make eco1-cases`, `make eco1-bench-on-1.1` | the `reset_pulse` case from the patched generator, and the patched bench seen to fail on the 1.1 RTL |
| `make grade-src`, `make grade-synth` ... `make grade-route`, `make grade` | the 1.25 GHz grade's sources (with its own design file) and stages in `build/hdrp_1250/`; `make grade` runs through the timing ECO, its routes, fill, GDS and final reports |
| `make grade-handoff`, `make grade-checks`, `make grade-compare-models` | the grade's hand-off views, own checks (floorplan against 1.1's outline with the utilization ceiling, reset, scan, Vt, clock, hand-off read) and its port arcs against 1.2's |
| `make grade-worst-paths PATHS_STAGE=4_cts` | a reading: the 200 worst setup endpoints at SS of a stage, sorted by unit and interface |
| `make layer-rc-fit` | a reading: per-layer resistance and capacitance fitted to extraction on a routed database, written as `flow/layer_rc.tcl`, which no stage reads |
| `SLVT_STAGES=...` | a make setting: the repairs before the timing ECO that may use SLVT cells, `cts` and `grt` by default, as every release has used them |
| `make signoff` | everything above, then the sign-off command and the own checks on releases 1.1 and 1.2 and on the grade, and the grade's port arcs against 1.2's. A configuration with rows in `runs/signoff.csv` is held to them; `make signoff-record NAME=...` writes a configuration's rows anew |
| `make own-checks` | scan shift through every chain, four-state reset simulation (Icarus), Vt mix, clock figures, the ECO guards on planted faults, the hand-off views read together in a small top, and a self-test of each on broken inputs |
| `make power-sources` | regenerates the sign-off feed points from the grid |

Stages rerun only when the content of their inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `hdrp` |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated bench cases (`reset_pulse` from the release 1.2 generator), and the planted faults of the floorplan check, the ECO guards and the patch proof |
| `tests/handoff/` | the small top that reads the hand-off views |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages, and `flow.mk` |
| `eco/` | the release 1.2 ECO: patches in `eco/eco1/`, the patch tool and the ECO's stages |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | the plan, the interface, the review table and the integration notes |
| `runs/` | run table and records |
