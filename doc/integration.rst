=================
Integration notes
=================

HDRP is delivered as one hard block for the chip's top level. These notes list what the block assumes of the chip around it, the views that the chip team receives and how we checked them. Ports, registers and packet formats are in *HDRP interface*, and the design itself in *HDRP pre-processor: design plan*.

Every figure below names the run that made it. The notes describe release 1.1, run route-6 (flow commit ``dbc2322``, RTL ``e7177ca``), which passed sign-off with 27 checks from one ``make signoff`` on a clean checkout. Release 1.0 was run route-4 (flow commit ``fc6e9d7``, the same RTL). Route-4 is named below where 1.1 is compared with it, under *Changes in release 1.1*, and where a reading was made on an earlier run and not repeated.

Figures for the chip
====================

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - pixels per cycle
     - 2.0
     - bench ``workload``, sign-off run of route-6
   * - luma latency
     - 7 cycles
     - bench ``workload``, sign-off run of route-6
   * - chroma latency
     - 7 cycles
     - bench ``workload``, sign-off run of route-6
   * - parameter load
     - 600 cycles (N = 17)
     - bench ``workload``, sign-off run of route-6
   * - threshold-voltage mix
     - LVT 61,077 cells (99.8%), SLVT 102 (0.2%), other 0
     - routed database of route-6, ``make check-vt`` (taps, fill and SRAMs not counted)
   * - clock insertion delay at SS
     - mean 336.0 ps at the registers, 316.0 to 387.8 ps
     - final report of route-6
   * - clock insertion delay at FF
     - mean 205.8 ps at the registers, 190.5 to 238.8 ps
     - final report of route-6
   * - clock skew at the registers
     - 71.8 ps at SS, 48.3 ps at FF
     - final report of route-6
   * - skew of the port registers
     - 39.5 ps at SS, at most 44.4 allowed
     - sign-off run of route-6
   * - SRAM clock latency
     - 354.0 to 373.9 ps at SS, 217.5 to 233.9 ps at FF
     - final report of route-6
   * - power at the workload, TT
     - 42.2 mW, of which 28.6 mW in the SRAMs and 0.6 mW leakage
     - sign-off run of route-6
   * - static IR drop, VDD
     - 0.97% (6.8 mV), at most 3%
     - sign-off run of route-6
   * - static IR drop, VSS
     - 0.99% (6.9 mV), at most 3%
     - sign-off run of route-6

The insertion delays above count from a ``BUFx4_ASAP7_75t_L`` that the committed constraints put on ``clk``, which takes 21 to 24 ps at SS in the final report of route-6. From the pin, the Liberty models give a clock tree path of 285.5 to 369.2 ps at SS and 177.0 to 232.5 ps at FF, without on-chip variation (route-6). The SRAM has a single typical view, so its power, and the timing of paths through it, are estimates.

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
* The constraints' 4 fF port loads are taken off, and the parasitics read again, before the model is written. With the loads on, the model counted each output's load twice. On route-3's database this gave clock-to-output 11 ps too long at SS. Neither route-4 nor route-6 wrote a model with the loads on, so there is no later figure for this. Each output now has the port wire inside the block as its pin capacitance (0.25 fF on ``sdr_out_tvalid`` at route-6).
* The tool writes its setup and hold arcs without the derates, and a chip's derates reach delay arcs only. We measure every check arc on the routed database with the block's derates (5% on cells and wires, 10% on the SRAM), after the same arc measured without derates has matched the tool's value to 0.05 ps, and write the derated value into the model. At route-6 this added up to 31.5 ps of setup and 25.8 ps of hold at SS, and 18.5 and 15.9 ps at FF.

The delay arcs stay nominal. The chip applies its own derates to them, as the hand-off SDC does with 5%.

