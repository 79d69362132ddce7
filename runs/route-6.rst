========================================
route-6: release 1.1 sign-off run
========================================

The sixth routed database and the sign-off run of release 1.1. The RTL (``e7177ca``) and the bench are those of route-4 and route-5, and the flow is that of commit ``dbc2322``. The run started from a clean clone with an empty ``build/`` and ran ``make signoff`` once. It built every stage, wrote and read back the hand-off views, ran the sign-off command with ``--record`` (12 cores) and then the own checks. It took 1 h 44 min to the sign-off verdict and 14 min more for the own checks, beside a second run that shared the machine (below).

.. code-block:: text

   SIGNOFF PASS hdrp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. image:: img/route-6.png
   :width: 600

Final layout (``6_final.odb``).

What changed from route-5
=========================

Route-5 stopped because eight loads of one net were over the slew limit after extraction, and the ECO's buffer then cost a full detailed route. The tree stage, the scan order and the hold margins of route-5 are kept, and the tree-stage database of this run is byte-identical to route-5's (``4_1_cts_tree.odb`` and ``4_cts.odb``). So the causes table, the SRAM floor and the delay-cell decision in the route-5 record hold for this run too.

The one change is the slew margin of the global-route repair, from 15% to 25%. On route-5's databases the worst loads read 30% more slew after extraction than in the global-route estimate:

.. code-block:: text

   5_1_grt.odb, estimate:    driver place5168/Y BUFx6f_ASAP7_75t_L loads 47
                             load _078373_/A2 248.07   load _078372_/A2 248.07   driver slew 110.9
   5_route.odb, extracted:   load _078372_/A2 323.54   load _078373_/A2 323.45   driver slew 106.9

The driver's slew agrees, and the loads' does not, so the loss is in the wire. The net runs 133 um, mostly on M2 and M3, and its extracted resistance summed over the net is 7.9 kohm, against about 5 kohm from the platform's layer values. ``make slew-gap`` compares the pins over 85% of the limit after extraction (272 ps) with those over 70% in the global-route estimate (224 ps). On route-5's databases, with the scripts run by hand at that run's settings:

.. code-block:: text

   slew gap: 116 pins near the limit after extraction, 103 also in the estimate, extracted over estimate mean 1.174, worst 1.304 at _078372_/A2 (248.1 to 323.5 ps)

The pins near the limit read 17% more slew after extraction on average, and 30% at worst. A margin of 25% keeps an estimate of at most 240 ps, and 240 ps times 1.30 is 312 ps, under the 320 ps limit.

The margin was judged on route-5's tree-stage database at global route before the run:

.. list-table::
   :header-rows: 1

   * - slew margin at global route
     - 15% (route-5)
     - 25% (route-6)
   * - slew violations found (RSZ-0034)
     - 42
     - 79
   * - buffers inserted (RSZ-0038)
     - 78 in 41 nets
     - 148 in 76 nets
   * - pins estimated over 246 ps (320 / 1.3)
     - 700 over 224 ps
     - 0
   * - setup at SS, global route
     - +5.5 ps
     - +5.2 ps
   * - hold at FF, global route
     - +16.0 ps
     - +16.0 ps
   * - placed cells
     - 61,110
     - 61,179

