=======================================================
route-5: hold and clock-tree recovery, release 1.1 run
=======================================================

The fifth routed database and the run of release 1.1. The RTL is unchanged from route-4 (``e7177ca``), and so is the bench. The flow is that of commit ``b298539``. The run started from a clean clone with an empty ``build/`` and ran ``make signoff`` once, which builds every stage, writes and reads back the hand-off views, runs the sign-off command with ``--record`` (12 cores) and then the own checks.

The run built every stage through global route in 20 minutes, the first detailed route in 40, extraction and the ECO, and then stopped in the ECO route stage (below), 90 minutes after it began. The ECO route script was changed (commit ``b16f4d4``), the clone was moved to that commit, and ``make signoff`` was started again in the same checkout, which kept every stage up to the ECO and reran the ECO route. That continuation had finished the first of the full reroute's passes (14,651 violations) when the session had to stop, which ended it, so this run has no sign-off. Release 1.1 was signed off by run route-6, with the same tree stage and a wider slew margin at global route. Later commits on main remove a setting left at its default (``SRAM_CLOCK_LEVELS``, 0) and change no stage's result.

.. image:: img/route-5.png
   :width: 600

Routed layout after the first detailed route (``5_route.odb``), before the ECO.

Where the hold buffers were
===========================

Route-4's tree-stage database before repair was rebuilt from its placed database with route-4's tree code and the new tree-stage reports added, a working state that was not committed on its own. It gave route-4's tree-stage figures exactly (-56.0 ps at SS and -50.0 ps at FF before repair, 8,449 buffers after it), and ``make hold-causes`` ran the stage's repair on it at route-4's margin of 20 ps. It lists every endpoint under the margin at SS or FF before repair, with its worst path, and counts each new buffer once for the endpoints that its output reaches, through other new buffers and through logic. Scan hops run from QN to SI, port paths start or end at a port, and an SRAM input is a pin of ``fakeram_256x128``. A clock pin belongs to the register tree, to the branch of the gate above it, or to an SRAM.

.. code-block:: text

   hold_causes slow: 920 endpoints under 20 ps before repair
   hold_causes fast: 6196 endpoints under 20 ps before repair
   hold_causes slow worst: -56.0 ps from band_error[26]$_DFF_P_/QN (tree, clock 351.3 ps) to u_dec_model.band[61]$_SDFF_PP0_/SI (u_dec_model.g_band\[14\].u_gate.u_icg, clock 405.9 ps)
   hold_causes slow worst: -54.5 ps from u_fwd_map.cb_odd[0]$_DFF_P_/QN (tree, clock 350.4 ps) to u_dec_model.band[47]$_SDFF_PP0_/SI (u_dec_model.g_band\[14\].u_gate.u_icg, clock 404.9 ps)
   hold_causes slow worst: -53.5 ps from u_line_buffer.u_sram0.write_data[43]$_DFFE_PP_/QN (tree, clock 350.4 ps) to u_dec_model.band[50]$_SDFF_PP0_/SI (u_dec_model.g_band\[14\].u_gate.u_icg, clock 406.1 ps)
   hold_causes fast worst: -50.0 ps from u_dec_model.band[376]$_SDFF_PP0_/QN (u_dec_model.g_band\[4\].u_gate.u_icg, clock 208.7 ps) to u_line_buffer.next_word[116]$_DFFE_PP_/SI (tree, clock 250.7 ps)
   hold_causes: 6196 endpoints, 8449 buffers, 615.9 um2

The three worst paths at SS are scan hops from register-tree flops (clocked at 350 to 351 ps) into band accumulator 14 (405 to 406 ps), whose gate sat 45.7 ps after the register tree. At FF the worst is the hop the other way, from band accumulator 4 (209 ps) into the line buffer (251 ps).

Buffers by cause, route-4's tree at its margin of 20 ps beside the new tree at 16 ps (both by ``make hold-causes``, before the second repair round):

.. list-table::
   :header-rows: 1

   * - cause
     - route-4 tree, endpoints
     - route-4 tree, buffers
     - new tree, endpoints
     - new tree, buffers
   * - scan hop within one leaf
     - 1,806
     - 1,713
     - 343
     - 333
   * - scan hop between leaves of one branch
     - 1,573
     - 1,681
     - 189
     - 206
   * - scan hop across clock branches
     - 2,002
     - 3,635
     - 48
     - 86
   * - functional path, register to register
     - 285
     - 60
     - 83
     - 98
   * - port path
     - 82
     - 150
     - 80
     - 139
   * - SRAM input
     - 448
     - 539
     - 411
     - 632
   * - buffer shared by endpoints of several causes
     -
     - 612
     -
     - 90
   * - buffer reaching no listed endpoint within four cells
     -
     - 59
     -
     - 137
   * - total
     - 6,196
     - 8,449 (615.9 um2)
     - 1,154
     - 1,721 (125.5 um2)

