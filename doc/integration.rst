=================
Integration notes
=================

HDRP is delivered as one hard block for the chip's top level. These notes list what the block assumes of the chip around it, the views that the chip team receives and how we checked them. Ports, registers and packet formats are in *HDRP interface*, and the design itself in *HDRP pre-processor: design plan*.

Every figure below names the run that made it. The figures are from run route-4, the run of release 1.0 (flow commit ``fc6e9d7``, RTL ``e7177ca``). Release 1.1 (run route-5) is not signed off yet and has written no hand-off views. Its changes that the chip will see are listed under *Changes in release 1.1*.

Figures for the chip
====================

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - pixels per cycle
     - 2.0
     - bench ``workload``, sign-off run of route-4
   * - luma latency
     - 7 cycles
     - bench ``workload``, sign-off run of route-4
   * - chroma latency
     - 7 cycles
     - bench ``workload``, sign-off run of route-4
   * - parameter load
     - 600 cycles (N = 17)
     - bench ``workload``, sign-off run of route-4
   * - threshold-voltage mix
     - LVT 67,977 cells (99.9%), SLVT 95 (0.1%), other 0
     - routed database of route-4, ``make check-vt`` (taps, fill and SRAMs not counted)
   * - clock insertion delay at SS
     - mean 334.0 ps at the registers, 315.5 to 377.0 ps
     - final report of route-4
   * - clock insertion delay at FF
     - mean 204.6 ps at the registers, 190.7 to 239.5 ps
     - final report of route-4
   * - clock skew at the registers
     - 61.5 ps at SS, 48.8 ps at FF
     - final report of route-4
   * - skew of the port registers
     - 35.2 ps at SS, at most 44.4 allowed
     - sign-off run of route-4
   * - SRAM clock latency
     - 355.7 to 371.4 ps at SS, 219.3 to 232.1 ps at FF
     - final report of route-4
   * - power at the workload, TT
     - 42.3 mW, of which 28.6 mW in the SRAMs and 0.6 mW leakage
     - sign-off run of route-4
   * - static IR drop, VDD
     - 0.98% (6.9 mV), at most 3%
     - sign-off run of route-4
   * - static IR drop, VSS
     - 0.98% (6.8 mV), at most 3%
     - sign-off run of route-4

The insertion delays above count from a ``BUFx4_ASAP7_75t_L`` that the committed constraints put on ``clk``, which takes 21 to 24 ps at SS in the final report of route-4. From the pin, the Liberty models give a clock tree path of 284.7 to 357.0 ps at SS and 177.3 to 234.2 ps at FF, without on-chip variation (route-4). The SRAM has a single typical view, so its power, and the timing of paths through it, are estimates.

Views
=====

``make handoff`` writes the views into ``build/hdrp/handoff/`` from the final files of one run, and reads each of them back once in a session of its own. ``make handoff-check`` then reads the abstract, the models and the constraints together, as the chip does.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read back with
   * - ``hdrp.gds``
     - the routed block with its fill, on M1 to M7
     - KLayout
   * - ``hdrp.lef``
     - abstract with size, pins and obstructions
     - OpenROAD
   * - ``hdrp_slow.lib``, ``hdrp_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF
     - OpenSTA, and the check harness
   * - ``hdrp_func_slow.sdc``, ``hdrp_func_fast.sdc``, ``hdrp_shift_slow.sdc``, ``hdrp_shift_fast.sdc``
     - constraints by mode and corner
     - the check harness
   * - ``hdrp.spef``
     - parasitics, for both corners
     - OpenROAD, with ``hdrp.v``
   * - ``hdrp.v``
     - routed netlist without supplies
     - OpenROAD
   * - ``hdrp_lvs.v``
     - routed netlist with ``VDD`` and ``VSS`` on every cell
     - OpenROAD

The SRAM (``fakeram_256x128``) has no layout of its own in the kit. It stands in the GDS as an empty cell named ``fakeram_256x128``, and the chip merges its layout.

