=====================================================
route-8: release 1.2 from one clean ``make signoff``
=====================================================

The release run of release 1.2. One ``make signoff`` ran on a clean clone of commit ``df48dfc`` with an empty ``build/``, from 05:02 to 08:06 (3 h 4 min), and ended with exit status 0. It rebuilt release 1.1 from its sources, ran the sign-off command and the own checks on it, made the ECO on that database, and ran the sign-off command and the own checks on the ECO database. Both sign-off runs gave SIGNOFF PASS.

.. image:: img/route-7.png
   :width: 600

The ECO's 25 new cells (red) and the eight port flops that the patch changed (yellow). This run's ``reports/eco_cells.png`` and ``reports/final.png`` are byte-identical to route-7's, so the picture is route-7's file.

What ran
========

``df48dfc`` changes only ``make signoff`` against route-7's commits: its parts now run one after the other (release 1.1's sign-off and own checks, then the ECO's stages and views, then the ECO's sign-off and own checks), each sign-off run at 12 cores. No stage's inputs changed.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
   * - release 1.1, synthesis to final database and hand-off views
     - 05:02
     - 06:22
   * - ``signoff run signoff/hdrp.toml -j 12 --record``
     - 06:22
     - 06:44
   * - release 1.1 own checks (``make own-checks``)
     - 06:44
     - 07:00
   * - ECO stages, final database and hand-off views of ``hdrp_eco1``
     - 07:00
     - 07:36
   * - ``signoff run signoff/hdrp_eco1.toml -j 12 --record``
     - 07:37
     - 07:55
   * - ECO own checks (``make eco1-checks``)
     - 07:55
     - 08:06

.. code-block:: text

   SIGNOFF PASS hdrp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hdrp_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked set beside it to compare with. It was run on its own in the working checkout at the same commit (``signoff run signoff/hdrp.toml --only lock`` and the same for ``hdrp_eco1``, each with its own ``--out``): PASS, 3 items and 2 items. So ``hdrp_eco1`` has 29 checks passed in all, as in route-7. ``record`` is not applicable because ``--record`` writes the figures and does not compare them. The file it wrote, ``runs/signoff.csv``, is byte-identical to the committed one, so every recorded figure of ``hdrp`` equals route-6's and every one of ``hdrp_eco1`` equals route-7's.

Same result as the runs before
==============================

* Release 1.1's final reports repeat route-6's to 0.1 ps: setup +20.6 ps at SS, hold +8.7 ps at FF and +17.3 ps at SS, 61,179 cells, 102 SLVT.
* The ECO's ``6_final.odb`` is byte-identical to route-7's. Every hand-off view of the ECO is byte-identical to route-7's, except that the GDS differs in its 684 bytes of date stamps and the SPEF in its ``*DATE`` line. Release 1.1's Liberty models, abstract, netlists and ``func`` SDC at SS equal those that the route-7 session compared with; its other three SDCs were not kept there, so they were not compared.
* ``make compare-models`` (1.2 against 1.1, both from this run) gives the same tables as in route-7, so the integration notes' *Changes in release 1.2* stand as written, now with both sets of views from one run.

The ECO's route repeated route-7's rounds:

.. code-block:: text

   eco route: round 1 routes 91 nets, 61091 held
   eco route: round 1 left 18 violations after 5.1 min, released _044049_, net5323, _007633_, net4923
   eco route: round 2, 41 violations in the region of the new wires, 14 not in the ECO's database
   eco route: round 3 routes 66 nets, 61116 held
   eco route: round 3 left 5 violations after 2.9 min, released _000298_
   eco route: round 4, 0 violations, 0 unrouted nets, 55 of 61091 other nets moved, 15.9 min in all
   eco hold: 0 slew and capacitance violations (slow 0 fast 0 typ 0), hold under 8 ps: 0 (slow 0 fast 0 typ 0)

Final reports of the ECO database:

.. code-block:: text

   final_func slow: worst setup slack 22.2 ps, worst hold slack 17.2 ps
   final_func slow: clock latency at 7587 registers 316.0 to 387.8 ps (spread 71.8), mean 336.0 ps; SRAMs 354.0, 357.8, 361.9, 373.9 ps
   final_func fast: worst setup slack 198.4 ps, worst hold slack 8.7 ps
   final_shift fast: worst setup slack 6729.0 ps, worst hold slack 8.3 ps
   final: 61188 cells, 7957.0 um2, utilization 53.8%, 106 SLVT (0.2%)

Sign-off of ``hdrp_eco1``
=========================

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, func
     - +22.2 ps (goal at least +15)
   * - hold at FF, func and shift
     - +8.7 ps (goal at least +8)
   * - hold at SS, func and shift
     - +17.2 ps
   * - setup at SS, shift
     - +6.53 ns
   * - cells added, removed, resized, moved
     - 25, 16, 0, 0 (goals 25, 16, 0, 0)
   * - nets rerouted
     - 157 (goal 157)
   * - frozen ports, pins, pin order, outline, placement, clock tree
     - 0 changes each
   * - routing
     - 0 violations, 0 of 61,198 signal nets open
   * - port register skew at SS
     - 39.5 ps (limit 44.4)
   * - clock-pin slew at TT
     - 41.0 ps (limit 60)
   * - static IR drop, VDD and VSS
     - 0.97% and 0.99% (limit 3%)
   * - power at the workload, TT
     - 42.19 mW
   * - coverage, lines and branches
     - 100% and 100%
   * - mutants, all and control
     - 28 of 30 and 19 of 20 (seed of the configuration)
   * - gate-level runs
     - 24 items passed

Own checks
==========