The table compares three arcs of each model with the routed database at the same corner, for the constraints' 4 fF load. The database's arcs were measured in the session that wrote the model, and the model's in the check harness (route-6). Falling edges differ by the same amounts to within 0.2 ps.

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
     - 515.1 ps
     - 514.8 ps
     - 490.6 ps
     - 490.3 ps
   * - ``clk`` to ``meta_out_tdata[0]``
     - SS
     - 466.6 ps
     - 465.6 ps
     - 444.3 ps
     - 443.4 ps
   * - setup of ``pix_in_tdata[0]``
     - SS
     - -146.6 ps
     - -146.6 ps
     - -167.7 ps
     - -167.7 ps (as written by the tool)
   * - ``clk`` to ``sdr_out_tvalid``
     - FF
     - 295.0 ps
     - 294.8 ps
     - 281.0 ps
     - 280.7 ps
   * - ``clk`` to ``meta_out_tdata[0]``
     - FF
     - 281.5 ps
     - 280.7 ps
     - 268.1 ps
     - 267.3 ps
   * - setup of ``pix_in_tdata[0]``
     - FF
     - -105.6 ps
     - -105.6 ps
     - -118.5 ps
     - -118.5 ps (as written by the tool)

The chip team should know four limits of the models.

* Each output has one delay for each edge, taken from its latest path. The chip's hold check at an output uses it too.
* The check arcs assume an ideal edge at the input. With the committed drivers' slew on the block's own netlist, input setup slack at SS reads lower than the models give, and hold slack higher. We measured the size of this on route-3 only. It was not measured again at route-4 or route-6.
* ``VDD`` and ``VSS`` stand in the models as plain input pins with no capacitance.
* Paths through the SRAM rest on its single typical view.

Constraints
===========

The committed constraints count each port budget from the clock at a reference register, the one nearest the mean clock arrival, through a helper of the sign-off command. The chip team has neither, so the hand-off SDC states the budgets as numbers that count from the clock at the ``clk`` pin. There is one SDC for each mode and corner, since the reference register's clock arrives at a different time at each corner.

Each port delay takes in three things.

* The budget of *HDRP interface*, for example 445 ps for the pixel input.
* The reference register's clock arrival from the pin, late for ``-max`` and early for ``-min``, as the timer takes it. At route-6 this was 332.1 and 289.3 ps at SS, and 208.8 and 181.9 ps at FF.
* For an input, the delay of the ``BUFx4_ASAP7_75t_L`` that the committed constraints put in front of the pin, since their budget counts to that driver's input. At route-6 this added 0 to 26.3 ps at SS and 0 to 12.1 ps at FF. The driver's slew becomes the input's transition.

The clock at the pin is ideal, the 4 fF loads and the 5% derates stay, and the SRAM's own 10% derates are left out, since no SRAM cell is loaded with the block's views alone. Each SDC reads with no warning in a session with the abstract and the model alone.

We read the functional SDC of each corner once on the routed database of route-3, in a session of our own outside the make targets, and compared the worst slack of each interface with the committed constraints. This reading was not repeated at route-4 or route-6, so there is no later figure for the hand-off SDC on the routed database. At route-6 the harness, reading the models in place of the netlist, came within 10.8 ps of the committed constraints.

.. list-table::
   :header-rows: 1

   * - interface, worst slack (ps)
     - committed constraints, netlist, SS
     - hand-off SDC, model, SS
     - committed constraints, netlist, FF
     - hand-off SDC, model, FF
   * - pixel input, setup and hold
     - 28.5, 30.2
     - 39.3, 25.1
     - 198.5, 13.9
     - 201.2, 12.0
   * - SDR output, setup and hold
     - 66.0, 58.7
     - 74.6, 56.2
     - 258.9, 23.5
     - 262.6, 21.6
   * - metadata output, setup and hold
     - 56.3, 54.3
     - 64.4, 52.1
     - 228.8, 25.3
     - 231.8, 24.0
   * - reset and scan, setup and hold
     - 114.4, 17.3
     - 115.3, 13.5
     - 237.5, 11.6
     - 238.1, 9.7