Timing models
=============

Each model is written by ``write_timing_model`` in a session that loads its own corner alone, from the functional constraints with ``scan_en`` left free. One model therefore carries the arcs of both modes, including setup and hold at ``scan_in``. ``scan_en`` has a hold arc only, since its setup at the functional period is a false path.

We take three steps beyond the tool's defaults.

* Port drivers are left out, or the tool would count the driver of ``clk`` into every arc.
* The constraints' 4 fF port loads are taken off, and the parasitics read again, before the model is written. With the loads on, the model counted each output's load twice. On route-3's database this gave clock-to-output 11 ps too long at SS. Route-4 wrote no model with the loads on, so we have no route-4 figure for this. Each output now has the port wire inside the block as its pin capacitance (0.25 fF on ``sdr_out_tvalid`` at route-4).
* The tool writes its setup and hold arcs without the derates, and a chip's derates reach delay arcs only. We measure every check arc on the routed database with the block's derates (5% on cells and wires, 10% on the SRAM), after the same arc measured without derates has matched the tool's value to 0.05 ps, and write the derated value into the model. At route-4 this added up to 31.8 ps of setup and 26.8 ps of hold at SS.

The delay arcs stay nominal. The chip applies its own derates to them, as the hand-off SDC does with 5%.

The table compares three arcs of each model with the routed database at the same corner, for the constraints' 4 fF load. The database's arcs were measured in the session that wrote the model, and the model's in the check harness (route-4). Falling edges differ by the same amounts.

.. list-table::
   :header-rows: 1

   * - arc, rising edge
     - corner
     - database, derated
     - model, derated
     - database, nominal
     - model, nominal
   * - ``clk`` to ``sdr_out_tvalid``
     - SS
     - 514.1 ps
     - 513.8 ps
     - 489.6 ps
     - 489.3 ps
   * - ``clk`` to ``meta_out_tdata[0]``
     - SS
     - 449.1 ps
     - 448.2 ps
     - 427.7 ps
     - 426.8 ps
   * - setup of ``pix_in_tdata[0]``
     - SS
     - -148.6 ps
     - -148.6 ps
     - -169.6 ps
     - -169.6 ps (as written by the tool)
   * - ``clk`` to ``sdr_out_tvalid``
     - FF
     - 294.4 ps
     - 294.2 ps
     - 280.4 ps
     - 280.1 ps
   * - ``clk`` to ``meta_out_tdata[0]``
     - FF
     - 270.6 ps
     - 269.7 ps
     - 257.7 ps
     - 256.9 ps
   * - setup of ``pix_in_tdata[0]``
     - FF
     - -106.8 ps
     - -106.8 ps
     - -119.6 ps
     - -119.6 ps (as written by the tool)

The chip team should know four limits of the models.

* Each output has one delay for each edge, taken from its latest path. The chip's hold check at an output uses it too.
* The check arcs assume an ideal edge at the input. With the committed drivers' slew on the block's own netlist, input setup slack at SS reads lower than the models give, and hold slack higher. We measured the size of this on route-3 only, and have no route-4 figure for it.
* ``VDD`` and ``VSS`` stand in the models as plain input pins with no capacitance.
* Paths through the SRAM rest on its single typical view.

Constraints
===========

The committed constraints count each port budget from the clock at a reference register, the one nearest the mean clock arrival, through a helper of the sign-off command. The chip team has neither, so the hand-off SDC states the budgets as numbers that count from the clock at the ``clk`` pin. There is one SDC for each mode and corner, since the reference register's clock arrives at a different time at each corner.

Each port delay takes in three things.

* The budget of *HDRP interface*, for example 445 ps for the pixel input.
* The reference register's clock arrival from the pin, late for ``-max`` and early for ``-min``, as the timer takes it. At route-4 this was 329.9 and 287.5 ps at SS, and 206.9 and 181.5 ps at FF.
* For an input, the delay of the ``BUFx4_ASAP7_75t_L`` that the committed constraints put in front of the pin, since their budget counts to that driver's input. At route-4 this added 0 to 26.4 ps at SS and 0 to 12.0 ps at FF. The driver's slew becomes the input's transition.

