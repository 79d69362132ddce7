=====================================================
route-9: first full pass of the 1.25 GHz grade
=====================================================

The first routed database of release 1.3, the 1.25 GHz grade of release 1.2 (plan, *The 1.25 GHz grade*). The RTL and bench are release 1.2's patched sources (N = 17), and the flow is commit ``dfe95ac`` with the changes that the next commit lands: the ECO route's separate sessions (also used by release 1.2's ECO from that commit on), the grade's clock-pin slew target at global route, and a second pass of the timing ECO on the extracted wires. The run was made stage by stage in the working checkout, with ``make grade-*`` targets, beside two readings on release 1.1's databases. The sign-off command ran once on the final database with ``-j 12 --record`` and passed, so ``runs/signoff.csv`` now holds the grade's rows. This is not yet the release run: ``make signoff`` has not run on a clean checkout. Route-10, the release run, rebuilt the grade from a clean checkout with the same final netlist, DEF, SPEF and GDS, and took the readings that this record lists as not run.

.. code-block:: text

   signoff 1.6d: hdrp_1250 (block, asap7)
   SIGNOFF PASS hdrp_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: img/route-9.png
   :width: 600

Final layout of the grade (``6_final.odb``).

Trial
=====

Synthesis at 800 ps gave 1.2's netlist byte for byte, because the ABC script maps without a delay target. The flow's speed script, tried in a scratch folder with ``ABC_SCRIPT`` set, gave 3,402 fewer cells but -239.1 ps at SS on the built tree against -142.0 ps, so it was dropped. On release 1.1's floorplan the tree stage read -142.0 ps before its repair and +5.0 ps after it, with 194 SLVT cells, well inside the plan's gate of -40 ps. The causes of the 200 worst endpoints are in the plan. The worst were the decoder model's band sums and the histogram loop, each starting at an SDFHx1 with a long clock to QN.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - SLVT
     - hold buffers
   * - tree, before repair (placement estimate)
     - -142.0
     - -44.5
     - 60,177
     - 0
     -
   * - tree, after repair
     - +5.0
     - +16.0
     - 61,787
     - 194
     - 1,606
   * - global route, before repair
     - -143.1
     - -3.8
     - 61,787
     - 194
     - 1,606
   * - global route, after repair
     - +0.1
     - +16.0
     - 62,203
     - 1,249
     - 1,804
   * - detailed route, extracted
     - -17.2
     - -0.1
     - 62,203
     - 1,249
     - 1,804
   * - timing ECO, new nets estimated
     - +16.3
     - +12.0
     - 62,256
     - 1,314
     - 1,856
   * - ECO route, extracted
     - -4.0
     - +10.3
     - 62,256
     - 1,314
     - 1,856
   * - second ECO pass, extracted
     - +11.7
     - +10.3
     - 62,256
     - 1,331
     - 1,856
   * - final report, extracted
     - +12.2
     - +10.3
     - 62,256
     - 1,331
     - 1,856

The cells are placed cells without taps and SRAMs, as the flow's stage lines count them. Hold buffers are counted by ``scripts/hold_buffers.tcl`` on each database, the script of ``make hold-buffers``, run by hand. Release 1.1 had 1,733 at its tree stage and 1,961 in all, so the faster grade needs fewer, not more, and why was not traced. By cause (``scripts/hold_causes.tcl`` on the tree database, first round, as ``make grade-hold-causes`` runs it) the grade's tree stage needs 614 on scan hops, 618 on SRAM inputs, 90 on functional paths, 96 on ports and 182 shared or unlisted, against 1.1's 625, 632, 98, 139 and 227.

Global route had no overflow on any layer at 54.3% utilization (M2 at 40.8% of its tracks). Detailed routing took 44 min on 8 threads and ended with 0 violations, at a peak of 20.6 GB.

Clock-pin slew at TT
--------------------

The global-route stage first stopped on its own guard: 55.7 ps at ``u_dec_model.g_band[2].u_gate.u_icg/CLK`` against the 55 ps target. That gate's leaf net, ``clknet_leaf_19_clk``, spans 65.9 um over five band gates (release 1.1's worst such net spans 46.4 um), because the tree stage's leaf span cut only handles leaves whose sinks are all registers. The grade's target was set to 57 ps from route-3's largest rise of 2.2 ps from this estimate to extraction. A tree-stage trial that also cut leaves feeding clock gates raised the gate skew at SS from +42.4 to +47.5 ps and was not taken further. After extraction the gate's clock pin reads 58.5 ps at TT in the flow's final report. Sign-off's ``clocks`` check, which reads the registers' clock pins, gave 41.3 ps against its limit of 60, and passed. The gate pin's margin is still small, and cutting the band gates' leaf is the first change for the next run.

