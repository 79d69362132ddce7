==============================================
route-7: release 1.2 functional ECO, first run
==============================================

The first run of the release 1.2 ECO, on release 1.1's final database rebuilt from commit ``d26cef3`` in a clean clone (``make final handoff``). The rebuild reproduced route-6: setup +20.6 ps at SS, hold +8.7 ps at FF and +17.2 ps at SS before the ECO's repair, 10 SLVT swaps and 61,179 cells. The ECO stages then ran from that database in the working checkout, one stage at a time while they were written, and the last pass of each stage ran with the flow of this record's commit. The ECO's route took four rounds and ended clean, and after extraction no endpoint was under the 8 ps hold target.

.. image:: img/route-7.png
   :width: 600

The ECO's 25 new cells (red) and the eight port flops that the patch changed (yellow), on the final database. Grey boxes are the two register-file regions, and the four SRAMs stand on the south edge.

Patch
=====

``make eco1-synth`` synthesized the patched RTL with release 1.1's script (58,725 cells, against 58,743 for 1.1). ``eco/cone_patch.py`` compared it with the netlist of 1.1's final database by 16,384 random patterns and found the nine endpoints that the RTL change names, and no other:

.. code-block:: text

   changed endpoints
     gate     u_meta_out.u_data_gate.u_icg             ENA net4855 -> eco1__013735_
     reg      meta_out_tlast$_SDFFE_PP0P_              D _013532_ -> eco1__013534_
     reg      meta_out_tuser$_SDFFE_PP0P_              D _013534_ -> eco1__013537_
     reg      meta_out_tvalid$_SDFFE_PP0P_             D _013530_ -> eco1__013533_
     reg      pix_in_tready$_SDFF_PP0_                 D _013656_ -> eco1__013650_
     reg      sdr_out_tlast$_SDFFE_PP0P_               D _013599_ -> eco1__013590_
     reg      sdr_out_tuser\[0\]$_SDFFE_PP0P_          D _012600_ -> eco1__012599_
     reg      sdr_out_tuser\[1\]$_SDFFE_PP0P_          D _013600_ -> eco1__013594_
     reg      sdr_out_tvalid$_SDFFE_PP0P_              D _013597_ -> eco1__013665_
   nets reused 22 (21 direct, 1 through a new inverter; by driver {'buffered': 2, 'logic': 20}), nets created 17

The patch adds 17 cells and removes 16 that it leaves without a load (13 logic cells, the hold buffers ``hold7418``, ``hold7419`` and ``hold7436`` and the placement buffer ``place6273``). The removed cells are listed under ``[frozen] except`` of ``signoff/hdrp_eco1.toml``. Four flops of ``u_out_buffer.read_pointer`` carry other generated names in the two syntheses and were paired by their next-state function. ``make eco1-patch-check`` proved the patched netlist against the new one:

.. code-block:: text

   PASS formal: Yosys miter of 8308 endpoints over 8163 start points proved by ABC iprove in 83 s (i/o = 8163/    1  lat =    0  and = 167118  lev = 51)
   cone check: PASS, 0 items failed

Its self-test fails on a dropped gate, swapped pins and a dropped inverter, by simulation and by the proof. A first patch took ``rst_n`` after all five buffers on the pin (four hold buffers and the port buffer), where the reset register's inverter reads it. The patch tool now takes a buffered net as near its source as it can, so the patch takes ``rst_n`` after the first hold buffer (``net8330``) and ``meta_out_tready`` after its hold buffer (``net7417``).

Placement and repair
====================

The 336,581 fill cells were removed. The new cells were legalized with every start cell locked, with at most 1.0 um of displacement and no start cell moved. A gate that drives one of the changed flops is placed beside it. In a first placement at the centre of its nets, the gate in front of ``pix_in_tready`` stood 17 um from the flop, and that path ended at -7.1 ps at SS after repair.

Repair ran with every start cell and untouched net dont-touch. Untouched nets kept route-6's extracted parasitics and the patch's nets took their global-route estimate. ``read_spef`` replaces every parasitic, and the global router routes only nets without wires, so the estimate (``estimate_parasitics -spef_file``) covers the patch's nets alone and ``eco/spef_merge.py`` writes one file of both. Before the merge, a repair that read the SPEF after estimating saw the patch's nets without wires, and one that estimated every net saw hold at -39 ps on untouched scan paths.

.. code-block:: text

   eco_repair_before slow: worst setup slack -87.9 ps, worst hold slack 17.2 ps
   eco_repair_before fast: worst setup slack 113.5 ps, worst hold slack 8.7 ps
   eco repair: 2 hold buffers on the patch's paths
   eco_repair slow: worst setup slack 20.6 ps, worst hold slack 17.2 ps
   eco_repair fast: worst setup slack 198.4 ps, worst hold slack 8.7 ps
   eco_repair: 61188 cells, 7957.0 um2, utilization 53.8%, 106 SLVT (0.2%)

