# HDRP: SL-HDR encoder-side pre-processor

HDRP takes 10-bit PQ Y'CbCr 4:2:2 video (BT.2020, narrow range) at two pixels per clock on a 40-bit AXI4-Stream, maps it to 10-bit SDR 4:2:0 with per-frame luma and chroma curves, and sends each frame's parameters and statistics on a 32-bit metadata stream. It is one flat ASAP7 block at 1.125 GHz (888 ps) with four 256x128 SRAMs as the chroma line buffer, sized for one 8K60 program.

<img src="doc/img/layout.png" width="420" alt="placed layout">

Placed layout of run place-1 (RTL `a7e9bc6`): histogram region north-west, curve file above the SRAM row, keep-out south-west.

**Status: not signed off.** The full design is placed at 888 ps. The clock tree, routing, GDS and the full sign-off run are the next work.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock, SS 0.63 V 100 C with OCV | 888 ps | setup +2.2 ps, hold +31.4 ps (ideal clocks, placement) | run place-1 |
| hold at the fast corner | met | not run | |
| throughput | 2.0 pixels per cycle | 2.0 | bench `workload`, `a7e9bc6` |
| parameter load | at most 4,000 cycles | 600 (N = 17) | bench `workload` |
| luma latency | at most 8 cycles | 7 | bench `workload` |
| chroma latency | at most 12 cycles | 7 | bench `workload` |
| placed cells | about 50,000 | 56,743 (N = 17) | run place-1 |
| Vt mix | SLVT at most 32% of cells | 0% (all LVT) | run place-1 |
| outline | 1.3:1 from 52% utilization | 186.1 x 143.1 um die, 52% | run place-1 |
| keep-out | south-west square, one fifth of the height | 28.6 um, no cells, rows or M1-M3 shapes | `make check-floorplan` |
| register-file regions | each at most a fifth of the core | curve file 2.5%, histogram 9.9% | `make check-floorplan` |
| pin edges | pixel west, SDR east, metadata north | as specified | `make check-floorplan` |
| routing layers | M1 to M7 | not routed | |
| static IR drop | at most 3% per rail | not run | |
| SIGNOFF PASS | | not run | |

## Using it

The test command, run by CI on every landing:

    make test

It runs the model's self-test, `signoff run signoff/hdrp.toml --only lock,design,bench,coverage,mutants`, the flow from RTL through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check (`make check-floorplan`). It needs Yosys with read_slang, OpenROAD, Verilator, Python 3 and the machine's `signoff` command, with OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages, into `build/hdrp/` |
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
