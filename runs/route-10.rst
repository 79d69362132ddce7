=====================================================
route-10: release 1.3 from one clean ``make signoff``
=====================================================

The release run of release 1.3, the 1.25 GHz grade. One ``make signoff`` ran on a clean clone of commit ``05d574a`` with an empty ``build/``, from 19:20 to 00:02 (4 h 42 min), and ended with exit status 0. The issue bounds it at 5 h 30 min. It rebuilt release 1.1 and the grade side by side, then made the grade's timing ECO and its routes, ran the sign-off command and the own checks on release 1.1, made the release 1.2 ECO on that database and ran the sign-off command and the own checks on it, ran the sign-off command and the own checks on the grade, and compared the grade's Liberty views with 1.2's.

.. code-block:: text

   SIGNOFF PASS hdrp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hdrp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS hdrp_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone, since nothing locked lies beside it. It was run with ``--only lock`` in a work tree of the same commit beside the locked files, for each configuration with its own ``--out``, and passed: 3 of 3 items on ``hdrp``, 2 of 2 on ``hdrp_eco1`` and 3 of 3 on ``hdrp_1250``. ``record`` compared each configuration with its rows in ``runs/signoff.csv`` and passed with 18 of 18 items on each: route-8's figures for ``hdrp`` and ``hdrp_eco1``, and route-9's for the grade. The clone's ``git status`` was clean at the end.

.. image:: img/route-9.png
   :width: 600

The grade's final layout. This run's ``reports/final.png`` is byte-identical to route-9's, so the picture is route-9's file.

What ran
========

``05d574a`` adds to route-9's commits the make setting ``SLVT_STAGES``, which names the repairs before the timing ECO that may use SLVT. Its default, ``cts grt``, is what every configuration used before, and it leaves the stage settings as they were. The setting's guard changed the text of ``flow/cts_repair.tcl`` and ``flow/global_route.tcl``, so release 1.1's stages ran under new inputs. It also adds ``make grade-slew-gap`` and has ``make signoff`` end with ``make grade-compare-models``.

The times come from the files' modification times in the clone, and the memory from ``scripts/memory_sampler.sh``, which ran beside the run.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
   * - release 1.1 and the grade side by side, synthesis to detailed route; 1.1 on to its final database and views
     - 19:20
     - 20:44
   * - the grade's timing ECO, its routes, final database and hand-off views
     - 20:44
     - 21:47
   * - ``signoff run signoff/hdrp.toml -j 12``
     - 21:47
     - 22:02
   * - ``make own-checks`` on release 1.1
     - 22:02
     - 22:20
   * - release 1.2 ECO stages, final database and hand-off views
     - 22:20
     - 23:08
   * - ``signoff run signoff/hdrp_eco1.toml -j 12`` and ``make eco1-checks``
     - 23:08
     - 23:38
   * - ``signoff run signoff/hdrp_1250.toml -j 12``
     - 23:38
     - 23:57
   * - ``make grade-checks`` and ``make grade-compare-models``
     - 23:57
     - 00:02

Detailed routing of the two builds took 50 min (1.1, 19:42 to 20:32) and 51 min (the grade, 19:53 to 20:44) on 8 threads each, against 46 and 44 min alone. Memory in use peaked at 41.6 GB at 20:30, with both routes in memory, against the 48 GB of the machine. The grade's ECO route ran alone and the machine's memory in use peaked at 39.3 GB during it, and at 37.1 GB during the 1.2 ECO route. The sampler reads the whole machine every 30 s, so these are not the routes' own peaks, which route-9 read at 38.5 and 36.3 GB.

Releases 1.1 and 1.2 against route-8
====================================

The record check compared ``hdrp`` and ``hdrp_eco1`` with route-8's figures in ``runs/signoff.csv`` and passed. ``make same-layout``, run in the clone after the release run with the commits that add it (which change no stage input, so make rebuilt nothing), compared each final design with route-8's, 1.1 first:

.. code-block:: text

   $ make same-layout BASELINE=<route-8's clone>/build
   same_layout: DEF equal (1698111 lines)
   same_layout: netlist equal
   same_layout: SPEF equal less the date line
   same_layout: GDS equal less its dates
   same_layout: databases differ as files
   same_layout: DEF equal (1700032 lines)
   same_layout: netlist equal
   same_layout: SPEF equal less the date line
   same_layout: GDS equal less its dates
   same_layout: databases differ as files
   $ make same-layout-selftest
   same_layout: same_layout: DEF DIFFERS, first at line 2514

Release 1.1's databases equal route-8's byte for byte up to the tree stage (``4_cts.odb``). From global route on they differ as files, by a few hundred bytes (428 in ``5_1_grt.odb``), while the DEF written from each, the guides and the preferred access points are equal, and the stages' reports give the same figures. The differing bytes are lists of object ids, in another order. An earlier clean clone, made last session, gave a third version of the global-route database that differed from both in other bytes, so the order changes from run to run. It is likely set by the threads of the router's pin access in the global-route stage. Route-8 had matched route-6 byte for byte, so the order had not changed between those two runs. The final netlist, the DEF, the SPEF less its date and the GDS less its dates are what a chip receives, and they are equal.

The grade against route-9
=========================

The grade's flow gave route-9's figures at every stage: the same stage lines, the same ECO route rounds (six, 43.0 min, 75 held nets moved), and the same final reports. ``scripts/same_layout.sh`` on route-9's build folder and this run's:

.. code-block:: text

   same_layout: DEF equal (1717119 lines)
   same_layout: netlist equal
   same_layout: SPEF equal less the date line
   same_layout: GDS equal less its dates
   same_layout: databases differ as files

So route-9's record stands for the flow, and the figures below are this run's.

Figures against release 1.2
===========================

All figures of the grade are the sign-off command's in this run unless a make target is named. Release 1.2's are route-8's, which this run gave again.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 888 ps (route-8)
     - grade at 800 ps (route-10)
   * - setup at SS, func
     - +22.2 ps
     - +12.2 ps (goal at least +10)
   * - hold at FF / SS, func and shift
     - +8.7 / +17.2 ps
     - +10.3 / +19.3 ps (goal at least +8)
   * - placed cells (flow's stage line)
     - 61,188
     - 62,256
   * - cell area, utilization of the core
     - 7,957 um2, 53.8%
     - 8,065 um2, 54.3% (ceiling 58%)
   * - SLVT cells (``make grade-checks``, Vt check)
     - 106 (0.2%)
     - 1,331 (2.1%)
   * - mean clock arrival at SS / FF (``make grade-extracted-clock``)
     - 336.0 / 205.8 ps
     - 329.8 / 203.0 ps
   * - port register skew at SS
     - 39.5 ps (limit 44.4)
     - 31.4 ps (limit 40.0)
   * - power at the workload, TT
     - 42.19 mW
     - 45.28 mW
   * - static IR drop, worst rail
     - 0.99%
     - 1.01%
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%

``make grade-checks`` passed every check, and its planted faults failed as they should:

.. code-block:: text

   grade_ceiling: FAIL utilization ceiling: 54.3% of the core (cells, taps and SRAMs, fill left out), ceiling 40.0%
   grade_outline: FAIL die equals the released one: 186.786 x 143.640 um at (0.000, 0.000), released 186.840 x 143.640 um at (0.000, 0.000)
   floorplan check: 0 failed
   PASS reset: ports low at edges 2 to 4, no unknown control output from edge 2 on, packet 0 sent, input opened
   PASS reset: no unknown control output from the third edge of reset on, packet 0 sent, input opened
   PASS shift: all 16 chains of build/hdrp_1250/6_final.odb
   PASS vt: SLVT is 2.1% of cells, at most 32%
   PASS func slow: views read with no warning, pins agree, every interface within its budget
   PASS shift fast: views read with no warning, pins agree, every interface within its budget

``make grade-compare-models`` compared the grade's views with 1.2's views of this run, which equal route-8's less their dates:

.. code-block:: text

   slow: compared 642 arcs of 161 pins in 78 lines, largest change +116.04 ps at scan_out[2] clk rising_edge cell_fall 1.44
   fast: compared 642 arcs of 161 pins in 78 lines, largest change +78.21 ps at scan_out[2] clk rising_edge cell_fall 1.44

The grade's Liberty views equal route-9's byte for byte, so the arcs in the integration notes stand.

Readings of the plan's causes
=============================

These ran in the clone after the release run, on this run's databases (``make grade-slew-gap grade-high-fanout grade-chain-ends grade-extracted-clock``; make rebuilt nothing). The same readings in the working checkout on route-9's databases gave the same figures.

* **Layer RC and slew.** ``make grade-slew-gap``: 9 pins come within 85% of the 320 ps slew limit once extracted, 7 of them also near it in the global-route estimate. The extracted slew reads 1.193 times the estimate on average and 1.253 at worst (``_079510_/A2``, 230.9 to 289.3 ps). The global-route margin stays 25%. The layer RC fit was read in route-9 and is not used by any stage.
* **High-fanout nets.** ``make grade-high-fanout``: 542 signal nets have 24 loads or more. The worst of them carries +18.4 ps at SS (``net7439``, 41 loads over a 49.9 um box, a BUFx6f with 84.4 ps of slew), against the block's +12.2 ps, so no such net lies on the paths that bind at the end. They were not split, and no net was given M4 and M5.
* **Chain ends.** ``make grade-chain-ends``: of the 32 chain-end flops, 19 are behind a clock gate, and all lie within 31.4 ps of the mean clock arrival at SS. The largest offset is at ``frame_width[7]``, on the register tree, and it is also the port register skew of 31.4 ps (limit 40.0). Moving the chain ends to the register tree would not lower it, and was not done.
* **Gated branches.** ``make grade-extracted-clock``: at SS after extraction the 89 gates' registers sit from -10.0 to +49.7 ps against the register tree's mean (321.4 ps), and 50 gates are more than 20 ps late (35 more than 30 ps), against six in route-6. The latest are ``u_stats.g_bin[59]`` (+49.7 ps) and ``u_dec_model.g_band[3]`` (+48.3 ps). Balancing them on routed delays was not done. Setup and hold meet their goals with this skew.
* **SLVT.** ``SLVT_STAGES`` now names the stages; the grade keeps the default. By stage: 194 at the tree stage, 1,055 more at global route, 65 and 17 in the two ECO passes, 1,331 in all (2.1%), with 0.61 mW of leakage at TT against release 1.2's 106 cells (0.2%) and 0.59 mW.
* **Hold.** 1,856 hold buffers against 1.1's 1,961, by cause in route-9.

What was not run
================

* Mutants at a second seed on the grade.
* The grade's timing views in a chip at 1.25 GHz beyond the small top of ``make handoff-check``.
* Any change from the readings above. Each would change the grade's stages and need a run of its own.
