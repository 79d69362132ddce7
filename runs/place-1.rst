===============================
place-1: first full-size placement
===============================

The first placement of the whole RTL at N = 17, on the floorplan derived from its synthesis. The flow ran ``make place`` (4 threads) from RTL commit ``a7e9bc6``: synthesis, floorplan with the power grid, scan swap, global placement, 16 chains stitched by location, ``repair_design`` and detailed placement.

.. image:: img/place-n17.png
   :width: 600

The light boxes are the two register-file regions: the histogram in the north-west and the curve file in the middle above the SRAMs. The keep-out in the south-west corner holds no cells.

Before it
=========

Earlier placements of the same flow on intermediate RTL missed 888 ps. The worst path of one of them went from the pixel port to the input stage's line counter:

.. code-block:: text

   Startpoint: pix_in_tuser[1] (input port clocked by clk)
   Endpoint: u_input.beat_line[2]$_DFFE_PP_
                         445.0  445.0 v input external delay
   ...                         869.1   data arrival time
                               -31.2   slack (VIOLATED)

The pin fanned out through 12 levels into the frame counters. The input stage was changed to compute position, line and credit decisions from registers only, leaving a final mux on the pins (``8ef26a8``). Another placement missed by 27.5 ps (TNS -273 ps) on the chroma products, and each 10 x 12 product was split into two 10 x 6 products summed in the next stage (``a7e9bc6``). The interpolator's multiply-add went from about 29 to about 20 levels by one carry-save tree (``cf7fad8``). Those intermediate reports were overwritten and are not kept, so only the figures quoted here remain.

Result
======

.. code-block:: text

   Design area 13135 um^2 52% utilization.
   check_setup: no unconstrained endpoint, unclocked register or loop
   tns max 0.00
   worst slack max 2.17
   worst slack min 31.44

   Startpoint: pix_in_tuser[1] (input port clocked by clk)
   Endpoint: pix_in_tready$_SDFF_PP0_
                         445.0  445.0 v input external delay
                               834.9   data arrival time
                                 2.2   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (all LVT)
     - 58,222
   * - flip-flops
     - 7,423
   * - placed cells, taps and SRAMs aside
     - 56,743
   * - timing repair buffers
     - 1,753
   * - core
     - 181.818 x 138.780 um
   * - utilization (cells, taps, SRAMs)
     - 52%
   * - scan chains
     - 16, of 463 to 464 flops

The worst path is the pixel input's ready flop, fed by ``pix_in_tuser`` after its 445 ps budget. It will move once the port budgets follow the clock tree. Slack here rests on ideal clocks, estimated wires and a typical-only SRAM model, so it is an estimate. SLVT is not used yet. The clock tree, routing and the fast corner were not run.