Timing ECO
==========

The extracted route read -17.2 ps at SS and -0.1 ps of hold at FF. The ECO swapped 65 cells to SLVT and added 53 hold buffers with its 12 ps margin, and took the wires off 559 nets. ``eco/route.tcl`` then routed 612 nets in separate sessions (``ECO_ROUTE_SESSIONS=separate``) in six rounds and 43.0 min, with 0 violations and 75 of 61,633 held nets moved:

.. code-block:: text

   eco route: round 1 left 48 violations after 9.7 min, released _041157_, _027572_, ...
   eco route: round 2 left 4 violations after 5.3 min, released net7572
   eco route: round 3 left 1 violations after 2.5 min, released clknet_5_6__leaf_clk_regs
   eco route: round 4 left 1 violations after 1.2 min, released net10151, net11064, ...
   eco route: round 5 left 14 violations after 4.2 min, released net8457, net9909, net8977, net7928, ...
   eco route: round 6, 0 violations, 0 unrouted nets, 75 of 61633 other nets moved, 43.0 min in all

Round 6 is the last that the script allows, so the route came within one round of stopping. Rounds 3 to 5 released the clock net ``clknet_5_6__leaf_clk_regs`` each time against the new net ``net7565``.

Extracted, the new wires took setup at SS from the estimate's +16.3 ps to -4.0 ps. The hold round on the extracted wires found no endpoint under 8 ps and added nothing. A first sign-off run on that database was stopped once its ``slack`` check had failed, and is not recorded. A second pass of the timing ECO on those wires (``5_6_eco_setup``) swapped 17 more cells to SLVT, which keeps every wire, and stopped at +11.7 ps, where the worst path had no LVT cell left. Its route had no net to route.

Memory
======

The ECO route ran with ``ECO_ROUTE_SESSIONS=separate``: the session that make starts loads no database, and for each round the router's session, the two region checks and a judging session run one after the other, so that no two of them and no two rounds sit in memory together. The default keeps release 1.2's nested sessions. Peaks were read by sampling the route's own processes every 2 s, with a scratch sampler that is not committed:

.. list-table::
   :header-rows: 1

   * - ECO route
     - sessions
     - router's session
     - largest check
     - route's own peak
   * - release 1.2, route-8 (machine in use)
     - nested
     - 11.8 GB
     - about 36 GB
     - 47.3 GB
   * - release 1.2, copy of route-8's inputs
     - separate
     - 11.8 GB
     - 36.3 GB
     - 36.3 GB, database equal to route-8's byte for byte
   * - release 1.2 with 182 more nets opened
     - separate
     - 13.1 GB
     - 36.7 GB
     - 36.7 GB
   * - the grade, this run (612 nets)
     - separate
     - 16.6 GB
     - 38.4 GB (round 2)
     - 38.5 GB

The region check's memory does not depend on its thread count (37.0 GB with 8 and with 2 threads on 1.2's first round). It grows with the region, from 5.2 GB for a quarter of 1.2's first region to 31.8 GB for the whole die, because the check holds a batch's tiles until the batch ends. The check alone is still about three quarters of the machine, so an ECO route can run beside only about 6 GB of other work. Release 1.2's ECO now uses the separate sessions too. The separate sessions took 18.8 min on 1.2's ECO against route-8's 15.9 min.

Figures against release 1.2
===========================

All figures of the grade are the sign-off command's (``build/signoff/hdrp_1250/report.json``) unless the flow's final report is named. Release 1.2's are route-8's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 888 ps (route-8)
     - grade at 800 ps (route-9)
   * - setup at SS, func
     - +22.2 ps
     - +12.2 ps (goal at least +10)
   * - hold at FF / SS, func and shift
     - +8.7 / +17.2 ps
     - +10.3 / +19.3 ps (goal at least +8)
   * - placed cells
     - 61,188
     - 62,256
   * - cell area, utilization of the core
     - 7,957 um2, 53.8%
     - 8,065 um2, 54.3% (ceiling 58%)
   * - SLVT cells
     - 106 (0.2%)
     - 1,331 (2.1%)
   * - hold buffers
     - 1,961
     - 1,856
   * - mean clock arrival at SS / FF
     - 336.0 / 205.8 ps
     - 329.8 / 203.0 ps
   * - port register skew at SS
     - 39.5 ps (limit 44.4)
     - 31.4 ps (limit 40.0)
   * - clock-pin slew at TT, registers
     - 41.0 ps
     - 41.3 ps
   * - power at the workload, TT
     - 42.19 mW
     - 45.28 mW
   * - leakage, TT
     - 0.59 mW
     - 0.61 mW
   * - static IR drop, worst rail
     - 0.99%
     - 1.01%
   * - wire length
     -
     - 379,210 um
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%

