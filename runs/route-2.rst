===================================================
route-2: slew repair after global route, port buffers
===================================================

The second routed database, from the same RTL (``4854143``) with the fixes that route-1 called for, flow commit ``56ddba7``. The sign-off command ran on copies of its ``1_synth.v``, ``6_final.odb`` and ``6_final.gds`` with ``--record`` (8 cores, about 17 minutes), and its figures are in ``runs/signoff.csv``.

.. image:: img/route-2.png
   :width: 600

Changes from route-1
====================

* Repair after global routing now works on the routed estimates with a 15% slew and capacitance margin, and a 20 ps hold margin. The 29 pins over the slew limit in route-1 were all loads of one BUFx10 that placement-time repair had sized for estimated wires.
* The chain stitch gives each scan output that a flop drives straight a port buffer, as it already did for the scan inputs.

The repair added about 4,800 cells, which took utilization from 54.2% to 55.6%.

Sign-off
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  clocks       10 of 10 items passed, 264 s
   PASS  ir           2 of 2 items passed, 588 s
           drop/VSS pass 1.0651 % (at most 3), 7.46 mV at clkload8 (101.358, 84.24)
   FAIL  rtl          4 of 6 items passed, 645 s
           fail outputs: 2 of 79 outputs differ from the RTL: sdr_out_tuser[0], sdr_out_tuser[1]
           fail registers: 4067 of 7441 registers' next states differ from the RTL
   PASS  mutants      2 of 2 items passed, 658 s
   SIGNOFF FAIL hdrp (not signed off): 27 passed; failed: rtl

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup slack, func, SS / TT / FF (ps)
     - +26.5 / +143.0 / +203.9
     - +14.0 / +147.1 / +207.3
   * - hold slack, func, SS / TT / FF (ps)
     - +26.2 / +13.8 / +1.6
     - +31.1 / +19.4 / +10.3
   * - pins over the slew limit
     - 29
     - 0
   * - scan outputs without a port buffer
     - 5
     - 0
   * - clock latency, mean at SS / FF (ps)
     - 312 / 191
     - 316 / 194
   * - clock skew at SS (ps)
     - 71
     - 57
   * - port register skew at SS (ps, limit 44)
     - 24
     - 20
   * - placed cells
     - 61,339
     - 66,116
   * - cell area (um2)
     - 7,878
     - 8,229
   * - wire length (um)
     - 315,955
     - 324,746
   * - power, workload at TT (mW)
     - 41.2
     - 41.4
   * - IR drop, worst rail
     - 0.77%
     - 1.07%
   * - DRC, router violations
     - 0, 0
     - 0, 0

What is open
============

The rtl check is unchanged, since neither the RTL nor synthesis changed. It stays in the open items with the diagnosis of route-1. The DRC deck ran on 57 of the die's 285 windows, as the command samples them. SLVT is 0.1% of cells. The SRAM's timing and power rest on its single typical model, so figures on paths through it are estimates.

Own checks
==========

``make own-checks`` on the same database (``CHECK_DB`` set to the copy that sign-off read) passed, after its self-test failed every planted fault:

.. code-block:: text

   PASS shift: all 16 chains of build/snap2/6_final.odb
   chain 15: 995 bits out as shifted in after 465 flops
   PASS reset: no unknown control output from the third edge of reset on, packet 0 sent, input opened
   LVT     66041  99.9%
   SLVT       75   0.1%
   PASS vt: SLVT is 0.1% of cells, at most 32%
   clock slow: insertion delay at 7425 registers min 294.5, mean 316.1, max 351.6 ps, spread 57.1 ps
   clock fast: insertion delay at 7425 registers min 178.6, mean 194.3, max 219.3 ps, spread 40.7 ps

The scan check is a zero-delay simulation, so it shows connectivity and inversion, and the shift mode's timing comes from sign-off.

The floorplan check also ran on the routed database (``scripts/check_floorplan.py --placed build/snap2/6_final.odb``), once its loop over routed wires was mended, since it had stopped with an AttributeError on the first routed net:

.. code-block:: text

   PASS keep-out M1-M3 shapes: 0 inside
   PASS region curve_file size: 2.5% of the core
   PASS region histogram size: 9.9% of the core
   floorplan check: 0 failed