Scan hops took 7,029 of route-4's 8,449 buffers (83%), and hops across clock branches alone 3,635. Most hops within a leaf have 10 to 20 ps of hold at FF with no skew at all, so they sat under the 20 ps margin and took one buffer each. A functional or port path needed a buffer only where its clocks were far apart. The SRAM inputs took 539 buffers of their own and part of the 612 shared ones.


Slack before repair, endpoints in 5 ps bins (``make hold-causes``, route-4's tree):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints at SS
     - endpoints at FF
   * - -60 to -55
     - 1
     - 0
   * - -55 to -50
     - 4
     - 0
   * - -50 to -45
     - 5
     - 2
   * - -45 to -40
     - 7
     - 21
   * - -40 to -35
     - 5
     - 22
   * - -35 to -30
     - 15
     - 51
   * - -30 to -25
     - 22
     - 66
   * - -25 to -20
     - 24
     - 102
   * - -20 to -15
     - 58
     - 113
   * - -15 to -10
     - 66
     - 180
   * - -10 to -5
     - 90
     - 185
   * - -5 to 0
     - 100
     - 189
   * - 0 to 5
     - 115
     - 326
   * - 5 to 10
     - 135
     - 558
   * - 10 to 15
     - 134
     - 1,239
   * - 15 to 20
     - 139
     - 3,142

Each gate's registers against the register tree, mean against mean, before repair: from -35.7 to +45.7 ps at SS and from -19.0 to +26.7 ps at FF in route-4's tree. The SRAMs were clocked 22.7 ps (SS) and 15.9 ps (FF) after the register tree.

Route-4's global-route stage added 533 more hold buffers, for 8,982 in the final database (``make hold-buffers``). The resizer's own line reported 7 there (RSZ-0032). Its count starts again when it backs out an insertion, so cells are counted by name from here on.

What was tried
==============

Each idea was judged at the tree stage, on placement estimates, and the last two at global route. In order:

1. **Tree stage split from its repair.** The stage writes ``4_1_cts_tree.odb`` before repair and reports each gate's skew against the register tree, port register skew and clock-pin slew there. With route-4's tree code (the working state above) it gave route-4's figures exactly: hold -56.0 ps (SS) and -50.0 ps (FF), gates from -35.7 to +45.7 ps at SS, port register skew 30.6 ps at SS.
2. **Scan chains ordered by leaf, first form.** Every flop was put in order by leaf and the order cut into 16 equal chains. Hops across clock branches fell from 2,291 to 114, but the chain ends moved to other flops, one of them 200 um from its ``scan_out`` buffer with the placement's buffers on that wire removed. Setup at SS read -177.2 ps on that wire, and port register skew rose to 38.7 ps, since the chain ends are port registers.
3. **Scan chains ordered by leaf, as kept.** Each chain keeps its first and last flop, only the flops between are ordered, and the hops that lost their buffers are repaired for slew and length at once. 132 hops cross a clock branch and 770 a leaf (2,291 and 4,281 before). Hold TNS at FF before repair went from -13,566 to about -7,000 ps.
4. **Gates balanced before legalization.** The first balancing read each gate's skew right after the leaf buffers were moved and before they were legalized. Its figures disagreed with the stage's own report after legalization (-39.2 to +18.9 against -35.7 to +45.7 ps at SS), because legalizing moves leaf buffers by up to 20 um. Skews are since read on a legal placement. On this tree ``make hold-causes`` found that repair needed 5,045 buffers at a margin of 20 ps and 1,077 at 12 ps, so the margin had become the larger lever.
5. **Late gates raised, early gates delayed.** A gate more than 20 ps late at SS took its clock from one buffer higher, and one more than 20 ps early got a clock buffer. At the tree stage the gates lay from -17.1 to +19.7 ps at SS. At global route, with a 16 ps margin, band accumulator 5's gate pin read 53.5 ps of slew at TT, its registers were 65.7 ps late at SS, and the stage had inserted 229 hold buffers beside the tree stage's 1,733.
6. **Also moving the gates' drivers.** The builder leaves the buffers that drive clock gates on its H-tree, up to 44 um from the gates. Moving each to the centre of its gates as well made global route worse: band accumulator 14's gate pin read 75.1 ps of slew at TT, and the stage stopped (FLW-14).
7. **SRAMs clocked higher in the register tree.** Two buffers above the leaf, the SRAM pins hung on nets that serve whole subtrees, whose registers then arrived up to 75 ps later (spread 127 ps at SS), and port register skew rose to 104.5 ps. One buffer above, the SRAMs came only 4 ps earlier at FF (+12.1 against +15.9 ps) and port register skew rose to 79.5 ps. Both were dropped.
8. **Early gates delayed only (kept).** Gates from -17.1 to +45.7 ps at SS and -10.7 to +26.7 ps at FF at the tree stage. At global route band accumulator 14's gate pin read 50.3 ps at TT (target 55), and the gates lay from -17.8 to +60.2 ps at SS. A control build with the new scan order and no balancing read 42.9 ps and -31.3 to +69.5 ps there, so the delay buffers, whose inputs load the nets that also feed the late gates, cost some slew at those gates.
9. **Margins.** The margin fell from 20 to 16 ps at the tree stage and at global route, and each stage runs a second hold round after legalization (see below). On the kept tree, 1,721 buffers in the first round and 9 in the second at the tree stage, and 229 at global route in the trial build.

Steps 2 to 9 were judged at the tree stage and, from step 5 on, at global route, each in 5 to 25 minutes. No idea took a detailed route. The trial build of step 8 gave the same summary lines at the tree stage, its repair and global route as this run (the ``cts``, ``grt``, ``fences``, ``hold at`` and RSZ-0032 lines compared).

Where the margin went
=====================

Route-4 asked for 20 ps at both stages, and repair reached it each time (``final | ... | 20.001`` in its tree-stage log). The stage then ended at +15.1 ps at FF at the tree stage and +10.3 ps at global route. ``repair_endpoint_hold`` inserted nothing in any round, so endpoints skipped by the resizer were not the cause. The loss came after repair: legalization moved some 8,400 new buffers and their neighbours, and at global route the moved nets were routed again. The estimate from the tree stage to global route then took the least hold at FF from +15.1 to -5.4 ps before that stage's repair.

Each stage now legalizes, reads the slack again and runs a second hold round. In route-5, with 16 ps asked at both stages:

.. code-block:: text

   cts_legalized fast: worst setup slack 185.7 ps, worst hold slack 15.8 ps
   [INFO RSZ-0032] Inserted 9 hold buffers.
   cts fast: worst setup slack 185.7 ps, worst hold slack 16.0 ps
   grt_before_repair fast: worst setup slack 186.3 ps, worst hold slack -1.2 ps
   grt_legalized fast: worst setup slack 186.4 ps, worst hold slack 13.9 ps
   [INFO RSZ-0032] Inserted 4 hold buffers.
   grt fast: worst setup slack 186.4 ps, worst hold slack 16.0 ps
   eco_before_repair fast: worst setup slack 198.8 ps, worst hold slack 9.5 ps

Every stage now writes the hold slack of each endpoint under 60 ps (``*_hold_endpoints.txt``), and ``scripts/hold_gaps.py`` compares two stages endpoint by endpoint. For endpoints within 5 ps of the margin at the earlier stage:

.. code-block:: text

   cts -> grt, register fast: 4130 endpoints under 21 ps, gap mean +0.8, 1st percentile -1.1, worst -4.2 ps
   grt -> eco_before_repair, register fast: 3740 endpoints under 21 ps, gap mean -0.7, 1st percentile -4.1, worst -8.8 ps; least slack later 9.5 ps
   grt -> eco_before_repair, port fast: 16 endpoints under 21 ps, gap mean -2.7, 1st percentile -8.6, worst -8.6 ps; least slack later 12.2 ps
   grt -> eco_before_repair, port slow: 4 endpoints under 40 ps, gap mean -11.3, 1st percentile -16.0, worst -16.0 ps; least slack later 16.9 ps

Route-4's own files, made again from its databases, gave -0.7 ps on average and -9.6 ps at worst at FF from global route to extraction. The worst losses of both runs are few, and the largest at SS are on the chains' ``scan_in`` paths, whose budgets count from the registers' mean clock arrival. The margin of 16 ps is the floor of 8 ps plus 8 ps for that worst loss, and it left +9.5 ps at FF after extraction. At SS and TT no endpoint came near the margin, because the buffers that FF needs are slower there. The tool takes one hold margin for all corners, so the margin is set by FF.

The SRAM inputs
===============

The SRAM model asks 50 ps of hold on each of its 134 driven inputs per SRAM (536 in all) at every corner, and the SRAMs sit on leaves that are clocked 15.9 ps after the register tree's mean at FF (22.7 ps at SS). Before repair, 411 SRAM inputs of the new tree were under the 16 ps margin, the worst at -43.7 ps at FF (``u_line_buffer.u_sram1.u_ram/wd_in[86]``, launched at 210.6 ps and captured at 238.4 ps).

The floor below counts, for each of those inputs, the unloaded delay of the chosen cell at FF with the early derate (BUFx2, 13.5 ps at 15 ps slew and 1.5 fF, times 0.95), and rounds up per pin. It assumes no buffer serves two pins and no wire adds delay:

.. list-table::
   :header-rows: 1

   * - hold to reach
     - BUFx2 cells
     - HB4xp67 cells
   * - 0 ps (the model's 50 ps alone)
     - 709
     - 349
   * - 8 ps
     - 968
     - 464
   * - 16 ps (the tree stage's margin)
     - 1,265
     - 597

Repair met the 16 ps margin with 632 buffers that serve SRAM inputs alone, plus some of the 90 shared ones, which is under the unloaded floor of 1,265. A buffer there drives a wire to the SRAM's pin row on its west edge, and the wire's delay counts too. So the floor of the model's hold alone is 709 BUFx2 cells by the unloaded delay, and the 632 that repair used are the practical floor of this tree. Clocking the SRAMs earlier would lower it, but both ways that we tried moved the registers more than the SRAMs (see above).

The delay cells
===============

The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are barred by the platform's don't-use list (``*xp*``). ``scripts/hold_cell_table.py`` reads them from the NLDM tables at 15 ps input slew and 1.5 fF (an SI pin and 5 um of wire), by bilinear interpolation. ``report_dcalc`` gave the same delays to 0.1 ps for five cells.

.. list-table::
   :header-rows: 1

   * - cell (LVT)
     - area (um2)
     - delay at FF (ps)
     - FF delay per area (ps/um2)
     - delay at SS (ps)
     - output slew at FF (ps)
   * - BUFx2
     - 0.0729
     - 13.5
     - 185
     - 23.2
     - 7.3 / 6.9
   * - HB1xp67
     - 0.0583
     - 16.4
     - 281
     - 29.8
     - 14.8 / 12.9
   * - HB2xp67
     - 0.0729
     - 23.6
     - 324
     - 43.1
     - 16.2 / 14.6
   * - HB3xp67
     - 0.0875
     - 31.1
     - 355
     - 57.8
     - 17.9 / 16.7
   * - HB4xp67
     - 0.1021
     - 39.2
     - 385
     - 74.0
     - 19.7 / 18.8

Pin access was tried on route-4's global-route database with all 8,982 hold buffers swapped to each delay cell in turn and legalized (``scripts/hold_cell_study.tcl``, ``STUDY=pin_access``). Every run, the unswapped one included, reported ``#stdCellPinNoAp = 0`` of 225,456 pins, and no DRT-0073 or DRT-1231 message. A test block of 512 scan flops with a delay cell in front of every D and SI pin routed with 0 violations for every cell, at densities of 0.60 and 0.90. A repair trial on route-4's database with its hold buffers removed reached the 20 ps margin with 10,062 BUFx2 (733.5 um2), with 7,398 cells (539.3 um2) with HB2 released, and with 6,350 HB4 (647.5 um2) with every delay cell released. With HB3 alone, setup at SS ended at -7.9 ps, through one HB3 that drove seven loads. With delay cells the resizer's first hold round always stopped short of the margin (RSZ-0064), and a second round closed it.

We keep the delay cells barred in release 1.1. The decision rests on these figures. HB2 has BUFx2's footprint and about 1.75 times its delay at FF, its pins are reached, and in the trial it saved 26% of the hold cells. On route-5's 1,962 hold buffers (143.0 um2, 1.8% of the cell area) that would be some 500 cells and 38 um2. Its SS delay grows faster than its FF delay (1.83 times, against 1.72 for BUFx2), so every ps of hold bought with it costs more setup at SS, and its output slew is twice that of BUFx2. The saving is small beside the risk of an untried cell in the release's routed database. HB2 released at the repair stages alone, with the second hold round that the flow now runs, is the first candidate for the next release, and it needs a full run to sign-off first.

Timing and ECO
==============

.. code-block:: text

   grt slow: worst setup slack 5.5 ps, worst hold slack 25.8 ps
   grt fast: worst setup slack 186.4 ps, worst hold slack 16.0 ps
   grt typ: worst clock-pin slew 50.3 ps at u_dec_model.g_band[14].u_gate.u_icg/CLK, target 55 ps
   detailed route: 0 violations, 0 unrouted nets
   eco_before_repair slow: worst setup slack -8.5 ps, worst hold slack 16.9 ps
   eco_before_repair fast: worst setup slack 198.8 ps, worst hold slack 9.5 ps
   eco_before_repair typ: worst setup slack 140.8 ps, worst hold slack 16.1 ps
   eco: 8 slew and capacitance violations (slow 7 fast 8 typ 0), hold under 5 ps: 0 (slow 0 fast 0 typ 0)
   eco: 41 cells swapped to SLVT, 0 resized, 1 added, 61091 nets keep their wires
   eco slow: worst setup slack 27.1 ps, worst hold slack 16.9 ps

After extraction, hold was +9.5 ps at FF and +16.9 ps at SS before any ECO repair, over the target of +8 ps, and the ECO found no endpoint under its 5 ps margin at any corner. These figures are from the ECO's session, which loads the functional constraints with ``scan_en`` free, so shift paths are in them. The sign-off command's reading in each mode is still to come.

Setup read -8.5 ps at SS after extraction, and 41 SLVT swaps brought it to +27.1 ps. The worst setup path at SS before the swaps and the worst hold path at FF are in ``reports/eco_before_repair_paths_slow.rpt`` and ``_fast.rpt`` of the run. The worst hold endpoint at FF is ``meta_out_tdata[11]``, which lost 8.8 ps from global route to extraction. It would next need a margin on port paths of its own, or a budget that does not move with the mean clock arrival.

Eight loads of ``net5168`` (47 loads, driven by the placement's ``place5168``, ``BUFx6f``) were up to 3.5 ps over the 320 ps slew limit at FF and at SS. Global route repairs slew with a 15% margin, so its estimate was low by more than that on this net. Swapping the driver to SLVT, tried on the routed database, left six pins up to 1.3 ps over. The ECO inserted one buffer and took the wires off 13 nets, and the ECO route stage started the router on them:

.. code-block:: text

   detailed route: 14 nets open
   [INFO DRT-0199]   Number of violations = 633.
   [INFO DRT-0199]   Number of violations = 516.
   [ERROR DRT-1231] Pin u_stats.g_bin\[32\].bin_count\[9\]$_SDFF_PP0_/SE does not have access point
   detailed route: 509 violations, 0 unrouted nets
   [ERROR FLW-0004] detailed routing left 509 violations and 0 unrouted nets (see reports/route_drc.rpt)

The pin's net lost its wires as the stage provided, and the router's second attempt ran its passes and ended with 509 violations. Route-3's test had stopped on two such pins. The stage now takes every signal wire off once the ECO has left a net open, and routes the block again from the ECO's global-route guides.

Figures
=======

Sign-off figures are those of route-4 beside what route-5 reached before its sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - hold buffers in the database (cells, area)
     - 8,982, 654.8 um2
     - 1,962, 143.0 um2
   * - placed cells, cell area
     - 68,072, 8,449 um2
     - 61,111, 7,946 um2
   * - utilization of the fixed core
     - 55.8%
     - 53.8%
   * - setup at SS, func, after the ECO (ps)
     - +23.6
     - +27.1 (ECO session)
   * - hold at FF and SS after extraction, before ECO repair (ps)
     - +11.4, +16.8
     - +9.5, +16.9 (ECO session)
   * - gate skew against the register tree, tree stage, SS / FF (ps)
     - -35.7 to +45.7 / -19.0 to +26.7
     - -17.1 to +45.7 / -10.7 to +26.7
   * - port register skew, tree stage, SS (ps)
     - 30.6
     - 24.2
   * - mean insertion delay, tree stage, SS / FF (ps)
     - 358.7 / 218.3
     - 362.0 / 220.3
   * - clock-pin slew at TT, global route (ps)
     - 40.6
     - 50.3
   * - SLVT cells
     - 95 (0.1%)
     - 129 (0.2%)
   * - power, IR drop, insertion delay and skew after extraction, port arcs
     - in the route-4 record
     - not yet run

Own checks
==========

The own checks run after the sign-off command and had not run. The ECO guards' new case was run on this run's routed database on its own:

.. code-block:: text

   PASS slew_fast: the ECO's counter reports all 5 slow 0 fast 5 typ 0

Not checked
===========

* The sign-off command, the own checks, the hand-off views and their comparison with 1.0 (``make compare-models``) have not run on route-5, so the changes of insertion delay and port arcs against 1.0 are not yet known after extraction. The tree-stage figures above are estimates on placement wires.
* Scan shift, the reset check and the ``rtl`` check have not yet run on the new scan order.
* The full reroute after an ECO has not yet completed on this design.
* The delay cells were tried on route-4's database and a test block, not in a routed run of this flow.