Each row takes the interface's inputs and outputs together, so the SDR and metadata setup figures come from ``sdr_out_tready`` and ``meta_out_tready``. The committed figures at both corners are those of the sign-off run of route-6, which gave 114.4 ps of output setup at ``scan_out[13]`` and 17.3 ps of hold at ``scan_in[7]`` at SS. The hand-off figures are those of the harness in the same run.

Abstract and keep-out
=====================

``write_abstract_lef -bloat_occupied_layers`` covers every layer that the block uses with one rectangle over the whole block. At route-6 that was M1 to M7 and the four implant layers, and it closed the keep-out to the process monitor. Without bloat, it also writes the floorplan's own M1 to M3 obstructions, which keep the block's router out of the keep-out.

We cut the keep-out out of the obstructions on M1, M2, M3 and the implant layers, and leave M4 to M7 covered. The cut is checked against a second abstract, written without bloat and without the floorplan's obstructions, which shows no shape of the block on those layers in the keep-out. In the routed DEF of route-6, read once outside the make targets, the block's M5 to M7 supply straps and via landings do run over it, and so do signal wires of 38 nets on M4 to M7. One of them, an SRAM write-data net, has an M7 segment there.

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

Every signal pin is a 0.024 x 0.084 um shape on the die edge. The ranges are those of the pin centres along the edge, from the abstract of route-6.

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

The GDS is the routed GDS of the run, with two layers dropped. The GDS writer put the DEF's blockage over the keep-out on 31/0 and two region boxes on 32/0. The kit defines neither layer, so the chip's merge would take them for drawn layers. The read-back at route-6 found one top cell ``hdrp`` of 186.786 x 143.640 um, 38 layers all defined by the kit, metal on M1 to M7 and nothing above, 336,581 fill cells, 3,851 taps, and a label for each of the abstract's 163 pins.

``hdrp.v`` is the routed netlist as the flow writes it. It has no supply pins, and taps and fill are left out. ``hdrp_lvs.v`` is written by ``write_verilog -include_pwr_gnd`` from the same database, with ``VDD`` and ``VSS`` on all 61,183 instances at route-6, and is the one for LVS. Taps and fill are left out of it too. The kit's fill cells have no active layer, and its tap holds only the well tie. The kit has no LVS deck, so we have not run LVS with this netlist. The SRAM's Liberty view has no supply pins, so timing tools warn on the eight supply connections of the SRAMs in ``hdrp_lvs.v``.

The kit has one set of extraction rules, so ``hdrp.spef`` serves both corners. Read with ``hdrp.v``, it annotates every driver that has a load. The 583 driver pins without one at route-6 are the clock tree's dummy loads and unused SRAM outputs.

Supply
======

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. Nothing is drawn above M7, so the chip's M8 and M9 can pass over the block.

We assume the chip's M8 straps run horizontally over the block, each rail every 21.6 um, ``VDD`` at y = 5.4 um and ``VSS`` 10.8 um above it. The block is fed only where those straps cross its M7 straps of the same net, at 119 points for ``VDD`` and 102 for ``VSS``. The static drop analysis of sign-off uses exactly those crossings as ideal sources.

The requirement of at most 3% drop per rail holds for the block alone, below the M8 crossings. The chip's own drop from its bumps to M8 comes on top, and the chip team shares out its budget between the levels. At route-6 the block used 0.97% on ``VDD`` and 0.99% on ``VSS``.

Each SRAM is counted at 4 mW in the drop analysis, added to its own Liberty power. That is slightly more than the requirement's 4 mW per SRAM, and we keep it so.

Clock and reset
===============