The clock at the pin is ideal, the 4 fF loads and the 5% derates stay, and the SRAM's own 10% derates are left out, since no SRAM cell is loaded with the block's views alone. Each SDC reads with no warning in a session with the abstract and the model alone.

We read the functional SDC of each corner once on the routed database of route-3, in a session of our own outside the make targets, and compared the worst slack of each interface with the committed constraints. We did not repeat this reading on route-4, so we have no route-4 figure for the hand-off SDC on the routed database. At route-4 the harness, reading the models in place of the netlist, came within 11.4 ps of the committed constraints.

.. list-table::
   :header-rows: 1

   * - interface, worst slack (ps)
     - committed constraints, netlist, SS
     - hand-off SDC, model, SS
     - committed constraints, netlist, FF
     - hand-off SDC, model, FF
   * - pixel input, setup and hold
     - 29.4, 44.0
     - 40.8, 40.1
     - 197.6, 18.2
     - 201.7, 17.6
   * - SDR output, setup and hold
     - 60.9, 54.2
     - 70.8, 53.1
     - 254.4, 20.2
     - 259.3, 19.7
   * - metadata output, setup and hold
     - 45.2, 58.1
     - 54.4, 57.2
     - 222.5, 28.9
     - 227.1, 28.7
   * - reset and scan, setup and hold
     - 114.7, 15.3
     - 114.2, 13.6
     - 245.8, 12.6
     - 245.6, 12.2

Each row takes the interface's inputs and outputs together, so the SDR and metadata setup figures come from ``sdr_out_tready`` and ``meta_out_tready``. The committed figures at both corners are those of the sign-off run of route-4, which gave 114.7 ps of output setup at ``scan_out[7]`` and 15.3 ps of hold at ``scan_in[9]`` at SS. The hand-off figures are those of the harness in the same run.

Abstract and keep-out
=====================

``write_abstract_lef -bloat_occupied_layers`` covers every layer that the block uses with one rectangle over the whole block. At route-4 that was M1 to M7 and the four implant layers, and it closed the keep-out to the process monitor. Without bloat, it also writes the floorplan's own M1 to M3 obstructions, which keep the block's router out of the keep-out.

We cut the keep-out out of the obstructions on M1, M2, M3 and the implant layers, and leave M4 to M7 covered. The cut is checked against a second abstract, written without bloat and without the floorplan's obstructions, which shows no shape of the block on those layers in the keep-out. At route-4 the block's M5 to M7 supply straps and via landings do run over it, and so do signal wires of 37 nets on M4 to M6.

.. list-table::
   :header-rows: 1

   * - area in the abstract
     - x (um)
     - y (um)
     - layers
   * - block outline
     - 0 to 186.786
     - 0 to 143.640
     - all
   * - keep-out for the process monitor
     - 2.160 to 31.320
     - 2.160 to 31.320
     - no cells
   * - free of obstructions, keep-out and its strips to the die edge
     - 0 to 31.320
     - 0 to 31.320
     - M1, M2, M3 and the implant layers
   * - covered by obstructions
     - 0 to 186.786
     - 0 to 143.640
     - M4 to M7

The chip reaches the monitor on M1 to M3 from the south or west edge, across the 2.16 um strips between the keep-out and the die edge, which the block also keeps free. The kit has no antenna rules, so the abstract carries no antenna figures.

Pins
====