Power rises by 3.1 mW (7%) for the 11% faster clock, and the SRAMs take 30.0 mW of it (28.6 mW in release 1.1). Leakage rose by 0.02 mW with 1,225 more SLVT cells, near the plan's 8.2 uW a thousand. ``frozen`` passed with ports, pins, pin order and outline against release 1.2's final database, and ``scripts/compare_models.py``, run by hand on the grade's views and route-8's 1.2 views at both corners, compared 642 arcs of 161 pins and found no pin or arc in one model only. The largest change at SS is +116.0 ps on ``scan_out[2]``'s clock to output; ``meta_out_tlast`` leaves 84.8 ps earlier than in 1.2, and ``meta_out_tready``'s setup arc fell by 81.7 ps to -0.5 ps.

Own checks
==========

``make grade-handoff`` wrote and read back the grade's views, and ``make grade-checks`` passed every check: the floorplan check against release 1.1's floorplan with the 58% ceiling (0 failed) and its two planted faults (a 40% ceiling, a die one site wider), the reset check with one edge and with four edges on the final netlist, scan shift through all 16 chains, the Vt mix (2.1% SLVT), the clock figures at SS and FF, and the views read together in a small top in both modes at both corners.

.. code-block:: text

   grade_ceiling: FAIL utilization ceiling: 54.3% of the core (cells, taps and SRAMs, fill left out), ceiling 40.0%
   grade_outline: FAIL die equals the released one: 186.786 x 143.640 um at (0.000, 0.000), released 186.840 x 143.640 um at (0.000, 0.000)
   floorplan check: 0 failed
   PASS shift: all 16 chains of build/hdrp_1250/6_final.odb
   PASS vt: SLVT is 2.1% of cells, at most 32%

Readings of the plan's causes
=============================

* **Layer RC.** ``scripts/layer_rc_fit.py`` fitted per-layer values on route-8's routed 1.1 database against its extraction (61,173 nets): M2 resistance 0.0312 kohm/um against the platform's 0.0462, M3 0.0320 against 0.0363, capacitance within 4% on M2 to M6. With the fitted values the placement estimate read -68.6 ps at 800 ps on that database against -78.9 ps extracted (platform values: -96.3 ps), but the global-route slew gap grew from a worst of 1.337 to 1.776 over the 51 pins near the limit, because the routed trees are 1.3 to 1.6 times as resistive from driver to far load as the global-route trees, which the platform's higher M2 and M3 values partly made up for. The grade keeps the platform's values and its 25% slew margin, and sign-off's ``electrical`` passed. ``flow/layer_rc.tcl`` is committed with its generator (``make layer-rc-fit``) and used by no stage.
* **High-fanout nets.** Not taken in hand in this run.
* **Clock.** See the clock-pin slew above, and the clock figures in the table.
* **SLVT.** Allowed from the tree stage's repair on, as in 1.1: 194 at the tree stage, 1,055 more at global route, 65 and 17 in the two ECO passes.
* **Hold.** 1,856 buffers against 1.1's 1,961, counted above.

What was not run
================

* ``make signoff`` as a whole. ``make grade-compare-models`` was not run, since it would rebuild the 1.2 ECO under the new stamps; the comparison above ran the same script on route-8's views by hand.
* The high-fanout split and layer assignment that the plan lists among the causes, and any reading of ``make slew-gap`` on the grade's own databases.
* Release 1.1 and the 1.2 ECO rebuilt under this flow. Release 1.1 was rebuilt in a clean clone through the tree stage and its databases equal route-8's byte for byte. Its global-route database has the same instances, placement, connectivity, guides and preferred access points as route-8's, but differs in 1,217 bytes, which were not traced. The release run must show whether the final databases still equal route-8's.
* Release 1.2's ECO stages with separate sessions through make. The route stage was run on a copy of route-8's inputs and gave route-8's database byte for byte.