* ``clk`` is the block's one clock, 1.125 GHz (888 ps) in functional mode and 100 MHz in scan shift. It enters on the south edge, east of the SRAM row. The clock tree starts at the pin, and the block's insertion delay is given in its Liberty model.
* ``rst_n`` is a synchronous active-low reset from the chip's reset controller, in the ``clk`` domain. It has the same input budget as a data input (445 ps after the clock at the block's registers). From release 1.2 a pulse of one edge or more is enough. A chip built on release 1.1 holds it low for at least three edges (*HDRP interface*, Reset). A reset of the block alone can cut a metadata packet short, so the chip's metadata sink must start each packet on ``meta_out_tuser`` and drop a part-received one, and the SDR sink must wait for the next ``sdr_out_tuser[0]``.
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

The south-west corner of the block holds a square keep-out for the chip's process monitor, one fifth of the block height on a side, 29.160 um from (2.160, 2.160) um at route-6. The block places no cells there and draws no M1 to M3 shapes, so the chip can place the monitor there and route to it on M1 to M3. The abstract leaves it open, as described under *Abstract and keep-out*.

Scan
====

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, stitched by location after placement. At the clock-tree stage the flops between the two ends of each chain are put in order of their clock leaf, which keeps most shift paths within one leaf. In shift mode ``scan_en`` is high and the SRAM chip enables are held low. The ASAP7 scan flop has only an inverted output, so the shifted data inverts at every flop of a chain, and the test program must account for it. At route-6 each chain held 474 or 475 flops, and the three chains of 475 (5, 10 and 15) invert from end to end.

Check harness
=============

``make handoff-check`` instantiates ``hdrp`` in a small top, reads the kit's technology LEF, the block's abstract and the model of one corner, links, and reads the SDC of one mode and that corner. It runs once for each of the four SDCs. It fails on a missing file, on any warning or error while the views are read, on a pin that the abstract, the model and the top do not all name, and on a missed budget. It builds nothing, and reads the views that are there.

At route-6 all four sessions passed, and every interface met its budget. The closest were hold at FF on the reset and scan interface, 9.7 ps in ``func`` and 6.8 ps in ``shift``.

``make handoff-check-selftest`` runs the harness on three broken copies of the views. At route-6 it failed on each for the expected reason.

.. code-block:: text

   handoff-check fails on pin: FAIL func slow: 1 pins of the Liberty view missing from the LEF: {pix_in_tdata[0]}
   handoff-check fails on port: FAIL func slow: [WARNING STA-0366] port 'pix_in_tdata[40]' not found.
   handoff-check fails on sdc: FAIL func slow: no file build/hdrp/handoff_broken/sdc/hdrp_func_slow.sdc

What was and was not checked
============================

At route-6, ``make signoff`` ran ``make handoff`` on the run's own final files, in the run's own clone, before the sign-off command. It ran ``make handoff-check``, ``make handoff-check-selftest`` and the self-test of the model comparison among the own checks afterwards. Each view was read back once.

* The GDS was read by KLayout for its top cell, outline, layers, fill, SRAM cells and pin labels. No DRC or LVS was run on the hand-off GDS. The sign-off run of route-6 checked the run's GDS, from which the hand-off GDS differs only by the two dropped layers.
* The abstract was read by OpenROAD for its size, pins and obstructions. It has not been placed or routed in a chip.
* Each model was read by OpenSTA for its cell, pins and arcs, and by the harness with the abstract and the SDC.
* At route-6 each SDC was read by the harness only. At route-3 the functional SDCs were also read once on the routed database, outside the make targets. That reading was not repeated at route-4 or route-6.
* The SPEF was read with the routed netlist for its annotation. We did not compare its delays with sign-off's.
* Both netlists were read and linked by OpenROAD. No LVS was run, since the kit has none.
* The models of route-6 were compared arc by arc with the 1.0 models, which are those of route-4's hand-off. The comparison is not part of ``make signoff`` and was made after the sign-off run.

Changes in release 1.1
======================

