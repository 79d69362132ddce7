# HDRP testbench

`hdrp_tb` holds one `hdrp` instance, `dut`, and sees it only at its ports. It offers the input beats of a run, acts as the SDR and metadata sinks, and compares every word that leaves the block with the reference model. The model does not run inside the bench. The case generator runs it ahead of time and writes each run's stimulus and expected output to `tests/cases/NAME/` (`make cases` rewrites them all). A run is chosen with `+test=NAME`, and the clock period comes from `+period_ns`.

## Segments

A run has one to four segments. Each segment starts from a reset and offers its own input beats. A segment can end in a reset that starts the next one. That reset is triggered after a given input beat is taken, after a given metadata word is accepted, or a given number of cycles into the segment, and it holds `rst_n` low for a given number of edges. The outputs expected before such a reset are a prefix of the model's output for the segment.

Both sinks stall at random, with a long stall now and then, and the metadata sink can also be held at one word of every packet. A run passes when every input beat has been taken, every expected word has arrived, and the block has then been quiet for 100 cycles.

A run may offer one block of input beats many times over. The block and the SDR beats that it gives are stored once, so a run can be far longer than the bench's arrays of 65,536 entries. The generator checks that every pass of the block gives the same SDR beats, and it never lets the block open a frame.

## Checks

| check | applies |
| --- | --- |
| every SDR beat and metadata word equals the model's, in order | every transfer |
| `tuser` and `tlast` are low while `tvalid` is low | every edge |
| an offered beat or word stays unchanged until it is accepted | every edge |
| `pix_in_tready`, `sdr_out_tvalid` and `meta_out_tvalid` are low | from the third edge of a reset |
| `pix_in_tready` is low | first edge after a reset |
| `pix_in_tready` is low while a packet is part sent, and no beat of a frame is taken before the packet of the frame before it | every edge |
| a sink that is never reset finds packets of 92 words from `tuser` and `tlast` alone | every metadata transfer |
| `pix_in_tready` is high in a frame once `sdr_out_tready` has been high for 4 edges | runs without padded beats |
| some port transfers at least once in 10,000 cycles, and the run ends inside its cycle budget | every edge |

The workload run also prints the figures for sign-off: pixels per cycle, the parameter load time, and the luma and chroma latency.

## Runs

| run | content | cycles |
| --- | --- | --- |
| `workload` | eight 256 x 24 frames with 4,000 idle cycles between them | 53,788 |
| `backpressure` | 128 x 8 and 64 x 16 frames, both sinks stalling | 26,825 |
| `config` | configuration packets between and inside frames, illegal values and addresses, engine extremes | 84,493 |
| `scene` | trims growing to 15 and returned by a scene cut, vertical luma and chroma edges | 16,735 |
| `widths` | widths from 64 to 2,056, every word count modulo 4 | 9,920 |
| `fullline` | a 7,680-wide frame, then a dark frame of 210 full-width lines whose band 1 error passes 2^31 | 824,174 |
| `malformed` | a reset of one edge while a line is padded, then 2,097,261 beats dropped before the first frame, short, long and early-start lines, configuration beats inside frames | 2,105,621 |
| `reset_frame` | resets in an odd line and two cycles after a start of frame | 11,531 |
| `reset_load` | resets 40 words into a packet, in the reset load and late in a load | 5,048 |
| `meta_stall` | the metadata sink holds word 87 of every packet for 1,500 cycles | 12,272 |
| `mixed` | random geometry, settings and line faults, both sinks stalling | 10,652 |

The eleven runs take 9.9 s together on the RTL in sign-off's bench check, of which `malformed` takes about 5 s and `fullline` about 2 s. The budget is 40 s.

## Long runs

Two counters are only tested by long runs, and both runs use a repeated block.

* The dropped-beat count must pass bit 21. In `malformed`, one beat without `tuser[0]` is offered 2,097,252 times before the first frame, and packet 1 must report `DROPPED` as 0x0020_006D (2,097,261 beats).
* A band sum must pass bit 31. In `fullline`, a bright frame first makes a scene cut with `lo_s` at 959, so the next frame's curves rebuild SDR code 64 as HDR code 940. The dark frame that follows has luma 64 and chroma that flips between 0 and 1,023 from line to line, which adds about 2,770 to band 1 for every beat. Packet 3 must report `BAND[1]` as 0x8555_3400.

The one-edge reset in `malformed` is placed on a single-beat first line. The rest of that line is padded, so `pix_in_tready` is already low when the reset arrives. The reset lands on the edge at which padded beat 3 enters, so the line buffer's word 0 becomes complete in the cycle in which the line buffer's reset acts. The next segment's first odd line must then read its own even line's word 0 and not that one.

## Mutants

We ran `signoff run signoff/hdrp.toml --only bench,coverage,mutants` at seeds 1 and 2 before and after the tests above. The draw was the same both times, because the RTL did not change.