Every signal pin is a 0.024 x 0.084 um shape on the die edge. The ranges are those of the pin centres along the edge, from the abstract of route-4.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - range (um)
     - interface
   * - west
     - M4
     - 45
     - y = 58.81 to 140.56
     - ``pix_in_*``
   * - east
     - M4
     - 45
     - y = 37.93 to 119.68
     - ``sdr_out_*``
   * - north
     - M5
     - 36
     - x = 58.04 to 137.87
     - ``meta_out_*``
   * - south
     - M5
     - 35
     - x = 134.12 to 181.93
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The supply pins are 17 vertical M7 straps for each rail, 0.544 um wide, from y = 2.151 to 141.489 um. ``VDD`` straps start at x = 5.072 um and ``VSS`` straps at x = 3.888 um, each rail every 10.8 um.

GDS, netlist and parasitics
===========================

The GDS is the routed GDS of the run, with two layers dropped. The GDS writer put the DEF's blockage over the keep-out on 31/0 and two region boxes on 32/0. The kit defines neither layer, so the chip's merge would take them for drawn layers. The read-back at route-4 found one top cell ``hdrp`` of 186.786 x 143.640 um, 38 layers all defined by the kit, metal on M1 to M7 and nothing above, 320,023 fill cells, 3,851 taps, and a label for each of the abstract's 163 pins.

``hdrp.v`` is the routed netlist as the flow writes it. It has no supply pins, and taps and fill are left out. ``hdrp_lvs.v`` is written by ``write_verilog -include_pwr_gnd`` from the same database, with ``VDD`` and ``VSS`` on all 68,076 instances at route-4, and is the one for LVS. Taps and fill are left out of it too. The kit's fill cells have no active layer, and its tap holds only the well tie. The kit has no LVS deck, so we have not run LVS with this netlist. The SRAM's Liberty view has no supply pins, so timing tools warn on the eight supply connections of the SRAMs in ``hdrp_lvs.v``.

The kit has one set of extraction rules, so ``hdrp.spef`` serves both corners. Read with ``hdrp.v``, it annotates every driver that has a load. The 583 driver pins without one at route-4 are the clock tree's dummy loads and unused SRAM outputs.

Supply
======

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. Nothing is drawn above M7, so the chip's M8 and M9 can pass over the block.

We assume the chip's M8 straps run horizontally over the block, each rail every 21.6 um, ``VDD`` at y = 5.4 um and ``VSS`` 10.8 um above it. The block is fed only where those straps cross its M7 straps of the same net, at 119 points for ``VDD`` and 102 for ``VSS``. The static drop analysis of sign-off uses exactly those crossings as ideal sources.

The requirement of at most 3% drop per rail holds for the block alone, below the M8 crossings. The chip's own drop from its bumps to M8 comes on top, and the chip team shares out its budget between the levels. At route-4 the block used 0.98% on ``VDD`` and 0.98% on ``VSS``.

Each SRAM is counted at 4 mW in the drop analysis, added to its own Liberty power. That is slightly more than the requirement's 4 mW per SRAM, and we keep it so.

Clock and reset
===============

* ``clk`` is the block's one clock, 1.125 GHz (888 ps) in functional mode and 100 MHz in scan shift. It enters on the south edge, east of the SRAM row. The clock tree starts at the pin, and the block's insertion delay is given in its Liberty model.
* ``rst_n`` is a synchronous active-low reset from the chip's reset controller, in the ``clk`` domain. It has the same input budget as a data input (445 ps after the clock at the block's registers). Hold it low for at least two clock cycles. A reset of the block alone can cut a metadata packet short, so the chip's metadata sink must start each packet on ``meta_out_tuser`` and drop a part-received one, and the SDR sink must wait for the next ``sdr_out_tuser[0]``.
* ``scan_en`` selects scan shift. It is a static signal in functional mode and must be low there.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output budget in ``func``
   * - pixel input (``pix_in_*``)
     - west, above the process-monitor keep-out
     - 445 ps
   * - SDR output (``sdr_out_*``)
     - east
     - 355 ps
   * - metadata (``meta_out_*``)
     - north
     - 400 ps
   * - clock, reset and scan
     - south, east of the SRAM row
     - 445 ps, and 30% of the period in ``shift``