Release 1.1 changes how the clock tree is built and how hold is repaired, and global route now repairs slew with a wider margin. The RTL is the same. The abstract of route-6 is identical to that of route-4, so the outline, pins, keep-out, obstructions and supply straps are unchanged. The table compares the two release runs. For route-6 the clock insertion delay, skew and SRAM latency are from its final report. For route-4 they are from its clock check (``make check-clock``). The other figures are from the sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (1.0)
     - route-6 (1.1)
   * - mean clock insertion delay at the registers, SS
     - 334.0 ps
     - 336.0 ps
   * - mean clock insertion delay at the registers, FF
     - 204.6 ps
     - 205.8 ps
   * - clock skew at the registers, SS and FF
     - 61.5 and 48.8 ps
     - 71.8 and 48.3 ps
   * - skew of the port registers, SS (at most 44.4 ps)
     - 35.2 ps
     - 39.5 ps
   * - SRAM clock latency, SS
     - 355.7 to 371.4 ps
     - 354.0 to 373.9 ps
   * - SRAM clock latency, FF
     - 219.3 to 232.1 ps
     - 217.5 to 233.9 ps
   * - worst clock-pin slew at the registers, TT (at most 60 ps)
     - 39.4 ps
     - 41.0 ps
   * - power at the workload, TT
     - 42.3 mW
     - 42.2 mW
   * - static IR drop, worse rail
     - 0.98% (``VDD``, 6.9 mV)
     - 0.99% (``VSS``, 6.9 mV)
   * - scan chains
     - 16 chains of 474 or 475 flops, stitched by location
     - the same chain ends and lengths, flops between ordered by clock leaf

The final report of route-6 gives a worst clock-pin slew of 44.5 ps at TT. It is at the clock pin of a clock gate, which the sign-off figure does not count.

``make compare-models`` compares the 1.1 models with the 1.0 models arc by arc. The table below gives the change from 1.0 to 1.1 at the first point of each table, rising and falling edges together, for every port group with an arc that moved by more than 5 ps at either corner. Over the whole of a table the largest change is within 0.2 ps of the first point's. Every other arc moved by less than 5 ps, and no output transition by more than 1.2 ps.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - change at SS (ps)
     - change at FF (ps)
     - largest at
   * - ``clk``
     - latest clock tree path
     - +1.6 to +12.2
     - -3.2 to -1.6
     - rising edge
   * - ``pix_in_tdata[*]``
     - setup
     - -24.7 to +3.8
     - -13.1 to +2.1
     - bit 30 at SS, bit 34 at FF
   * - ``pix_in_tdata[*]``
     - hold
     - -3.6 to +21.7
     - -2.2 to +10.6
     - bit 30 at SS, bit 34 at FF
   * - ``pix_in_tlast``
     - setup
     - -52.2 to -49.3
     - -23.2 to -22.9
     -
   * - ``pix_in_tlast``
     - hold
     - +34.9 to +48.0
     - +12.7 to +18.7
     -
   * - ``pix_in_tuser[*]``
     - hold
     - -1.3 to +22.5
     - +0.8 to +11.8
     - bit 1
   * - ``pix_in_tvalid``
     - setup
     - -5.7 to +1.3
     - -2.1 to -1.1
     -
   * - ``sdr_out_tdata[*]``
     - clock to output
     - -13.1 to +9.8
     - -6.3 to +6.3
     - bit 39 earlier, bit 1 later
   * - ``sdr_out_tuser[*]``
     - clock to output
     - +1.3 to +9.3
     - +0.6 to +4.2
     - bit 1
   * - ``sdr_out_tready``
     - setup
     - -6.0 to -5.9
     - -5.2 to -3.8
     -
   * - ``meta_out_tdata[*]``
     - clock to output
     - +13.2 to +28.9
     - +9.1 to +16.3
     - bit 16
   * - ``meta_out_tlast``
     - clock to output
     - +33.7 to +35.7
     - +15.6 to +16.6
     -
   * - ``meta_out_tready``
     - setup
     - -23.6 to -3.2
     - -11.7 to -4.0
     -
   * - ``meta_out_tready``
     - hold
     - -10.6 to +6.6
     - -6.6 to +6.0
     -
   * - ``scan_en``
     - hold
     - +1.8 to +2.1
     - +5.8
     -
   * - ``scan_in[*]``
     - setup
     - -39.1 to +14.8
     - -29.3 to +12.6
     - bit 15 down, bit 1 (SS) and bit 12 (FF) up
   * - ``scan_in[*]``
     - hold
     - -11.6 to +38.4
     - -5.6 to +25.2
     - bit 15
   * - ``scan_out[*]``
     - clock to output
     - -40.6 to +41.0
     - -20.9 to +21.2
     - bit 9 earlier, bit 8 later

