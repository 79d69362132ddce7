=====================================================
route-4: short gated-clock leaves, release 1.0 run
=====================================================

The fourth routed database and the run of release 1.0. The RTL is unchanged from route-3 (``e7177ca``). The flow is that of commit ``fc6e9d7``. The run started from a clean clone with an empty ``build/`` and ran ``make signoff`` once, which builds every stage, writes and reads back the hand-off views, runs the sign-off command with ``--record`` (12 cores) and then the own checks. It took 1 h 45 min, of which 66 min to the final database. The sign-off command gave SIGNOFF PASS, and every own check passed.

The run's ``make signoff`` did not draw the layout picture, because the target then depended on the hand-off views alone and not on ``final``. The picture above was drawn afterwards in the same checkout with ``make build/hdrp/reports/final.png``, which rebuilt nothing else, and ``make signoff`` now depends on ``final`` too.

An earlier clone had been built the same way in two steps: ``make final`` at commit ``138b201``, whose stages up to the final database differ only in the ECO route's script, then ``make signoff`` after moving the clone to ``fc6e9d7``. Every figure of its sign-off run is the same as this run's, the RTL simulation time aside.

.. image:: img/route-4.png
   :width: 600

Changes from route-3
====================

* The outline is fixed in the floorplan at the route-3 figures (die 186.786 x 143.640 um), now that the limits carry it.
* Clock gates are moved to the centre of their registers before the tree is built, and every leaf buffer to the centre of its registers after it. A leaf wider than 24 um is cut, with a copy of its buffer on the same parent net.
* The typical corner is loaded from the clock tree on. Clock-pin slew at TT is reported after the tree (target 38 ps) and after global route (target 55 ps, and the stage stops above it). The targets and their derivation are in the plan, under *Clock tree*.
* The post-route clock ECO and its second full detailed route are gone. The ECO now swaps LVT cells to SLVT for setup, and only where slew, capacitance or hold is still short does it add or resize cells. Then only their nets and those of their neighbours lose their wires, and the ECO route stage routes those alone.

Clock tree
==========

Route-3's worst leaves sat 25 to 50 um from their leaf buffer. The tree builder places its buffers on the branch points of an H-tree over the sinks' bounding box, and a band accumulator's registers run along the SRAM row, so a branch point can fall far from the ten registers that it drives. The builder clusters sinks only for clocks of 200 sinks or more, so its clustering options do not reach the gated clocks. Three tree builds were judged on placement estimates at the typical corner:

.. list-table::
   :header-rows: 1

   * - tree build
     - leaves changed
     - worst clock-pin slew at TT after the tree
   * - cut leaves wider than 24 um
     - 1 cut
     - 49.1 ps
   * - also move each leaf buffer to its registers
     - 177 moved, 1 cut
     - 42.8 ps
   * - also take the builder's dummy loads along
     - 709 moved, 16 cut, 32 copies
     - 36.0 ps

The first two builds skipped every leaf that carries one of the builder's dummy loads (``clkload*``, an inverter beside the leaf buffer), which the step had taken for a foreign sink. With the dummy loads moved along with their buffer, the worst pin read 36.0 ps after the tree (target 38), 40.6 ps at global route (target 55) and 39.4 ps once extracted. The worst pin is now on a register-tree leaf, ``u_stats.hit0[27]``.

.. code-block:: text

   cts: 709 leaf buffers placed among their registers, 16 leaf nets wider than 24 um cut, 32 copies
   cts typ: worst clock-pin slew 36.0 ps at u_fwd_map.y0[38]$_DFF_P_/CLK, target 38 ps
   grt typ: worst clock-pin slew 40.6 ps at u_fwd_map.y0[18]$_DFF_P_/CLK, target 55 ps
   PASS  clocks       10 of 10 items passed, 378 s
           slew/func/TT: 39.355 ps (at most 60), u_stats.hit0[27]$_SDFF_PP0_/CLK; 0 of 7587 pins over

Before hold repair, the tree stage read hold down to -56.0 ps at SS. The worst path is a scan hop from a register-tree flop (``band_error[26]``, clocked at 328 ps at SS) into a band accumulator behind its gate (``u_dec_model.band[61]``, 433 ps). The gate's branch has two delay buffers and the gate itself ahead of two more levels, and the builder balances the gated branches against the register tree only coarsely. Repair with the 20 ps margin inserted 8,449 hold buffers at the tree stage and 7 more at global route.

