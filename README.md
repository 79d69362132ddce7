# HDRP: SL-HDR encoder-side pre-processor

HDRP takes 10-bit PQ Y'CbCr 4:2:2 video (BT.2020, narrow range) at two pixels per clock on a 40-bit AXI4-Stream, maps it to 10-bit SDR 4:2:0 with per-frame luma and chroma curves, and sends each frame's parameters and statistics on a 32-bit metadata stream. It is one flat ASAP7 block at 1.125 GHz (888 ps) with four 256x128 SRAMs as the chroma line buffer, sized for one 8K60 program.

**Release 1.1 is not signed off yet.** Its flow is commit `b16f4d4` and the later commits on main, which change no stage's result (RTL `e7177ca`, unchanged since 1.0). It cuts the hold buffers from 8,982 to 1,962 by ordering the scan chains by clock leaf, delaying the early clock gates, running a second hold round after each legalization and lowering the hold margin from 20 to 16 ps (run record route-5). The release run, one `make signoff` on a clean checkout of `b298539`, built every stage through extraction and the ECO, and then stopped in the ECO route. The ECO had added one buffer for eight pins 1% over the slew limit, and the router stopped on a pin the ECO had not touched (DRT-1231). Its restart then ended with 509 violations. The ECO route now routes the whole block again from the ECO's guides (`b16f4d4`). That run was continued in the same checkout and had not finished when this was written.

**Release 1.0** is commit `f323510` (flow `fc6e9d7`), signed off by run route-4: SIGNOFF PASS, 27 checks. It can be rebuilt from that commit. Git tags do not reach the landed repository, so releases are named by commit.

| figure | 1.0 (route-4, signed off) | 1.1 (route-5, through the ECO) |
|---|---|---|
| hold buffers in the database | 8,982 (654.8 um2) | 1,962 (143.0 um2) |
| placed cells | 68,072 | 61,111 |
| cell area, utilization of the fixed core | 8,449 um2, 55.8% | 7,946 um2, 53.8% |
| setup at SS, func, after extraction | +3.6 ps before the ECO, +23.6 ps after | -8.5 ps before the ECO, +27.1 ps after (41 SLVT swaps) |
| hold at FF after extraction, before ECO repair | +11.4 ps | +9.5 ps (target at least +8) |
| hold at SS after extraction, before ECO repair | +16.8 ps | +16.9 ps |
| ECO: endpoints under its 5 ps hold margin | 0 | 0 |
| slew or capacitance over a limit after extraction | none | 8 pins on one 47-load net at FF and SS, 3.5 ps over at worst |
| gate skew against the register tree before repair, SS | -35.7 to +45.7 ps | -17.1 to +45.7 ps |
| port register skew at SS, tree stage | 30.6 ps | 24.2 ps |
| mean insertion delay at SS, tree stage | 358.7 ps | 362.0 ps |
| clock-pin slew at TT, global route | 40.6 ps | 50.3 ps (target 55) |
| SLVT | 95 (0.1%) | 129 (0.2%) after the ECO |

The sign-off figures of 1.1 (power by group, IR drop, clock latency and skew after extraction, port skew, clock-pin slew at TT) come from its sign-off run, which had not run when this was written.

<img src="doc/img/layout.png" width="600" alt="routed layout of route-5">

