# HDRP: SL-HDR encoder-side pre-processor

HDRP takes 10-bit PQ Y'CbCr 4:2:2 video (BT.2020, narrow range) at two pixels per clock on a 40-bit AXI4-Stream, maps it to 10-bit SDR 4:2:0 with per-frame luma and chroma curves, and sends each frame's parameters and statistics on a 32-bit metadata stream. It is one flat ASAP7 block at 1.125 GHz (888 ps) with four 256x128 SRAMs as the chroma line buffer, sized for one 8K60 program.

<img src="doc/img/layout.png" width="420" alt="routed layout">

Routed layout of run route-3 (RTL `e7177ca`): histogram region north-west, curve file above the SRAM row, keep-out south-west.

**Status: not signed off.** The full design is routed to GDS at 888 ps, and the sign-off command passes 26 checks on it, `rtl` included. Two checks are open and listed in `signoff/pending`: clock-pin slew at the typical corner (74.5 ps against 60 on one gated-clock leaf) and data-pin slew at the fast corner (11 pins 0.8% over the Liberty limit). Both came from the ECO's second detailed route in run route-3.

**RTL freeze** was declared at commit `4854143`. From there on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. One change has been made since: `meta_out_tuser` (commit `e7177ca`), from case 17 of the design review.

## Targets

Figures are from the sign-off run of route-3 (RTL `e7177ca`, flow `e8b1d2e`) unless the source says otherwise. Slack is after extraction, with 5% OCV derates and the specification's uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, mode func | 888 ps | +20.3 ps | route-3 |
| hold, fast corner | met | +0.3 ps (FF, shift), +10.0 ps (SS) | route-3 |
| scan shift, 100 MHz | met | setup +6.5 ns, hold +0.3 ps | route-3 |
| throughput | 2.0 pixels per cycle | 2.0 | bench `workload` |
| parameter load | at most 4,000 cycles | 600 (N = 17) | bench `workload` |
| luma latency | at most 8 cycles | 7 | bench `workload` |
| chroma latency | at most 12 cycles | 7 | bench `workload` |
| placed cells | about 50,000 | 67,790 (N = 17; 58,743 at synthesis) | route-3 |
| Vt mix | SLVT at most 32% of cells | 0.2% | route-3, `make check-vt` |
| outline | 1.3:1 from 52% utilization | 186.8 x 143.6 um die, 55.7% after repair | route-3 |
| clock tree | clock-pin slew at TT at most 60 ps | latency 334 ps (SS) and 204 ps (FF), skew 78 ps (SS); slew 74.5 ps at TT, open | route-3 |
| keep-out | south-west square, one fifth of the height | no cells, rows or M1-M3 shapes, routed wires included | route-3, `scripts/check_floorplan.py` |
| register-file regions | each at most a fifth of the core | curve file 2.5%, histogram 9.8% | route-3, `scripts/check_floorplan.py` |
| pin edges | pixel west, SDR east, metadata north | as specified | `make check-floorplan` |
| routing layers | M1 to M7 | nothing above M7, 0 router violations | route-3 |
| static IR drop | at most 3% per rail | 1.03% worst rail (SRAM macro power included) | route-3 |
| power, workload at TT | | 42.1 mW, of which 28.6 mW in the SRAMs | route-3 |
| DRC and LVS | clean | 0 violations; LVS traced to cell pins | route-3 |
| coverage and mutants | 90% lines and branches; mutant bars | 100% lines, 100% branches; 90% and 90% of mutants | route-3 |
| SIGNOFF PASS | | FAIL on `clocks` and `electrical` (slew), both open | route-3 |

The SRAM has a single typical timing and power view, so slack on paths through it and the SRAM's power are estimates.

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