A second clone, of route-5's flow at ``e922692``, ran ``make signoff`` on the same machine at the same time, to see whether its ECO route would complete. Its ECO added the same buffer, took every signal wire off and routed the block again in 50 minutes, with 0 violations. Sign-off then failed it on slew, because the new wires put nine other pins just over the limit, and hold at FF fell to +7.1 ps, under the +8 ps target:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 117 s
           fail slew/func/FF: 9 pins over; worst _081016_/A2 0.3206 ns (at most 0.32), _080757_/A2 0.3206 ns (at most 0.32)
   SIGNOFF FAIL hdrp (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In route-6 itself, ``make slew-gap`` run in the clone after the run read:

.. code-block:: text

   slew gap: 51 pins near the limit after extraction, 19 also in the estimate, extracted over estimate mean 1.299, worst 1.311 at _080490_/B (226.1 to 296.4 ps)

The worst estimate was 236.4 ps and the worst extracted slew 299.0 ps. The ratio reached 1.31, a little over route-5's, so the 25% margin has about 5 ps in hand at the worst ratio (240 ps times 1.31 is 314 ps).

So a full reroute after the ECO is not a repair that converges on its own. Slew has to be met before detailed routing, which the larger margin does.

Timing and ECO
==============

.. code-block:: text

   grt slow: worst setup slack 5.2 ps, worst hold slack 25.8 ps
   grt fast: worst setup slack 186.3 ps, worst hold slack 16.0 ps
   grt typ: worst clock-pin slew 50.3 ps at u_dec_model.g_band[14].u_gate.u_icg/CLK, target 55 ps
   detailed route: 0 violations, 0 unrouted nets
   eco_before_repair slow: worst setup slack 8.9 ps, worst hold slack 17.2 ps
   eco_before_repair fast: worst setup slack 198.4 ps, worst hold slack 8.7 ps
   eco: 0 slew and capacitance violations (slow 0 fast 0 typ 0), hold under 5 ps: 0 (slow 0 fast 0 typ 0)
   eco: 10 cells swapped to SLVT, 0 resized, 0 added, 61173 nets keep their wires
   detailed route: 0 nets open
   final_func slow: worst setup slack 20.6 ps, worst hold slack 17.3 ps
   final_func fast: worst setup slack 198.5 ps, worst hold slack 8.7 ps
   final_shift fast: worst setup slack 6729.3 ps, worst hold slack 8.3 ps

The ECO needed no new wire, so the ECO route had nothing to do. Hold after extraction and before any ECO repair was +8.7 ps at FF and +17.2 ps at SS, over the +8 ps target. In the final report, hold at FF is +8.7 ps in ``func`` and +8.3 ps in ``shift``. The sign-off command read +8.7 ps at FF and +17.3 ps at SS in both modes.

From global route to extraction, hold at FF moved as in route-5 (``scripts/hold_gaps.py``):

.. code-block:: text

   register fast: 3735 endpoints under 21 ps, gap mean -0.7, 1st percentile -4.6, worst -9.1 ps; least slack later 8.7 ps
     register fast u_line_buffer.current_word[105]$_DFFE_PP_/SI: 18.0 to 8.9 ps (-9.1)
     register fast u_line_buffer.u_sram3.u_ram/wd_in[13]: 17.2 to 8.7 ps (-8.5)
   port fast: 16 endpoints under 21 ps, gap mean -3.3, 1st percentile -9.6, worst -9.6 ps; least slack later 11.3 ps

The worst loss (-9.1 ps) is 0.3 ps more than route-5's, so the 16 ps margin left 0.7 ps over the target.

Worst setup path at SS
----------------------

.. code-block:: text

   Startpoint: u_curve_file.g_reader[4].code_q[7]$_DFF_P_
   Endpoint: u_dec_model.u_inv_luma_interp0.lo_q[7]$_DFF_P_
     Fanout    Cap   Slew  Delay   Time   Description
                   16.3    0.5  366.4 ^ u_curve_file.g_reader[4].code_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5   16.2  211.0  141.9  508.3 ^ u_curve_file.g_reader[4].code_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        4    3.3   76.1   75.1  583.5 v _078209_/Y (NOR2x1_ASAP7_75t_L)
       11   10.2   71.9   78.5  661.9 ^ _078220_/Y (XOR2x2_ASAP7_75t_L)
        1    0.6   21.2   15.8  677.7 v _078221_/Y (INVx1_ASAP7_75t_L)
       26   38.4   66.9   43.9  721.6 v place5167/Y (BUFx5_ASAP7_75t_L)
        1    0.6   18.3  141.6  863.2 v _078318_/Y (AO21x1_ASAP7_75t_L)
        1   19.3  184.9   91.2  981.7 v _078322_/Y (AO21x1_ASAP7_75t_L)
        2    4.3   40.5  128.8 1110.5 v _078328_/Y (OA211x2_ASAP7_75t_L)
                   18.0    0.1 1150.1 ^ u_dec_model.u_inv_luma_interp0.lo_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         -27.0 1173.0   clock uncertainty
                               1170.6   data required time
                                 20.6   slack (MET)

The path runs from a curve reader's code register through the interpolator's segment compare. ``place5167`` (the sibling of route-5's ``net5168`` driver) drives 26 loads along the same long M2 and M3 wire, and ``_078318_`` takes 141.6 ps with a slow input. Splitting that net by location, so that each buffer drives the loads of one interpolator, is the next step if setup needs room.

Worst hold path at FF
---------------------

.. code-block:: text

   Startpoint: u_line_buffer.u_sram0.write_data[13]$_DFFE_PP_
   Endpoint: u_line_buffer.u_sram3.u_ram
                    9.8    0.6  195.5 ^ u_line_buffer.u_sram0.write_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.6   10.2   27.8  223.4 ^ u_line_buffer.u_sram0.write_data[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    1.3    6.4   11.4  234.7 ^ hold7288/Y (BUFx2_ASAP7_75t_L)
        1    0.5    4.5    9.6  244.3 ^ hold7008/Y (BUFx2_ASAP7_75t_L)
        1    1.1    6.0    9.9  254.2 ^ hold7289/Y (BUFx2_ASAP7_75t_L)
                   71.1   27.4  300.3 v u_line_buffer.u_sram3.u_ram/wd_in[13] (fakeram_256x128)
                   28.2    8.8  249.3 ^ u_line_buffer.u_sram3.u_ram/clk (fakeram_256x128)
                          50.0  291.6   library hold time
                                  8.7   slack (MET)

The SRAM's clock pin arrives 54 ps after the write-data register's, and the model asks 50 ps of hold, so three hold buffers stand on this input. The path would next need the write-data registers clocked from the SRAM's own leaf, or a delay cell with more delay per cell (route-5 record, *The delay cells*).

Clock tree after extraction
===========================

The final database, read with its SPEF at SS and FF by the flow's own procs (``report_branch_skew``, ``report_port_skew``), one corner a session. ``make extracted-clock``, run in the clone after the run, gives these lines:

.. code-block:: text

   final slow: register tree 3435 registers mean 332.2 ps, 89 gates' 4152 registers mean 339.1 ps, gate skew -12.9 to +50.1 ps, SRAMs +29.7 ps
   final fast: register tree 3435 registers mean 202.5 ps, 89 gates' 4152 registers mean 208.5 ps, gate skew -6.7 to +31.3 ps, SRAMs +20.5 ps
   final slow: port register skew 39.5 ps at u_dec_model.band\[331\]$_SDFF_PP0_, 200 port registers, mean 336.0 ps
   final fast: port register skew 32.6 ps at u_fwd_map.u_scale_interp_prev.hi_q\[2\]$_DFF_P_, 200 port registers, mean 205.8 ps

Port register skew was 24.2 ps at SS at the tree stage and is 39.5 ps after extraction, which is also the sign-off command's figure (limit 44.4 ps). The worst port registers are ``band[331]`` and ``band[329]``, which end scan chains and sit under band accumulator 5's gate. That gate reads +45.4 ps against the register tree at SS after extraction. Six gates are over the 20 ps target at SS (band accumulators 14, 5 and 15, histogram bin 27, the configuration gate and the metadata gate), against two at the tree stage, because gated branches read 5 to 31 ps later against the register tree once routed than on placement wires (band accumulator 5 from +14.4 to +45.4 ps, the configuration gate from -1.2 to +23.0 ps). The chain ends were kept where route-4 had them. Choosing chain-end flops on the register tree would take the gates out of port register skew.

Figures
=======

Route-4 is release 1.0. Sign-off figures are the sign-off command's (``report.json`` of each run), and the rest are from the flow's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (1.0)
     - route-6 (1.1)
   * - tree-stage hold buffers by cause (``make hold-causes``, first round): scan hops, SRAM inputs, functional, port, shared or unlisted
     - 7,029, 539, 60, 150, 671 (margin 20 ps)
     - 625, 632, 98, 139, 227 (margin 16 ps, route-5's tree, byte-identical)
   * - hold buffers in the database (``make hold-buffers``)
     - 8,982 (654.8 um2)
     - 1,961 (143.0 um2): 1,733 at the tree stage, 228 at global route
   * - placed cells, cell area
     - 68,072, 8,449 um2
     - 61,179, 7,956 um2
   * - utilization of the fixed core
     - 55.8%
     - 53.8%
   * - setup at SS, func
     - +23.6 ps
     - +20.6 ps (+8.9 ps before 10 SLVT swaps)
   * - hold at FF, func and shift
     - +11.4 ps
     - +8.7 ps
   * - hold at SS, func and shift
     - +15.3 ps
     - +17.3 ps
   * - hold after extraction before ECO repair, FF / SS (ECO session)
     - +11.4 / +16.8 ps
     - +8.7 / +17.2 ps
   * - mean insertion delay at SS / FF
     - 334.0 / 204.6 ps
     - 336.0 / 205.8 ps
   * - clock skew at SS / FF
     - 61.5 / 48.8 ps
     - 71.8 / 48.3 ps
   * - port register skew at SS (limit 44.4)
     - 35.2 ps
     - 39.5 ps
   * - clock-pin slew at TT (limit 60)
     - 39.4 ps
     - 41.0 ps
   * - SLVT cells
     - 95 (0.1%)
     - 102 (0.2%)
   * - static IR drop, VDD / VSS
     - 0.98% / 0.98%
     - 0.97% / 0.99%
   * - wire length, vias
     - 357,949 um, 635,153
     - 355,145 um, 601,728
   * - power at the workload, TT
     - 42.27 mW
     - 42.18 mW
   * - of which SRAMs
     - 28.64 mW
     - 28.64 mW
   * - of which clock tree
     - 5.74 mW
     - 5.78 mW
   * - of which registers (sequential)
     - 5.31 mW
     - 5.33 mW
   * - of which other logic (combinational)
     - 2.57 mW
     - 2.43 mW
   * - leakage, in the groups above
     - 0.60 mW
     - 0.59 mW

With 7,021 fewer hold buffers, combinational power fell by 0.14 mW. The flow's own final report gives power groups at OpenSTA's default activity (211.0 mW in route-6), which is no workload and is not compared. The change of each port arc of the timing models against 1.0 is in the integration notes, *Changes in release 1.1*. ``make compare-models BASELINE_VIEWS=...``, run in the clone after the run with the 1.0 hand-off models, ended with:

.. code-block:: text

   slow: compared 642 arcs of 161 pins in 78 lines, largest change -52.22 ps at pix_in_tlast clk setup_rising rise_constraint
   fast: compared 642 arcs of 161 pins in 78 lines, largest change -29.26 ps at scan_in[15] clk setup_rising fall_constraint

Targets of the release
======================

.. list-table::
   :header-rows: 1

   * - target
     - route-6
     - met
   * - at most 4,000 hold buffers
     - 1,961, SRAM floor 709 BUFx2 by unloaded delay, 632 used at the tree stage (route-5 record)
     - yes
   * - hold at least +8 ps at FF and SS in both modes, after extraction, before ECO repair
     - +8.7 ps at FF, +17.2 ps at SS (ECO session); sign-off +8.7 and +17.3 ps in both modes; final report +8.3 ps at FF in shift
     - yes
   * - ECO reports ``hold under 5 ps: 0``
     - 0 at every corner
     - yes
   * - setup met at SS with 27 ps uncertainty
     - +20.6 ps
     - yes
   * - clock-pin slew at TT under 60 ps
     - 41.0 ps
     - yes
   * - port register skew under 44.4 ps
     - 39.5 ps
     - yes
   * - no slew or capacitance violation at any corner
     - none (sign-off ``electrical``, 13 of 13)
     - yes
   * - mean insertion delay at SS at most 354 ps
     - 336.0 ps
     - yes
   * - gated branches within 20 ps of the register tree
     - -12.9 to +50.1 ps at SS after extraction, six gates over
     - no

Own checks
==========

``make own-checks`` ran after the sign-off command, in the run's clone:

.. code-block:: text

   PASS shift: all 16 chains of build/hdrp/6_final.odb
   PASS reset: no unknown control output from the third edge of reset on, packet 0 sent, input opened
   PASS vt: SLVT is 0.2% of cells, at most 32%
   PASS clock slow: clock tree present, clk drives 1 clock buffers and no register
   PASS clock fast: clock tree present, clk drives 1 clock buffers and no register
   PASS slew_fast: the ECO's counter reports all 5 slow 0 fast 5 typ 0
   check-eco-guards: every guard stopped on its planted fault, and the counter saw the one at the fast corner
   PASS func slow: views read with no warning, pins agree, every interface within its budget
   PASS func fast: views read with no warning, pins agree, every interface within its budget
   PASS shift slow: views read with no warning, pins agree, every interface within its budget
   PASS shift fast: views read with no warning, pins agree, every interface within its budget
   check-selftest: every check failed its broken inputs for the expected reason

After the run, ``make check-floorplan`` (placed database) and ``scripts/check_floorplan.py --placed build/hdrp/6_final.odb`` (final database) were run in the same clone. Both reported ``floorplan check: 0 failed``, the second with ``PASS keep-out M1-M3 shapes: 0 inside`` and ``PASS nothing above M7``, and the self-test failed all 11 planted faults.

Scan shift ran 1,489 cycles through all 16 chains of the new scan order (474 to 475 flops a chain), and the reset check and the sign-off command's ``rtl`` check (7 of 7) passed on it. The ECO guards, the hand-off harness and the model comparison each failed on their broken inputs.

Not checked
===========

* The DRC deck ran on 57 of the die's 285 windows, as the sign-off command samples them.
* The ``rtl`` check proved 23,177 of its 23,413 compare points. The other 236 rest on 20,000 random cycles.
* The delay cells were not tried in this run (route-5 record).
* The gate skew and port register skew after extraction, and the slew gap, come from ``make extracted-clock`` and ``make slew-gap``, which ``make signoff`` does not run. They were run in the clone after the run and are readings, not checks.
* The control run of route-5's flow kept route-5's commit (``e922692``) and was not recorded with ``--record``.
* The control run of route-5's flow was stopped after its failed sign-off, so its own checks did not run.