Budgets count from the mean clock arrival at the block's registers. Every port has a flop next to its pin. In the committed constraints each input is driven by a ``BUFx4_ASAP7_75t_L`` and each port carries 4 fF.

Keep-out
========

The south-west corner of the block holds a square keep-out for the chip's process monitor, one fifth of the block height on a side, 29.160 um from (2.160, 2.160) um at route-4. The block places no cells there and draws no M1 to M3 shapes, so the chip can place the monitor there and route to it on M1 to M3. The abstract leaves it open, as described under *Abstract and keep-out*.

Scan
====

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, stitched by location after placement. In shift mode ``scan_en`` is high and the SRAM chip enables are held low. The ASAP7 scan flop has only an inverted output, so the shifted data inverts at every flop of a chain, and the test program must account for it.

Check harness
=============

``make handoff-check`` instantiates ``hdrp`` in a small top, reads the kit's technology LEF, the block's abstract and the model of one corner, links, and reads the SDC of one mode and that corner. It runs once for each of the four SDCs. It fails on a missing file, on any warning or error while the views are read, on a pin that the abstract, the model and the top do not all name, and on a missed budget. It builds nothing, and reads the views that are there.

At route-4 all four sessions passed, and every interface met its budget. The closest were hold at FF on the reset and scan interface, 12.2 ps in ``func`` and 9.8 ps in ``shift``.

``make handoff-check-selftest`` runs the harness on three broken copies of the views. At route-4 it failed on each for the expected reason.

.. code-block:: text

   handoff-check fails on pin: FAIL func slow: 1 pins of the Liberty view missing from the LEF: {pix_in_tdata[0]}
   handoff-check fails on port: FAIL func slow: [WARNING STA-0366] port 'pix_in_tdata[40]' not found.
   handoff-check fails on sdc: FAIL func slow: no file build/hdrp/handoff_broken/sdc/hdrp_func_slow.sdc

What was and was not checked
============================

At route-4, ``make signoff`` ran ``make handoff`` on the run's own final files, in the run's own clone, before the sign-off command. It ran ``make handoff-check`` and ``make handoff-check-selftest`` among the own checks afterwards. Each view was read back once.

* The GDS was read by KLayout for its top cell, outline, layers, fill, SRAM cells and pin labels. We ran no DRC or LVS on the hand-off GDS. The sign-off run of route-4 checked the run's GDS, from which the hand-off GDS differs only by the two dropped layers.
* The abstract was read by OpenROAD for its size, pins and obstructions. It has not been placed or routed in a chip.
* Each model was read by OpenSTA for its cell, pins and arcs, and by the harness with the abstract and the SDC.
* At route-4 each SDC was read by the harness only. At route-3 the functional SDCs were also read once on the routed database, outside the make targets. We did not repeat that reading on route-4.
* The SPEF was read with the routed netlist for its annotation. We did not compare its delays with sign-off's.
* Both netlists were read and linked by OpenROAD. No LVS was run, since the kit has none.

Changes in release 1.1
======================

Release 1.1 changes the clock tree and the hold repair, not the RTL or the ports. These figures are from route-5's tree stage, on placement wires, because its sign-off run and hand-off views have not been made yet. ``make compare-models BASELINE_VIEWS=...`` gives the change of every port arc against the 1.0 views once they exist.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (1.0)
     - route-5 (1.1)
   * - mean insertion delay at the registers, tree stage, SS
     - 358.7 ps
     - 362.0 ps
   * - mean insertion delay at the registers, tree stage, FF
     - 218.3 ps
     - 220.3 ps
   * - port register skew, tree stage, SS
     - 30.6 ps
     - 24.2 ps
   * - scan chains
     - stitched by location
     - same chain ends (the registers on ``scan_in`` and ``scan_out``), flops between ordered by clock leaf

A chip built against 1.0 should expect the clock at the block's registers about 3 ps later at SS and 2 ps later at FF, from the tree-stage estimate, and the same scan ports and chain lengths. The extracted figures replace these once route-5's sign-off run is made.