Every interface of the 1.1 views still meets its budget of *HDRP interface* in the check harness of route-6 (see *Check harness*). A chip built against 1.0 must replace the models, the abstract and the hand-off SDCs with those of 1.1 and time its ports again. The port delays of the hand-off SDCs move by about 2 ps or less, because the reference register's clock now arrives 2.2 ps (late) and 1.8 ps (early) later at SS, and 1.9 and 0.4 ps later at FF. The margins that shrink against 1.0 are these:

* Hold at the inputs. The chip must hold ``pix_in_tlast`` up to 48.0 ps longer after the clock at SS, ``scan_in[15]`` up to 38.4 ps, ``pix_in_tuser[1]`` 22.5 ps and ``pix_in_tdata[30]`` 21.7 ps. ``meta_out_tready`` needs up to 6.6 ps more hold at SS, and ``scan_en`` 5.8 ps more at FF. Paths in the chip that drive these inputs may need delay.
* Setup at the inputs. Most setup arcs fell, which gives the chip time, but some ``scan_in`` bits need their data up to 14.8 ps earlier at SS.
* Setup at the chip's sinks. ``meta_out_tlast`` arrives up to 35.7 ps later at SS, and ``meta_out_tdata`` up to 28.9 ps later.
* Hold at the chip's sinks. Some ``scan_out`` and ``sdr_out_tdata`` bits arrive earlier, by up to 40.6 and 13.1 ps at SS (20.9 and 6.3 ps at FF). The model's one delay per edge is also what the chip's hold check uses, so an earlier output takes hold margin at the receiving register.
* Scan patterns. The chains keep their ends and lengths, but the flops between the ends are in another order, so test patterns made for 1.0 must be generated again.

The floorplan and the supply connections of a 1.0 chip can stay as they are.

Changes in release 1.2
======================

Release 1.2 is a functional ECO on the release 1.1 database. The outline, pins, keep-out, clock tree cells and every start cell's place are those of 1.1, which the sign-off command's frozen check holds. The reset rule changes:

* A chip built on 1.2 may give ``rst_n`` a pulse of any length from one edge up. Every port's handshake is low from the edge after the first one that samples ``rst_n`` low until three edges after the last one (*HDRP interface*, Reset). A chip built on 1.1 must keep its pulse of at least three edges.
* ``rst_n`` now reaches the eight port handshake flops within the cycle, so its setup arc is a real path across the die. It keeps the input budget of any data input (445 ps), and the chip's reset controller must meet it like a data output.

``make compare-models`` compares the 1.2 models with the 1.1 models. Route-7 compared them first, and route-8, the release run, built both sets from one clean run and gave the same tables; its 1.2 models are byte-identical to route-7's. Every arc that moved by more than 5 ps at either corner is below, at the first point of each table. The other arcs moved by less than 1 ps.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS (ps)
     - FF (ps)
   * - ``rst_n``
     - setup
     - +143.2 (rise), +127.3 (fall), now +0.6 and +1.4
     - +93.2, +85.8, now -6.9 and -9.6
   * - ``rst_n``
     - hold
     - -14.1 (rise), +6.0 (fall)
     - -6.1, -6.0
   * - ``meta_out_tready``
     - setup
     - +24.8, +30.3
     - +10.7, +8.8
   * - ``meta_out_tready``
     - hold
     - -42.7, -25.2
     - -26.8, -11.9
   * - ``meta_out_tlast``
     - clock to output
     - +66.3 (rise), +62.9 (fall), now 517.4 and 514.7
     - +28.0, +29.5
   * - ``meta_out_tuser``
     - clock to output
     - +43.9, +37.2, now 458.8 and 451.2
     - +17.8, +18.6