| seed | mutants | caught before | caught after | bar |
| --- | --- | --- | --- | --- |
| 1 | all modules | 27 of 30 | 28 of 30 | 26 |
| 1 | control logic | 18 of 20 | 19 of 20 | 14 |
| 2 | all modules | 30 of 30 | 30 of 30 | 26 |
| 2 | control logic | 15 of 20 | 16 of 20 | 14 |

The table below has one row for each mutant that survived the bench as it stood before. Three are now caught. We checked each of those three on a hand-edited copy of the RTL as well, and the unchanged RTL passes all eleven runs. The other seven change nothing at the ports at N = 17, for the reasons given. A bench check cannot tell any of them from the design.

| seed | mutant | change | outcome |
| --- | --- | --- | --- |
| 1 | 7 | bit 31 of band 1's `total` stuck at 0 | Caught by `fullline`. `BAND[1]` reads 0x0555_3400 and trim 1 stays 0. |
| 1 | 15 | `params_valid` resets to 1 | Equivalent. The engine and the metadata unit take their resets from the same register, and a reset also sets `next_word` to its no-packet value. In the first cycle after reset the engine is in `START` and clears `params_valid`, and the packet reaches word 87 many cycles later. |
| 1 | 16 | `y <= 11'd64` becomes `y <= 96` in the segment of `code_divide` | Equivalent at N = 17. Entry codes are multiples of 64, and none lies between 65 and 96. At N = 33, code 96 would take the wrong divisor. |
| 1 | 94 | bin 5's clock-gate enable stuck high | Equivalent at the ports. The bin is then clocked in every cycle but adds 0 when it is not hit, so only power changes. A check on the gated clock would have to probe inside `dut`, which the sign-off rules do not allow, and the gate-level runs of the same bench have no such hierarchy. |
| 1 | 98 | bit 21 of `dropped_count + 1` stuck at 0 | Caught by `malformed`. `DROPPED` in packet 1 reads 0x0000_006D. |
| 2 | 98 | the `MEAN` case match for `high_raw` stuck at 1 | Equivalent. `high_raw` is then loaded again at step 0 of every later state, but always from `low_bin` and `high_bin`, which change only in `SCAN`. The value is the same, and `SMOOTH` reads it after `MEAN` has loaded it. |
| 2 | 100 | `step >= 8'd3` stuck at 1 for `low_bin` | Equivalent. `running_sum` is cleared in `DRAIN` and first adds a bin at the edge that ends step 2, so before step 3 the strict compare with `low_count` is never true. |
| 2 | 103 | `read_number` loads in every cycle, not only on `fetch` | Equivalent. A fetch can never follow a fetch, because `read_valid` blocks it, so `read_number` holds the fetched word's number through the cycle of its read and into `land_sram`. It changes only after it is last used. |
| 2 | 105 | `write_valid` loses its reset | Caught by `malformed`. The word completed in the reset cycle is written to SRAM 0 and starts a fetch, so the next frame's first odd line reads every word one place late. Its chroma is wrong from SDR beat 32 on. Only a reset of one edge reaches this, since with two edges `stage_valid` and `read_valid` are already low when `write_valid` is loaded again. |
| 2 | 109 | `hold_pending` resets to 1 | Equivalent. `held_data` then loads during reset, but it is only read through a released beat, which needs `held`. An early start of frame sets `held` and `hold_pending` together, so `held_data` is loaded again before any release. |

## Reset of one edge in mid-line

A reset that holds `rst_n` low for a single edge while a line is being received can lose a beat. `pix_in_tready` is reset from the top's reset register, so after one low edge it is still high at the first edge that samples `rst_n` high. A beat offered then is accepted, and the input stage, whose own reset register is still set, loses it. The frame after the reset is then out of step, with `pix_in_tready` low inside it and a line without `tlast`. With two or more low edges `pix_in_tready` is already low at that edge.

We found this with a trial case outside the bench (a reset of one edge after beat 2 of the first line). It is not a bench run, because it fails on the frozen RTL and a failing run would stop the mutant check.

The release 1.1 RTL was not changed. That release requires `rst_n` to be held low for at least three rising edges (*HDRP interface*, Reset in release 1.1), so a reset of one edge is outside it. The bench's own one-edge reset in `malformed` stays as it is. It falls where `pix_in_tready` is already low for padding, and it is the case that catches mutant 105 of seed 2.

## What was run

* Every run on the RTL with Verilator, and sign-off's bench, coverage and mutant checks at seeds 1 and 2, all passing.
* The three caught mutants as hand-edited RTL copies, each failing the run named above.

Gate-level simulation with the new cases ran in route-4, the release 1.0 run, as the sign-off command's `gatesim` check. All eleven runs were simulated on the synthesized and on the final netlist, each from three random initial states and from all ones, and all 88 simulations passed. The check took 1,217 s (about 20 minutes) of that run's sign-off command, which used 12 cores. The longest simulations were `malformed` on the final netlist, at 649 to 715 s each, and `fullline` on the final netlist, at 275 to 297 s each.
