# HDRP: SL-HDR encoder-side pre-processor

HDRP takes 10-bit PQ Y'CbCr 4:2:2 video (BT.2020, narrow range) at two pixels per clock on a 40-bit AXI4-Stream, maps it to 10-bit SDR 4:2:0 with per-frame luma and chroma curves, and sends each frame's parameters and statistics on a 32-bit metadata stream. It is one flat ASAP7 block at 1.125 GHz (888 ps) with four 256x128 SRAMs as the chroma line buffer, sized for one 8K60 program.

<img src="doc/img/layout.png" width="420" alt="routed layout">

Routed layout of run route-2 (RTL `4854143`): histogram region north-west, curve file above the SRAM row, keep-out south-west.

**Status: not signed off.** The full design is routed to GDS at 888 ps, and the sign-off command passes 27 checks on it. One check is open: `rtl`, the comparison of the final netlist with the RTL (see `signoff/pending` and runs/route-1). Every other check passes, with the figures below.

**RTL freeze** is declared at commit `4854143`. From there on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message.

## Targets

Figures are from the sign-off run of route-2 unless the source says otherwise. Slack is after extraction, with 5% OCV derates and the specification's uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, mode func | 888 ps | +14.0 ps | route-2 |
| hold, fast corner | met | +10.3 ps (FF), +31.1 ps (SS) | route-2 |
| scan shift, 100 MHz | met | setup +6.5 ns, hold +10.3 ps | route-2 |
| throughput | 2.0 pixels per cycle | 2.0 | bench `workload` |
| parameter load | at most 4,000 cycles | 600 (N = 17) | bench `workload` |
| luma latency | at most 8 cycles | 7 | bench `workload` |
| chroma latency | at most 12 cycles | 7 | bench `workload` |
| placed cells | about 50,000 | 66,116 (N = 17; 57,899 at synthesis) | route-2 |
| Vt mix | SLVT at most 32% of cells | 0.1% | route-2, `make check-vt` |
| outline | 1.3:1 from 52% utilization | 185.9 x 142.6 um die, 55.6% after repair | route-2 |
| clock tree | | latency 316 ps (SS) and 194 ps (FF), skew 57 ps (SS) | route-2 |
| keep-out | south-west square, one fifth of the height | no cells, rows or M1-M3 shapes, routed wires included | route-2, `scripts/check_floorplan.py` |
| register-file regions | each at most a fifth of the core | curve file 2.5%, histogram 9.9% | route-2, `scripts/check_floorplan.py` |
| pin edges | pixel west, SDR east, metadata north | as specified | `make check-floorplan` |
| routing layers | M1 to M7 | nothing above M7, 0 router violations | route-2 |
| static IR drop | at most 3% per rail | 0.81% VDD, 1.07% VSS (SRAM macro power included) | route-2 |
| power, workload at TT | | 41.4 mW, of which 28.6 mW in the SRAMs | route-2 |
| DRC and LVS | clean | 0 violations; LVS traced to cell pins | route-2 |
| coverage and mutants | 90% lines and branches; mutant bars | 100% lines, 99.5% branches; 90% and 90% of mutants | route-2 |
| SIGNOFF PASS | | FAIL on `rtl` only | route-2 |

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
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route, fill and GDS |
| `make handoff` | hand-off views in `build/hdrp/handoff/`: GDS, LEF, netlist, SPEF, SDC and Liberty at both corners |
| `make signoff` | everything above, then the sign-off command and the own checks (hours) |
| `make own-checks` | scan shift through every chain, four-state reset simulation (Icarus), Vt mix, clock figures, and a self-test of each on broken inputs |
| `make power-sources` | regenerates the sign-off feed points from the grid |

Stages rerun only when the content of their inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `hdrp` |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated bench cases, and the floorplan check's planted faults |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages, and `flow.mk` |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | the plan, the interface, the review table and the integration notes |
| `runs/` | run table and records |