Repair added 3 buffers for slew, 3 for setup and 2 for hold, and resized 9 new cells (7 to SLVT). The worst setup path at SS after repair is an untouched one at +20.6 ps, as in route-6. The resizer's own hold repair stopped on the first dont-touch net that it would buffer (RSZ-3009), so the patch's hold paths are repaired by ``eco/eco_repair.tcl`` itself, with a buffer in front of the first pin where a short path enters the patch. Its one round found two pins under the 18 ps margin and put one buffer on each. Which paths they serve was not recorded by the stage.

Detailed route
==============

The cause of DRT-1231 on untouched pins was found on a trial and is in ``eco/route.tcl``. The main route cuts wires at the edges of its workers and writes the piece that starts at a cut with no end extension. A later session reads such an end, lying on a pin of its net, as a connection to that pin. A route on a database that has wires sets up every routed net in every worker in its first three passes, on the main route's worker edges, and a worker that holds such an end but none of the pin's access points stops:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_stats.g_bin\[32\].bin_count\[9\]$_SDFF_PP0_/SE does not have access point

The SE pin has an M2 strap from x = 24.079 to 25.097 um, and its access points end at x = 25.065 um. Its untouched net ``net6502`` has an M2 wire cut at x = 25.080 um with no extension, and 25.080 um is a worker edge at offset -5. This is the pin and the pass where route-5 stopped. The error is raised in ``FlexDRWorker::initNet_term_helper`` when none of a pin's access points lies in the worker. Pin access, fill, the untouched nets' guides and the router's settings were each compared between the main route and an ECO session, and none differs.

``eco/route.tcl`` holds every net that keeps its wire out of the router. Its wire is set aside unchanged and the router sees a copy of its shapes as a special net's fixed shapes. The router then sets up only the open nets. Each round checks the region of the new wires again in a session of its own (``eco/route_check.tcl``), because the router's own count missed a corner-spacing violation against a held shape. A violation that names a held net releases that net to the next round. The trial (fill removed, 40 hold buffers on the D and SI pins in the histogram fence, 80 nets open, 4 threads):

.. list-table::
   :header-rows: 1

   * - 
     - main route's script
     - ``eco/route.tcl``
   * - violations by pass
     - 567, 499, then DRT-1231 in the third pass
     - 43, 2, 0; then 15, 3, 0 with one net released
   * - time
     - 48.2 min, no database
     - 7.9 min
   * - untouched nets changed
     - 
     - 1 of 61,133 (``net5264``, moved for a corner spacing)

The trial is scripted in ``eco/route_trial.py`` (``TRIAL_START=<6_final.odb> TRIAL_DIR=<folder> python3 eco/route_trial.py``), outside the make targets, and its logs are not kept.

On the ECO's database (91 nets open, 8 threads):

.. code-block:: text

   eco route: round 1 routes 91 nets, 61091 held
   [INFO DRT-0199]   Number of violations = 188.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   eco route: round 1 left 18 violations after 5.2 min, released _044049_, net5323, _007633_, net4923
   eco route: round 2, 41 violations in the region of the new wires, 14 not in the ECO's database
   eco route: round 3, 231 violations in the region of the new wires, 5 not in the ECO's database
   eco route: round 3 left 5 violations after 3.1 min, released _000298_
   eco route: round 4, 0 violations in the region of the new wires, 0 not in the ECO's database
   eco route: round 4, 0 violations, 0 unrouted nets, 55 of 61091 other nets moved, 16.8 min in all

The router counted no violation at the end of any round, and the region check found the rest. In round 2 the check found 14 violations on M2 at y = 139.662 to 139.680 um, between x = 80.6 and 82.0 um, each naming only a net that the round had routed (``_001983_``, ``_053531_`` and the clock-gate enable ``eco1__013735_``): end-of-line keep-out, end-of-line spacing, metal spacing and corner spacing. The spot lies beside the clock buffers of ``u_meta_out.data_clock``. With no held net named, the first version of the stage stopped there (FLW-0031). The stage now also releases every held net with a shape within 1 um of such a violation, which released 63 nets in round 2. Seven of them are clock nets: four of the metadata data clock, two of the engine's work clock and one register-tree leaf (``clkleaf_net_17``). Round 3 left five violations on one held net, and round 4 routed it clean. 55 untouched nets lost or gained shapes, each listed in ``reports/eco_route_moved.rpt``. The held nets' wires are otherwise the same objects as before.

Two earlier tries failed in other ways. A version that ran pin access before holding the nets and then routed with ``-no_pin_access`` left 844 and 501 violations and stopped on the same DRT-1231 pin. A region check ran out of memory once (OOM kill of a 22 GB session) while another route shared the machine. ``eco/route.tcl`` also releases the net of any pin that stops the router with DRT-1231, and that path has not yet run.

Hold after extraction
=====================

The routed database was extracted and the ECO's hold round read it with the functional constraints and ``scan_en`` free:

.. code-block:: text

   eco_hold_before slow: worst setup slack 22.2 ps, worst hold slack 17.2 ps
   eco_hold_before fast: worst setup slack 198.4 ps, worst hold slack 8.7 ps
   eco hold: 0 slew and capacitance violations (slow 0 fast 0 typ 0), hold under 8 ps: 0 (slow 0 fast 0 typ 0)
   eco hold: 0 hold buffers added, wires taken off 0 nets

No endpoint was under 8 ps, so the round added no buffer and the second route had no net to route. Fill then filled every row.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (1.1)
     - route-7 after extraction (ECO session)
   * - setup at SS, worst
     - +20.6 ps
     - +22.2 ps
   * - hold at FF and SS, worst
     - +8.7 and +17.2 ps
     - +8.7 and +17.2 ps
   * - cells
     - 61,179
     - 61,188 (17 added and 16 removed by the patch, 8 by repair)
   * - SLVT
     - 102
     - 106
   * - start cells moved
     - 
     - 0
   * - nets opened, route round 1
     - 
     - 91 (the patch's 49 and the nets that repair made or rewired)
   * - untouched nets moved by the route
     - 
     - 55 of 61,091, released by the region check
   * - hold buffers after extraction
     - 
     - 0

Checks run on the way
=====================

* ``signoff run signoff/hdrp_eco1.toml --only lock,design,bench``: PASS (3 passed), as CI runs it. The bench, coverage and mutant figures of the patched design are in ``eco/eco1/README.md``.
* ``make eco1-bench-on-1.1``: the patched bench fails on the 1.1 RTL with the four expected lines.
* Four-state reset check with a pulse of one edge (``--after-pulse``), run by hand on the synthesized netlists: release 1.1 fails at edges 2 and 4 (ports unknown at E1, the metadata port unknown at E3), and the patched netlist passes with every port low at edges 2 to 4. On the final netlists, where ``scan_out`` carries the chain ends' data and is left out (``--stitched``), the ECO passes and 1.1 fails (``make eco1-checks``).

.. code-block:: text

   xcheck: edge 2: unknown pix_in_tready sdr_out_tvalid sdr_out_tuser sdr_out_tlast meta_out_tvalid meta_out_tuser meta_out_tlast
   xcheck: edge 4: unknown meta_out_tvalid meta_out_tuser meta_out_tlast
   FAIL reset: unknown or active control outputs after reset, or no packet 0 (see above)

Final reports and sign-off
==========================

``make eco1-final`` filled the rows, wrote the GDS and ran the final reports on the extracted ECO database:

.. code-block:: text

   final_func slow: worst setup slack 22.2 ps, worst hold slack 17.2 ps
   final_func slow: clock latency at 7587 registers 316.0 to 387.8 ps (spread 71.8), mean 336.0 ps; SRAMs 354.0, 357.8, 361.9, 373.9 ps
   final_func fast: worst setup slack 198.4 ps, worst hold slack 8.7 ps
   final_shift fast: worst setup slack 6729.0 ps, worst hold slack 8.3 ps
   final: 61188 cells, 7957.0 um2, utilization 53.8%, 106 SLVT (0.2%)

The clock tree reads as route-6's to 0.1 ps. The sign-off command's first run on the ECO database (``-j 14``, 18 min) passed every check but ``record``, which had no figures of ``hdrp_eco1`` to compare with. The cell and net goals were then set from that run's figures, as derived in ``signoff/hdrp_eco1.toml``, and a second run recorded them:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 202 s
           note: placement: frozen.except allows 16 changes
   SIGNOFF FAIL hdrp_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   figures: ... cells_added=25 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=157 ... setup_slack_ns=0.022207 hold_slack_ns=0.008713

The second run, with ``--record`` (``-j 14``, 18 min), wrote the ``hdrp_eco1`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS hdrp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make compare-models`` of the 1.2 views against 1.1's is in the integration notes, *Changes in release 1.2*. The largest change is the setup arc of ``rst_n``, +143.2 ps at SS, which is the new path across the die. ``meta_out_tlast`` and ``meta_out_tuser`` leave up to 66.3 and 43.9 ps later at SS, and their cause was traced in route-8.

Not run
=======

One ``make signoff`` on a clean checkout, which the release needs, did not run in this record; run route-8 made it, and repeated this run's ECO database byte for byte. Here, route-7's 1.1 database came from ``make final handoff`` in a clean clone, and the ECO's stages and its sign-off runs from the working checkout. ``make eco1-checks`` passed on the ECO database: the four-state reset check with a one-edge pulse and with four edges, its self-test on 1.1's final netlist, the floorplan check on the final database, the patch check and its self-test, scan shift through all 16 chains, the Vt mix (106 SLVT, 0.2%), the clock figures (insertion delay 336.0 ps mean at SS, spread 71.8 ps) and the hand-off read of the 1.2 views in the check harness, in both modes at both corners.