Release 1.1 (``make own-checks``): scan shift through all 16 chains, the four-state reset check from the third edge, the Vt mix, the clock figures at SS and FF, the ECO guards and their planted faults, the hand-off read in the check harness, the model comparison's self-test, and every self-test on its broken inputs. All passed, and each self-test failed on its bad input as it should.

ECO (``make eco1-checks``), all passed:

.. code-block:: text

   eco1_reset_pulse_1.1: FAIL reset: unknown or active control outputs after reset, or no packet 0 (see above)
   xcheck: reset low at edges 1 to 1, 2999 edges checked from edge 2
   xcheck: every port low at edges 2 to 4
   PASS reset: ports low at edges 2 to 4, no unknown control output from edge 2 on, packet 0 sent, input opened
   PASS reset: no unknown control output from the third edge of reset on, packet 0 sent, input opened
   floorplan check: 0 failed
   PASS formal: Yosys miter of 8308 endpoints over 8163 start points proved by ABC iprove in 74 s (...)
   cone check: PASS, 0 items failed
   cone_check.py fails the broken patch on all 3 planted faults
   PASS shift: all 16 chains of build/hdrp_eco1/6_final.odb
   PASS vt: SLVT is 0.2% of cells, at most 32%
   PASS func slow: views read with no warning, pins agree, every interface within its budget

The first line is the reset check's self-test: the one-edge check must fail on 1.1's final netlist, and it did. The hand-off read passed in both modes at both corners. The closest interface is hold at FF on the reset and scan inputs in ``shift``, +6.8 ps, as in 1.1.

Memory
======

A sampler of ``free`` every 30 s ran beside the run, by hand (its loop is now ``scripts/memory_sampler.sh``; ``make signoff`` does not start it). Memory in use peaked at 47.3 GB of 48.3 GB at 07:19, during the region check of the ECO route's first round. The router's session (about 12 GB) waits while the check runs in a session of its own, and the check of round 1 covers the widest region (499 violations read in it, most of them present in the start database too). Later rounds peaked under 30 GB, and the main route of 1.1 at 21 GB. Nothing was stopped for memory; the kernel's log holds only the OOM kill noted in route-7, a session earlier. The ECO route therefore needs the machine to itself, which is why ``make signoff`` now runs its parts one after the other. The check's memory was not reduced in this run, since any change to ``eco/route.tcl`` changes the ECO's stage inputs.

Port outputs that leave later
=============================

Route-7 left untraced why ``meta_out_tlast`` and ``meta_out_tuser`` leave up to 66.3 and 43.9 ps later at SS. ``make eco1-port-paths``, a reading added after this run (it is not a check and ``make signoff`` does not run it), reports at SS the worst path to each metadata output and the loads on the net in front of its port buffer. It was run on this run's two final databases, after the release run had ended:

.. code-block:: text

   build/hdrp:
   port_paths meta_out_tlast: arrival 510.0 ps, slack 309.7 ps
   port_paths meta_out_tlast: buffer output111, net net111 driven by _057034_/Y (INVx1_ASAP7_75t_L), 2 loads, slew 34.0 ps at the buffer
   port_paths meta_out_tuser: arrival 471.6 ps, slack 348.2 ps
   port_paths meta_out_tuser: buffer output112, net net112 driven by _057033_/Y (INVx1_ASAP7_75t_L), 1 loads, slew 18.6 ps at the buffer
   build/hdrp_eco1:
   port_paths meta_out_tlast: arrival 580.2 ps, slack 239.7 ps
   port_paths meta_out_tlast: buffer output111, net net111 driven by _057034_/Y (INVx1_ASAP7_75t_L), 3 loads, slew 133.4 ps at the buffer
   port_paths meta_out_tlast:   load eco1__107436_/B2 (AO32x2_ASAP7_75t_SL) at 93.852 136.890 um
   port_paths meta_out_tlast:   load output111/A (BUFx2_ASAP7_75t_L) at 131.436 138.510 um
   port_paths meta_out_tuser: arrival 518.2 ps, slack 301.8 ps
   port_paths meta_out_tuser: buffer output112, net net112 driven by _057033_/Y (INVx1_ASAP7_75t_L), 2 loads, slew 100.2 ps at the buffer
   port_paths meta_out_tuser:   load eco1__107446_/A2 (AO21x1_ASAP7_75t_SL) at 101.034 137.700 um
   port_paths meta_out_tuser:   load output112/A (BUFx2_ASAP7_75t_L) at 134.892 139.590 um
   port_paths meta_out_tvalid: arrival 489.1 ps, slack 330.8 ps

The path reports in the same logs give the inverters' loads: ``_057034_`` drives 9.9 fF in 1.2 against 1.2 fF in 1.1, and ``_057033_`` 7.8 fF against 0.5 fF. The INVx1 between each flop and its port buffer drives the net that the patch reuses as an input of its own gate, and those gates stand 38 um (``eco1__107436_``, AO32x2) and 34 um (``eco1__107446_``, AO21x1) west of the port buffers, so each inverter now drives a long branch as well. The patch tool picks the net that carries the function nearest its source, and does not weigh the load that it adds to a small driver. Repair left both nets alone because neither broke a slew, capacitance or setup limit. Both arcs stay inside their budgets, with +239.7 and +301.8 ps of slack at SS, and sign-off's ``output_setup`` passed at every corner. The reading stops with an error on a port that does not exist (``PORT_PATH_PORTS=no_such_port``: FLW-0060).

Not run
=======

* The DRT-1231 release path of ``eco/route.tcl`` did not run in this run either, since no pin stopped the router.
* The reset-pulse bench run at gate level outside sign-off; sign-off's ``gatesim`` passed with 24 items.
* Mutants at a second seed in this run. The figures of seed 2 are route-7's, in the bench notes of ``eco/eco1/``.
