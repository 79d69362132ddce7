===========================================
route-1: first routed database and sign-off
===========================================

The first pass through every stage: clock tree, repair at both corners, global and detailed routing on M1 to M7, fill and GDS, built by ``make final`` from RTL commit ``4854143`` and flow commit ``d77cf58``. The whole sign-off command then ran on it (``signoff run``, 6 cores, about 15 minutes), on copies of ``1_synth.v``, ``6_final.odb`` and ``6_final.gds`` taken when the flow finished.

.. image:: img/route-1.png
   :width: 600

Flow
====

.. code-block:: text

   cts slow: worst setup slack 1.7 ps, worst hold slack 16.8 ps
   cts fast: worst setup slack 155.5 ps, worst hold slack -5.5 ps
   cts slow: clock latency at 7423 registers 318.3 to 395.0 ps (spread 76.7), mean 344.0 ps
   Total          3034425        598216           19.71%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   final_func slow: worst setup slack 26.5 ps, worst hold slack 26.2 ps
   final_func fast: worst setup slack 203.9 ps, worst hold slack 1.6 ps
   final_shift fast: worst setup slack 6723.0 ps, worst hold slack 1.6 ps

Global routing had no overflow at 19.7% of the routing resource, and the router ended with no violations after 33 minutes on 8 threads. The clock tree is BUFx12 on M5 wire estimates, with the SRAM clock pins hung on the register tree. Before the hold buffers were kept inside their fences, setup fell from +5 to -413 ps at global route, because legalization pushed them 20 um out of the histogram region.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 184 s
   PASS  clocks       10 of 10 items passed, 333 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  drc          3 of 3 items passed, 874 s
   FAIL  electrical   6 of 13 items passed, 182 s
           fail slew/func/SS: 29 pins over; worst _079829_/B 0.3592 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[6]
   FAIL  rtl          4 of 6 items passed, 896 s
           fail outputs: 2 of 79 outputs differ from the RTL: sdr_out_tuser[0], sdr_out_tuser[1]
           fail registers: 4067 of 7441 registers' next states differ from the RTL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hdrp
   SIGNOFF FAIL hdrp (not signed off): 26 passed; failed: rtl, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +26.5 / +143.0 / +203.9 ps
   * - hold slack, func, SS / TT / FF
     - +26.2 / +13.8 / +1.6 ps
   * - clock latency (mean, SS) and skew
     - 312 ps, 71 ps
   * - port register skew (SS)
     - 24 ps (limit 44)
   * - placed cells, utilization
     - 61,339, 54.2%
   * - wire length, vias
     - 315,955 um, 582,955
   * - power (workload, TT)
     - 41.2 mW, of which 28.6 mW in the SRAMs
   * - static IR drop, VDD / VSS
     - 0.69% / 0.77%
   * - DRC
     - 0 (24,693 markers of stock classes)
   * - SLVT share
     - 0.1%

Diagnosis
=========

* The slew misses are on one net. A BUFx10 placed by repair drives 45 pins, and with routed wires its slew is 359 ps against the library's 320. Repair ran on estimated wires only, so the routed load was never seen. The fix is a repair of slew after global routing, where the wires are known.
* The scan outputs 0 to 3 and 6 are driven straight from their chains' last flops. Port buffers were inserted before the chains were stitched, so the stitch replaced them. The stitch now adds a buffer at each scan output too.
* The rtl check finds no partner for 184 registers of the RTL and 56 of the netlist, and counts the rest as different. The orphans are of two kinds. One is registers that synthesis merged because they were equal: each unit's own reset register, and the two interpolators' fraction registers that read the same luma. The other is registers whose reset value has bits at one, such as ``cfg_saturation`` (128), ``cfg_smoothing`` (64), ``u_input.credits`` (16) and the engine's state. They appear on both sides under the same names, so synthesis probably stores them inverted. The equiv check proved the final netlist equal to the synthesized one, and the bench passes on both netlists from random and all-ones starts. The difference therefore lies between the RTL and synthesis as this check reads them, and it was not resolved in this run.
* The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes.