The margins that shrink are setup at ``rst_n`` and at the chip's sinks of ``meta_out_tlast`` and ``meta_out_tuser``. Those two outputs arrive later because the patch reuses the nets between their flops and their port buffers, each driven by an INVx1, as inputs of its own gates, which stand 34 and 38 um west of the port buffers: the inverter in front of ``meta_out_tlast`` drives 9.9 fF instead of 1.2 fF (run record route-8). The hold arcs of ``rst_n`` and ``meta_out_tready`` fell, which gives the chip hold margin. A chip built on 1.1 must replace the models, the abstract and the hand-off SDCs with those of 1.2 and time its ports again. The 1.2 views read in the check harness with every interface within its budget, in both modes at both corners (``make eco1-checks``, route-7 and route-8).

The 1.25 GHz grade (release 1.3)
================================

The grade is release 1.2's logic implemented afresh for an 800 ps clock. It takes 1.2's slot: the die, core, keep-out, pins and pin order are 1.1's, and the sign-off command's frozen check holds ports, pins, pin order and outline to 1.2's final database. A chip that runs the block at 1.125 GHz keeps 1.2's views. A chip that runs it at 1.25 GHz uses the grade's views, with the same outside delays on every port (445, 355 and 400 ps), and its reset rule is 1.2's. The figures below are from run route-10, the release run, whose ``make signoff`` on a clean checkout rebuilt the grade and signed it off. Its final netlist, DEF, SPEF and GDS equal those of route-9, the grade's first full pass, and the chip takes its views from ``make grade-handoff`` at release 1.3's commit, in ``build/hdrp_1250/handoff/``.

.. list-table::
   :header-rows: 1

   * - figure
     - grade (route-10)
   * - setup and hold at SS, FF after extraction
     - +12.2 ps setup at SS, +10.3 ps hold at FF
   * - mean clock arrival at SS / FF
     - 329.8 / 203.0 ps
   * - port register skew at SS
     - 31.4 ps
   * - power at the workload, TT
     - 45.3 mW, of which 0.61 mW leakage
   * - cells, SLVT
     - 62,256, of which 1,331 SLVT (2.1%)

``make grade-compare-models``, the last step of route-10's ``make signoff``, compared the grade's Liberty views with 1.2's views of the same run at SS and FF: the same 161 pins and 642 arcs, with the largest change +116.0 ps at SS and +78.2 ps at FF, both on ``scan_out[2]``'s clock to output. Its views equal those of route-9 byte for byte, and 1.2's equal route-8's less their dates. The arcs that moved most at SS, at the first point of each table:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - 1.2 (ps)
     - grade (ps)
   * - ``pix_in_tvalid``
     - setup
     - +15.5
     - -70.8
   * - ``pix_in_tuser``
     - setup
     - +0.4 to +19.1
     - -74.2 to -37.7
   * - ``rst_n``
     - setup
     - +0.6
     - -41.7
   * - ``meta_out_tready``
     - setup
     - +81.2
     - -0.5
   * - ``sdr_out_tready``
     - setup
     - +85.7
     - +43.8
   * - ``meta_out_tlast``
     - clock to output
     - 517.4
     - 432.7
   * - ``scan_out``
     - clock to output
     - 457.9 to 590.0
     - 393.6 to 579.8 (``scan_out[2]`` +112.7)

The inputs' setup arcs fell, since their paths were repaired to meet the shorter period, and most outputs leave earlier. A chip built against 1.2's views must take the grade's views and SDCs whole rather than patch timing.