Routed layout of run route-5 after its first detailed route, before the ECO (its ECO route did not finish; route-4's final layout is in its run record). Pixels enter on the west edge and SDR leaves on the east edge. The histogram region (north-west) and the curve file (above the SRAM row) are the two register-file regions, the four SRAMs stand in a row on the south edge, and the process-monitor keep-out is the hatched square in the south-west corner. Cells are coloured by unit, and grey cells are buffers, the clock tree and the top's own registers.

**RTL freeze** was declared at commit `4854143`. From there on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. One change has been made since: `meta_out_tuser` (commit `e7177ca`), from case 17 of the design review.

## Targets

Slack is after extraction, with 5% OCV derates and the specification's uncertainty. Every figure is from the sign-off run of route-4 unless the source says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, mode func | 888 ps | +23.6 ps | route-4 |
| hold, fast corner | met | +11.4 ps (FF, func and shift), +15.3 ps (SS) | route-4 |
| scan shift, 100 MHz | met | setup +6.5 ns, hold +11.4 ps | route-4 |
| throughput | 2.0 pixels per cycle | 2.0 | bench `workload`, route-4 |
| parameter load | at most 4,000 cycles | 600 (N = 17) | bench `workload`, route-4 |
| luma latency | at most 8 cycles | 7 | bench `workload`, route-4 |
| chroma latency | at most 12 cycles | 7 | bench `workload`, route-4 |
| placed cells | about 50,000 | 68,072 (N = 17; 58,743 at synthesis) | route-4 |
| Vt mix | SLVT at most 32% of cells | 0.1% (95 cells), the rest LVT | route-4, `make check-vt` |
| outline | 1.3:1, fixed at freeze, die at most 26,831 um2 | 186.786 x 143.640 um (26,830 um2), 55.8% utilization after repair | route-4 |
| clock tree | clock-pin slew at TT at most 60 ps | 39.4 ps; latency 334 ps (SS) and 205 ps (FF), skew 62 ps (SS) | route-4 |
| port register skew | at most 5% of the period | 35.2 ps at SS, limit 44.4 | route-4 |
| keep-out | south-west square, one fifth of the height | no cells, rows or M1-M3 shapes, routed wires included | route-4, `scripts/check_floorplan.py` |
| register-file regions | each at most a fifth of the core | curve file 2.5%, histogram 9.8% | route-4, `make check-floorplan` |
| pin edges | pixel west, SDR east, metadata north | as specified | route-4, `make check-floorplan` |
| routing layers | M1 to M7 | nothing above M7, 0 router violations | route-4 |
| static IR drop | at most 3% per rail | 0.98% (VDD), 0.98% (VSS) | route-4 |
| power, workload at TT | | 42.3 mW, of which 28.6 mW in the SRAMs | route-4 |
| DRC and LVS | clean | 0 violations; LVS passed | route-4 |
| coverage and mutants | 90% lines and branches; mutant bars | 100% lines and branches; 93.3% of all mutants, 95% of control | route-4 |
| SIGNOFF PASS | | PASS | route-4 |

The SRAM has a single typical timing and power view, so slack on paths through it and the SRAM's power are estimates.

## Open items

Nothing is open in `signoff/pending`. These are known and left as they are:

* Seven mutants survive across the two draws (seeds 1 and 2). Each changes nothing at the ports at N = 17, for the reasons given in `tb/README.md`. Three survivors of earlier runs are now caught.
* The block needs a reset of at least three edges (*HDRP interface*, Reset). After a pulse of one edge, a pixel beat offered in the first cycle after reset is taken and lost.
* Release 1.1 is not signed off (see above). Until it is, release 1.0 is the signed-off block.
* Hold buffers: 1,962 in route-5, of which 632 serve SRAM inputs alone at the tree stage. The SRAM model's 50 ps of hold is a floor that the tree does not remove (709 BUFx2 by the cell's unloaded delay). The kit's delay cells stay barred. HB2xp67 would save about a quarter of the hold cells and routed cleanly in a trial, and is the first candidate for the next release (run record route-5).
* Two late clock gates (band accumulator 14 at +45.7 ps and histogram bin 27 at +24.9 ps against the register tree at SS) are left over the 20 ps target, because taking their clock from higher in the tree made their clock pins' slew at TT too high at global route.
* After extraction, eight loads of one 47-load net (``net5168``, driven by ``BUFx6f``) were up to 3.5 ps over the 320 ps slew limit at FF and SS, although global route repairs slew with a 15% margin. The ECO repairs them, at the cost of a full detailed route.
* The ECO's incremental route was not needed in route-4. Tried on route-3's database, the router stopped twice on pins that the ECO had not touched, with no access point (DRT-1231). The stage then takes that net's wires off and restarts the router, but each restart begins again from the first pass, so an ECO that needs new wires costs about as much as a full route (run record route-4).
* The DRC deck ran on the windows that the sign-off command samples.
* The `rtl` check proved 23,178 of its 23,413 compare points between the RTL and the final netlist. The other 235 rest on 20,000 random cycles.

## Using it

The test command, run by CI on every landing:

    make test

It runs the model's self-test, `signoff run signoff/hdrp.toml --only lock,design,bench,coverage,mutants`, the flow from RTL through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check (`make check-floorplan`). It needs Yosys with read_slang, OpenROAD, Verilator, Python 3 and the machine's `signoff` command, with OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages, into `build/hdrp/` |
| `make cts`, `make grt`, `make route` | clock tree, global route, detailed route |
| `make eco` | ECO on the routed database: SLVT swaps for setup, then slew, capacitance and hold repair where still needed, with only the changed nets routed again |
| `make final` | fill, GDS, extraction and final timing at the slow, fast and typical corners |
| `make handoff` | hand-off views in `build/hdrp/handoff/` (GDS, abstract LEF, netlists, SPEF, SDC by mode and corner, Liberty at SS and FF), each read back once |
| `make signoff` | everything above, then the sign-off command and the own checks (hours) |
| `make own-checks` | scan shift through every chain, four-state reset simulation (Icarus), Vt mix, clock figures, the ECO guards on planted faults, the hand-off views read together in a small top, and a self-test of each on broken inputs |
| `make power-sources` | regenerates the sign-off feed points from the grid |

Stages rerun only when the content of their inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `hdrp` |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated bench cases, and the planted faults of the floorplan check and the ECO guards |
| `tests/handoff/` | the small top that reads the hand-off views |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages, and `flow.mk` |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | the plan, the interface, the review table and the integration notes |
| `runs/` | run table and records |