The first detailed route of this flow, in the working build, was killed by the kernel when two more routers started beside it (the release clone's and an ECO route test), each near 20 GB on a 47 GB machine. Only the release clone's route was kept.

Timing and ECO
==============

.. code-block:: text

   grt slow: worst setup slack -1.7 ps, worst hold slack 26.4 ps
   grt fast: worst setup slack 188.7 ps, worst hold slack 10.3 ps
   detailed route: 0 violations, 0 unrouted nets
   eco_before_repair slow: worst setup slack 3.6 ps, worst hold slack 16.8 ps
   eco_before_repair fast: worst setup slack 198.6 ps, worst hold slack 11.4 ps
   eco: 0 slew and capacitance violations, hold under 5 ps: 0
   eco: 29 cells swapped to SLVT, 0 resized, 0 added, 68066 nets keep their wires
   detailed route: 0 nets open

The ECO had only swaps to make, so the ECO route stage wrote the database as it was. No slew or capacitance limit was crossed at any corner after extraction. Route-3's eleven fast-corner pins came from its second full route, which this flow no longer runs.

We tried the incremental path of the ECO on route-3's routed database, with a hold margin of 11 ps to force some repair. The ECO added 2 slew buffers and 3 hold buffers and took the wires off 92 nets. The router then stopped half-way through its first pass on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_stats.g_bin\[43\].bin_count\[3\]$_SDFF_PP0_/SE does not have access point

Running the router's pin access again first did not change this, and the pin keeps a preferred access point in the database. The ECO route stage therefore takes the wires off the named pin's net and starts the router again, up to five times. The second attempt passed that point and ran two passes (1,516 and then 903 violations), then stopped in the third on another pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin cfg_band_limit\[147\]$_SDFFE_PP1P_/SI does not have access point
   detailed route: no access point on cfg_band_limit\[147\]$_SDFFE_PP1P_/SI, wires taken off net9585, attempt 3

Each attempt starts the router from its first pass, about ten minutes at 8 threads, so this is no cheaper than routing the whole block. As it stands, the router cannot route only what the ECO changed on this database. In route-4 the ECO needed no new wires, so the question did not arise. The log of route-3's incremental attempt, with its 1.7 million violations, was not kept, so that figure could not be traced to a cause.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - setup slack, func, SS (ps)
     - +20.3
     - +23.6
   * - hold slack, FF / SS (ps)
     - +0.3 (shift) / +10.0
     - +11.4 (both modes) / +15.3
   * - clock-pin slew at TT (ps, limit 60)
     - 74.5
     - 39.4
   * - data-pin slew over the Liberty limit
     - 11 pins at FF
     - none
   * - clock latency at SS, skew (ps)
     - 334, 78
     - 334.0, 61.5
   * - port register skew at SS (ps, limit 44)
     - 39
     - 35.2
   * - placed cells
     - 67,790
     - 68,072
   * - SLVT cells
     - 140 (0.2%)
     - 95 (0.1%)
   * - cell area (um2)
     - 8,428
     - 8,449
   * - wire length (um)
     - 361,869
     - 357,949
   * - power, workload at TT (mW)
     - 42.1
     - 42.3
   * - IR drop, worst rail
     - 1.03%
     - 0.98%
   * - mutants caught, all / control
     - 90% / 90%
     - 93.3% / 95%
   * - sign-off
     - FAIL (clocks, electrical)
     - PASS

Own checks
==========

.. code-block:: text

   check-selftest: every check failed its broken inputs for the expected reason
   PASS shift: all 16 chains of build/hdrp/6_final.odb
   PASS reset: no unknown control output from the third edge of reset on, packet 0 sent, input opened
   PASS vt: SLVT is 0.1% of cells, at most 32%
   PASS clock slow: clock tree present, clk drives 1 clock buffers and no register
   check-eco-guards: every guard stopped on its planted fault
   PASS func slow: views read with no warning, pins agree, every interface within its budget

The hand-off check passed in both modes at both corners, and its self-test failed each of its three broken sets of views.

After the run, ``make check-floorplan`` (placed database) and ``scripts/check_floorplan.py --placed build/hdrp/6_final.odb`` (routed database) were run in the same checkout. Both passed, and the self-test failed all 11 planted faults:

.. code-block:: text

   PASS outline: die 186.786 x 143.640 um, ratio 1.300
   PASS keep-out M1-M3 shapes: 0 inside
   PASS region curve_file size: 2.5% of the core
   PASS region histogram size: 9.8% of the core
   floorplan check: 0 failed

Not checked
===========

* The DRC deck ran on the windows that the sign-off command samples.
* The ``rtl`` check pairs the final netlist with the RTL register by register. It proved 23,178 of its 23,413 compare points, and the other 235 rest on 20,000 random cycles.
* The SRAM's timing and power rest on its single typical view, so paths through it and its power are estimates.
* The incremental ECO route was not needed in this run. Its test on route-3's database is described above.
