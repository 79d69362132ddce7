=====================================
HDRP pre-processor: design plan
=====================================

HDRP is the encoder-side SL-HDR pre-processor of the broadcast encoder chip. It takes 10-bit PQ Y'CbCr 4:2:2 video (BT.2020, narrow range) at two pixels per clock, maps it to 10-bit SDR 4:2:0 with per-frame luma and chroma curves, and sends the per-frame parameters and statistics that a decoder needs to rebuild the HDR picture. The block is one flat ASAP7 design clocked at 1.125 GHz (888 ps). It has four 256x128 single-port SRAMs (``fakeram_256x128``), which hold one line of chroma for the vertical 4:2:2 to 4:2:0 reduction. The chip has one instance, sized for one 8K60 program.

We planned about 50,000 placed cells. Built with N = 17 curve entries, the block has 58,743 cells at synthesis and 68,072 placed cells in route-4, the release 1.0 run (61,179 in route-6, the release 1.1 run). The 64 histogram bins with their own incrementers and the engine's divider and multiplier take more cells than estimated (see *Sizing*), and hold repair adds 8,982 buffers in route-4 and 1,961 in route-6 (see *Clock tree*).

Ports, registers and packet formats are in the interface document (*HDRP interface*). This plan defines every operation bit-exactly, and the Python reference model (``model/``) follows it bit for bit.

Data flow
=========

Every beat carries two pixels, lane 0 (even pixel) and lane 1 (odd pixel). Both lanes run side by side through one pipeline that never stalls. Back-pressure from the SDR port is absorbed by an output buffer, and the input is only accepted while that buffer has room.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``hdrp_input``
     - port registers, configuration decode and registers, frame and line counters, padding, input hold-off
   * - statistics
     - ``hdrp_stats``
     - 64-bin luma histogram, minimum, maximum, luma sum and pixel count
   * - curve register file
     - ``hdrp_curve_file``
     - four tables of N 12-bit entries, one write port, eight two-entry read ports and one for the engine
   * - interpolator
     - ``hdrp_interp``
     - one piecewise-linear read, eight instances
   * - forward mapper
     - ``hdrp_fwd_map``
     - luma curve in both lanes, chroma scale, vertical chroma average
   * - line buffer
     - ``hdrp_line_buffer``
     - packs four beats into one SRAM word, prefetches on odd lines
   * - decoder model
     - ``hdrp_dec_model``
     - inverse curves on the SDR output, error sums in 16 luma bands
   * - parameter engine
     - ``hdrp_param_engine``
     - parameter selection, smoothing, scene cut, band trims, curve generation
   * - metadata output
     - ``hdrp_meta_out``
     - packet framing on the 32-bit metadata port
   * - output buffer
     - ``hdrp_out_buffer``
     - 16-entry elastic buffer ahead of the SDR port, credits for the input

The eight interpolators are two per table. Lane 0 reads the forward luma curve at Y0 and the inverse luma and inverse chroma curves at its SDR luma. Lane 1 does the same for pixel 1. The two chroma scale readers serve the two lines of a 4:2:0 pair: one reads at the co-sited luma of the previous (even) line, taken from the pair sum stored in the line buffer, and the other at the co-sited luma of the current line.

Number formats
==============

Notation
--------

All values are integers. ``floor`` is rounding toward minus infinity, also for negative values, so a right shift of a two's-complement value is ``floor``. We use three helpers:

* ``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``. This is round to nearest with ties up (toward plus infinity), for signed and unsigned ``v``.
* ``rdiv(a, b) = floor((2a + b) / (2b))`` for ``a >= 0`` and ``b > 0``. This is ``a / b`` rounded to nearest with ties up.
* ``clamp(v, lo, hi) = min(max(v, lo), hi)``.

Samples
-------

Input and output samples are 10-bit narrow range. Luma is clamped to 64 to 940 and chroma to 64 to 960. Chroma is offset binary about 512. Input samples outside narrow range are accepted as they are.

Curves
------

Each of the four tables has N entries of 12 bits, where ``N = 2^n + 1`` and ``n`` is 4, 5 or 6 (N = 17, 33 or 65, planned 33). Entry ``i`` sits at code ``x_i = i * 2^F`` with ``F = 10 - n``, so the last entry sits at code 1024, one past the largest sample.

.. list-table::
   :header-rows: 1

   * - table
     - indexed by
     - entry format
     - range
   * - forward luma (``LUMA``)
     - HDR luma code
     - unsigned 10.2 (SDR luma times 4)
     - 256 to 3760
   * - chroma scale (``SCALE``)
     - HDR co-sited luma code
     - unsigned 1.11
     - 128 to 4095 (0.0625 to 1.9995)
   * - inverse luma (``INVLUMA``)
     - SDR luma code
     - unsigned 10.2 (HDR luma times 4)
     - 0 to 4092
   * - inverse chroma (``INVCHROMA``)
     - SDR luma code
     - unsigned 4.8
     - 128 to 4095 (0.5 to 15.996)

The inverse chroma range follows from the scale range. The scale lies between 1/16 and 2, so its inverse lies between 1/2 and 16. The format 4.8 holds that range with at least 7 significant bits, and saturates one least significant bit below 16.

Interpolation
-------------

A read at a 10-bit code ``x`` uses index ``i = x >> F`` and fraction ``f = x mod 2^F``, and returns the unrounded value

``interp(T, x) = T[i] * 2^F + (T[i+1] - T[i]) * f``

which has ``12 + F`` bits, ``F`` of them fractional. Each use rounds it once, as given below. Index and fraction are bit slices of ``x``, and ``i + 1 <= N - 1`` always holds. The tables are split into even and odd banks, so one read takes entry ``i`` from one bank and ``i + 1`` from the other.

Forward mapper
==============

Luma
----

Each lane maps its luma on every line:

``Y'_k = clamp(rnd(interp(LUMA, Y_k), F + 2), 64, 940)`` for ``k = 0, 1``.

Chroma
------

The co-sited luma of a beat is ``c = (P + 1) >> 1``, where ``P = Y0 + Y1`` is the 11-bit pair sum. Its chroma scale is

``s = rnd(interp(SCALE, c), F)`` (12 bits, 1.11).

Chroma is reduced from 4:2:2 to 4:2:0 vertically, one output sample for each pair of lines 2t and 2t+1 of a frame (line numbers count from 0). The even line's pair sum and chroma (``P_e``, ``Cb_e``, ``Cr_e``) are stored in the line buffer at their beat position. On the odd line, each beat ``(P_o, Cb_o, Cr_o)`` meets the even line's beat at the same position, and for ``C`` in ``Cb`` and ``Cr``:

``C_out = clamp(512 + rnd((C_e - 512) * s_e + (C_o - 512) * s_o, 12), 64, 960)``

where ``s_e`` and ``s_o`` are the scales at the even and odd line's co-sited luma. Each line's chroma is scaled by its own factor before the average, and the sum is rounded once.

Output beats
------------

An even line's beats carry ``Y'0`` and ``Y'1`` with both chroma fields zero and ``tuser[1]`` low. An odd line's beats carry ``Y'0``, ``Y'1``, ``Cb_out`` and ``Cr_out`` with ``tuser[1]`` high. ``tuser[0]`` marks the first beat of a frame and ``tlast`` the last beat of each line.

Decoder model
=============

The decoder model inverse-maps the SDR output as a per-pixel decoder would, and adds up the reconstruction error in 16 bands of HDR luma. For each pixel ``k`` of every line:

``Yr_k = clamp(rnd(interp(INVLUMA, Y'_k), F + 2), 64, 940)``, and the luma error is ``|Yr_k - Y_k|``.

On an odd line both pixels of a beat receive the beat's 4:2:0 chroma sample, and each pixel rebuilds it with the inverse chroma factor at its own SDR luma:

``q_k = rnd(interp(INVCHROMA, Y'_k), F)`` (12 bits, 4.8),

``Cr_k = clamp(512 + rnd((C_out - 512) * q_k, 8), 64, 960)`` for ``C`` in ``Cb`` and ``Cr``,

and the chroma error is ``|Cbr_k - Cb_o| + |Crr_k - Cr_o|``, taken against the odd line's HDR chroma. Even lines have no chroma error. Chroma error at a vertical luma edge, where the even line's chroma differs from the odd line's, is part of what this decoder sees.

The pixel's error ``E_k`` (luma error, plus chroma error on odd lines) is added to band ``b = Y_k[9:6]``:

``BAND[b] = min(BAND[b] + E_k, 2^32 - 1)``.

When both pixels of a beat fall in one band, both errors are added in the same cycle.

Statistics
==========

Every video pixel of a frame, padded ones included, updates the statistics in both lanes in the cycle after the input register:

* ``BIN[Y[9:4]]`` (64 bins, 26 bits). A bin that both lanes hit grows by two.
* ``MIN`` and ``MAX`` of the luma (10 bits), ``SUM`` of the luma (35 bits) and ``COUNT`` of the pixels (26 bits).

Each bin holds its own 26-bit register and incrementer, which adds 0, 1 or 2 from the two lanes' registered one-hot bin decodes, so the read, increment and write-back of a bin complete in one cycle inside the bin. 26 bits hold a full 8K frame (33,177,600 pixels) in one bin. The 64-way read mux serves the engine and the metadata unit outside that loop.

Parameter engine
================

After the last beat of a frame has entered the pipeline, the engine runs a load: it reads frame N's statistics and band errors, selects the parameters for frame N+1, and writes all four curve tables. The pipeline is drained and the input is held off during the whole load, so a table never changes under a frame and one bank is enough.

Settings
--------

The engine reads these configuration registers (addresses in *HDRP interface*): ``LO_THRESHOLD`` and ``HI_THRESHOLD`` (10 bits, in 1/1024 of the pixel count), ``SMOOTHING`` (``alpha``, 0 to 256, in 1/256), ``SCENE_THRESHOLD`` (10 bits), ``KNEE_TARGET`` (``K``, SDR code 65 to 939), ``SATURATION`` (``SAT``, 8 bits, 1.7) and ``BAND_LIMIT[0..15]`` (16 bits each). They cannot change during a load, because configuration beats arrive on the held-off input.

History
-------

The engine keeps ``lo_s``, ``hi_s`` and ``mean_s`` (the smoothed parameters, 10 bits each), ``prev_mean`` (the previous frame's raw mean, 10 bits), ``trim[0..15]`` (4 bits each) and ``first`` (1 bit). Reset sets them to ``lo_s = 64``, ``hi_s = 940``, ``mean_s = 502``, ``prev_mean = 502``, all trims 0 and ``first = 1``.

Steps of a frame load
---------------------

1. **Drain.** Wait 24 cycles, so that the last pixel has reached every accumulator. The metadata unit starts the packet at the end of this step, and the engine holds the histogram and band read muxes from here to the end of step 5.
2. **Scan.** Read the bins in order 0 to 63 and form the running sum ``cum_b = BIN[0] + ... + BIN[b]``. With ``lo_count = (COUNT * LO_THRESHOLD) >> 10`` and ``hi_count = COUNT - ((COUNT * HI_THRESHOLD) >> 10)``:

   * ``lo_pct = 16 * (least b with cum_b > lo_count)``,
   * ``hi_pct = 16 * (least b with cum_b >= hi_count) + 15``,
   * ``lo_r = min(lo_pct, 959)`` and ``hi_r = max(hi_pct, lo_r + 64)``.

   Both bins exist, because ``cum_63 = COUNT``, ``LO_THRESHOLD < 1024`` and ``COUNT > 0``.
3. **Mean and scene cut.** ``mean_r = floor(SUM / COUNT)``. ``cut = first or |mean_r - prev_mean| > SCENE_THRESHOLD``. Then ``prev_mean = mean_r`` and ``first = 0``.
4. **Smoothing.** For each ``p`` in ``lo``, ``hi`` and ``mean``: if ``cut``, ``p_s = p_r``; otherwise ``p_s = p_s + floor(((p_r - p_s) * alpha + 128) / 256)``. Then ``hi_s = max(hi_s, lo_s + 64)``. Rounding alone keeps the two ends at least 64 codes apart, so this correction never changes ``hi_s``. ``lo_s`` never exceeds 959, so ``hi_s`` stays within 10 bits.
5. **Trims.** For each band ``b``: ``over_b = BAND[b] > (BAND_LIMIT[b] << 12)`` and ``trim[b] = min(15, (cut ? 0 : trim[b]) + over_b)``. A band whose reconstruction error exceeds its limit loses a sixteenth of its chroma gain per frame, and a scene cut gives all gains back.
6. **Curves**, from ``lo = lo_s``, ``hi = hi_s``, ``m = clamp(mean_s, lo + 1, hi - 1)`` (the knee) and ``K`` (the knee's SDR target), as below.

Curve generation
----------------

**Slopes.** ``A1 = floor(((K - 64) << 18) / (m - lo))`` and ``A2 = floor(((940 - K) << 18) / (hi - m))``, the two segments' slopes in 10.2 units per code with 16 fractional bits.

**Forward luma**, for ``i = 0 .. N-1`` and ``x = x_i``:

* ``x <= lo``: ``L_i = 256``
* ``x >= hi``: ``L_i = 3760``
* ``x <= m``: ``L_i = 256 + rnd((x - lo) * A1, 16)``
* otherwise: ``L_i = 4K + rnd((x - m) * A2, 16)``

and then ``L_i = clamp(L_i, 256, 3760)``.

**Chroma scale**, for ``i = 0 .. N-1``: with ``xc = max(x_i, 64)``,

* ``r_i = min(8191, floor(((L_i - 192) << 11) / (4 * (xc - 48))))``, the ratio of SDR to HDR luma above an offset of 48 codes,
* ``g_i = rnd(r_i * SAT, 7)``,
* ``s_i = rnd(g_i * (16 - trim[min(x_i >> 6, 15)]), 4)``,
* ``SCALE[i] = clamp(s_i, 128, 4095)``.

**Inverse luma**, for ``j = 0 .. N-1`` and ``y = x_j`` (an SDR code):

* ``y <= 64``: ``I_j = 4 * lo``
* ``y >= 940``: ``I_j = 4 * hi``
* ``y <= K``: ``I_j = 4 * lo + rdiv((y - 64) * (m - lo) * 4, K - 64)``
* otherwise: ``I_j = 4 * m + rdiv((y - K) * (hi - m) * 4, 940 - K)``

**Inverse chroma**, for ``j = 0 .. N-1``: ``h = min(rnd(I_j, 2), 1023)``, ``s = rnd(interp(SCALE, h), F)`` on the scale table just written, and ``INVCHROMA[j] = min(4095, rdiv(2^19, s))``.

Tables are written in the order ``LUMA``, ``SCALE``, ``INVLUMA``, ``INVCHROMA``, each from entry 0 up, and the load ends with the last ``INVCHROMA`` write.

Reset load
----------

When reset ends, the engine runs a load without steps 1 to 5: the history keeps its reset values, and the curves are generated from them with the configuration registers' reset values. The metadata unit sends packet 0 with the statistics words zero and the flag ``STATS_EMPTY`` set. The first frame after reset counts as a scene cut, through ``first``.

Schedule and cycle count
------------------------

The engine holds one radix-4 divider (two quotient bits a cycle) and one multiplier, and writes one table entry a cycle. The count below is the plan for the RTL at each legal N, from the frame's last accepted beat to the last table write. The bench measures it at the built N.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - N = 17
     - N = 33
     - N = 65
   * - drain
     - 24
     - 24
     - 24
     - 24
   * - scan (64 bins and pipeline)
     - 70
     - 70
     - 70
     - 70
   * - mean (10-bit quotient), cut, smoothing, trims
     - 30
     - 30
     - 30
     - 30
   * - slopes (two 28-bit quotients)
     - 36
     - 36
     - 36
     - 36
   * - forward luma
     - 2N + 4
     - 38
     - 70
     - 134
   * - chroma scale (13-bit quotient per entry)
     - 11N
     - 187
     - 363
     - 715
   * - inverse luma (12-bit quotient per entry)
     - 10N
     - 170
     - 330
     - 650
   * - inverse chroma (interpolated read, 13-bit quotient)
     - 12N
     - 204
     - 396
     - 780
   * - total
     - 164 + 35N
     - 759
     - 1319
     - 2439

The RTL's schedule takes 175 + 25N cycles, below the plan at every N, and the bench's workload run measures 600 at the built N = 17. Every legal N fits the requirement of 4,000 cycles with at least 1,500 to spare, so the RTL may take up to 60% more than this plan at N = 65 and still meet it. A radix-2 divider alone would take about 4,100 cycles at N = 65.

Frame timing
============

A frame opens on a video beat with ``tuser[0]``. After reset and after each frame, video beats are dropped and counted until the next ``tuser[0]``, so a slip in framing lasts one frame at most. A line closes on ``tlast`` or at the configured width, whichever comes first, and a frame closes at the configured line count or at an early ``tuser[0]``. The interface document gives the pad or truncate rule for each short or long case.

After the frame's last beat, the input stage drops ``pix_in_tready`` and holds the input off until the load has ended and the metadata packet's last word has been accepted. The statistics, band errors, dropped-beat count and error flags are then cleared, and the input reopens. A metadata sink that stalls extends the hold-off but not the load, and no data is lost. An 8K60 source has hundreds of thousands of blanking cycles per frame, so in service the hold-off never reaches the source.

Sizing
======

N was chosen at the first synthesis of the full RTL, to come nearest the planned 50,000 placed cells. The same RTL was synthesized at each legal N with the flow's synthesis stage (LVT, 888 ps target):

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - flip-flops
     - cell area (um2)
   * - 17
     - 60,137
     - 7,339
     - 7,045
   * - 33
     - 66,972
     - 8,288
     - 7,822
   * - 65
     - 77,958
     - 10,111
     - 9,048

We build N = 17. Every N lies above the estimate, because the 64 histogram bins with their own incrementers and the engine's divider and multiplier take more cells than planned (about 13,000 and 9,500). N = 17 is the nearest, and the load schedule fits 4,000 cycles at every N, so the choice stays open if the curves need more points. A curve of 17 entries has segments of 64 codes, one per error band.

Pipeline and latency
====================

The SDR port carries the luma and chroma of the same two pixels on one beat, so both have the same latency.

.. list-table::
   :header-rows: 1

   * - cycle
     - lanes
     - chroma
   * - 1
     - input port register
     - input port register
   * - 2
     - curve index and fraction
     - pair sums, co-sited luma, previous-line word unpacked
   * - 3
     - curve read (two entries)
     - scale read for both lines
   * - 4
     - interpolation multiply-add
     - scale interpolation
   * - 5
     - round, clamp, SDR luma
     - chroma times scale, both lines
   * - 6
     - spare
     - vertical average, round, clamp
   * - 7
     - output buffer head (port register)
     - output buffer head

From the input handshake to the output handshake of the same pixels, with the output buffer empty and ``sdr_out_tready`` high, the latency is 7 cycles for luma and for chroma, against limits of 8 and 12. The chroma figure counts from the odd line's beat, which is the second line's sample. The histogram taps luma after cycle 1, and the decoder model taps the SDR values before the output buffer, so neither adds to the port latency.

Line buffer
===========

A beat of an even line needs 31 bits: ``P`` (11), ``Cb`` (10) and ``Cr`` (10), packed as ``{Cr, Cb, P}``. Four beats fill a 128-bit word, beat ``4k + q`` in bits ``[31q + 30 : 31q]``, with bits 127 to 124 written as zero. A 7,680-pixel line is 3,840 beats or 960 words. Words are interleaved, so word ``k`` lives in SRAM ``k[1:0]`` at address ``k[9:2]`` (0 to 239), and each SRAM is busy about one cycle in sixteen.

Even lines are written and odd lines are read. A read is issued ahead of need and its data lands in a holding register in the next cycle, because the SRAM output is not held while its chip enable is low. Only across an even-to-odd line boundary can a write and a read meet on one SRAM in one cycle. The read then goes first and the write waits one cycle in a one-word holding register. The write path from the input stage to the bank has its own register stage at the bank, since the write is a line early and has no latency limit. In scan shift, ``scan_en`` holds every SRAM chip enable low.

Clocks, reset and modes
=======================

* One clock, ``clk``. Mode ``func`` runs it at 888 ps with ``scan_en`` low. Mode ``shift`` runs it at 10 ns with ``scan_en`` high.
* ``rst_n`` is a synchronous active-low input from the chip's reset controller in the ``clk`` domain, with an input budget like any data input. It is registered once at the top and fanned out through one reset register in each unit, so it never crosses the die in one cycle. Only control state is reset. Pipeline data is qualified by valid bits that are reset.
* The port handshake flops (``pix_in_tready``, ``sdr_out_tvalid``, ``meta_out_tvalid``) are reset straight from the top's reset register, one cycle ahead of their units, so no port accepts or offers a transfer in a cycle in which the logic behind it is in reset.
* Release 1.2 makes one exception to the rule that reset never crosses the die in one cycle. The eight handshake flops (``pix_in_tready``, ``sdr_out_tvalid``, ``sdr_out_tuser[1:0]``, ``sdr_out_tlast``, ``meta_out_tvalid``, ``meta_out_tuser``, ``meta_out_tlast``) also take ``rst_n`` itself, so that they are low from the first edge that samples it low (see *Functional ECO for release 1.2*).
* Clock gates are ``hdrp_clock_gate`` instances (an integrated clock gate whose test enable is ``scan_en``) on the histogram bins, the curve tables, the band accumulators, the engine's working registers and the configuration registers. Every gate whose registers have a reset value is also enabled by its unit's reset, so a reset always reaches them.
* Full scan. Scan flops are swapped in and stitched into 16 chains by location after placement, and ordered again by clock leaf once the tree is built (see *Clock tree*), with ``scan_in[15:0]`` and ``scan_out[15:0]`` declared in the RTL (outputs tied low there). Sixteen chains keep each chain under 800 flops up to 12,800 flops.

Clock tree
==========

The tree builder makes a tree from ``clk`` to the 89 clock gates, a register tree for the 3,435 ungated registers, and a tree below each gate. The SRAMs' clock pins are taken off the net while it runs and then joined to the nearest leaf of the register tree, since the builder would give them a tree of their own that it does not balance against the registers. Its wires are estimated on M5 (19 ohm/um), where the tree is routed, and not at the platform's 51 ohm/um.

Two steps around the builder keep the gated leaves short:

* The placer leaves clock nets out, so a clock gate sits by its enable logic. In run route-3 the band accumulators' gates were up to 76 um from their registers. Each gate is moved to the centre of its registers before the tree is built.
* The builder puts its buffers on the branch points of an H-tree over the sinks' bounding box, and clusters sinks only for clocks of 200 sinks or more. A band accumulator's 32 registers lie along the SRAM row, so in route-3 a leaf buffer landed up to 50 um from its ten registers, and the far pins saw a slow edge from the wire alone. Every leaf buffer is moved to the centre of its registers, and a leaf wider than 24 um (half perimeter of its registers) is cut in two until every part fits, each part with a copy of the leaf buffer on the same parent net.

The clock-pin slew limit, 60 ps, holds at the typical corner, which repair did not look at before route-3. The tree stage and global route now report it against targets taken from route-3, where the worst leaf read 44.6 ps on placement estimates after the tree, 69.3 ps on global-route estimates and 64.9 ps once extracted:

.. list-table::
   :header-rows: 1

   * - stage
     - rise to extraction seen in route-3
     - target
   * - clock tree (placement estimates)
     - +20.3 ps on the worst leaf
     - 38 ps
   * - global route
     - at most +2.2 ps on any leaf
     - 55 ps, and the stage stops above it

The tree stage writes its database before any repair (``4_1_cts_tree.odb``) and reports there each gate's skew against the register tree, the port register skew and the clock-pin slew, so that a change to the tree is judged before repair and routing.

Gated branches
--------------

The builder balances the gates' branches against the register tree with its own delay model and before the leaf buffers above are moved, which left the gates' registers from 36 ps early to 46 ps late at SS (mean of a gate's registers against the mean of the register tree). A gate more than 20 ps early at SS gets one more clock buffer in front of it, placed on the gate so that the wire to the gate stays as the builder made it. Seven gates take one, and the gates then lie from -17.1 to +45.7 ps at SS and from -10.7 to +26.7 ps at FF. The two late gates over the target (band accumulator 14 and histogram bin 27) are left. Taking a late gate's clock from one buffer higher in the tree put its clock pin on a net driven from 44 um away, and at global route that pin read 75 ps of slew at TT. The mean insertion delay at SS rose by 3.3 ps at the tree stage, and port register skew fell from 30.6 to 24.2 ps (SS).

Scan order
----------

The chains are stitched by location before the tree exists, so in route-4 2,291 of the 7,571 hops crossed from one clock branch to another and 4,281 from one leaf to another. Such a hop takes the skew between its branches into its hold, and those hops took 3,612 of the 8,449 hold buffers. After the tree is built, the flops between each chain's first and last are put in order by leaf: a gate's leaves stay together, leaves follow a serpentine over the die by their centre, and each chain takes an equal run of that order. The end flops stay in place, so the registers on the scan ports are those of the stitching. With the new order 132 hops cross a clock branch and 770 a leaf. Buffers that placement had put on the old hops are removed, and the new hops are repaired for slew and length there.

SRAM clocks
-----------

The SRAM model asks 50 ps of hold on each of the 536 driven inputs at every corner, and on their leaves the SRAMs are clocked 16 ps after the registers' mean at FF. Their inputs have over 400 ps of setup slack at SS, so clocking them earlier would save hold buffers. Joined one or two buffers higher in the register tree, the SRAMs' clock pins hung on nets that serve whole subtrees of registers, whose registers then arrived up to 45 and 75 ps later, and port register skew rose to 80 and 105 ps. The SRAMs stay on the leaf of their nearest register.

Hold buffers
------------

Hold buffers are counted by name in each stage's database (``make hold-buffers``), since the resizer's own count starts again whenever it backs out an insertion. Route-4's global-route stage reported 7 and had added 533. Route-6's tree-stage database is byte-identical to route-5's, so the causes below are the same for both.

.. list-table::
   :header-rows: 1

   * - stage
     - route-4 (release 1.0)
     - route-6 (release 1.1)
   * - tree stage
     - 8,449
     - 1,733
   * - global route
     - 533
     - 228
   * - ECO
     - 0
     - 0
   * - in the final database
     - 8,982 (654.8 um2)
     - 1,961 (143.0 um2)

By cause, at the tree stage (``make hold-causes``, each buffer counted once for the endpoints that it reaches):

.. list-table::
   :header-rows: 1

   * - cause
     - route-4, margin 20 ps
     - route-5, margin 16 ps
   * - scan hops within one leaf
     - 1,713
     - 333
   * - scan hops between leaves of one branch
     - 1,681
     - 206
   * - scan hops across clock branches
     - 3,635
     - 86
   * - functional paths, register to register
     - 60
     - 98
   * - port paths
     - 150
     - 139
   * - SRAM inputs
     - 539
     - 632
   * - shared by several causes, or reaching no listed endpoint
     - 671
     - 227

Most hops within one leaf have 10 to 20 ps of hold at FF with no skew, so the margin decides how many of them take a buffer. Across clock branches a hop takes the branches' skew, and the scan order removed almost all of those. The SRAM inputs are a floor that the tree does not remove. By the unloaded delay of BUFx2 at FF, the model's 50 ps alone needs 709 cells on the inputs that were short, and repair used 632 that serve SRAM inputs alone, with wire delay helping (run record route-5).

Hold is repaired at the tree stage and at global route with a margin of 16 ps at every corner, and repair runs a second round after each legalization (see *Repair margins*). The ECO after routing repairs anything under 5 ps, with buffers that need new wires.

Repair margins
==============

.. list-table::
   :header-rows: 1

   * - margin
     - stages
     - value
     - reason
   * - setup
     - clock tree, global route
     - 5 ps
     - Setup moved between global route and extraction by -12.5 ps in route-3 and +5.3 ps in route-4. The ECO closes what is left after extraction with swaps that keep every wire.
   * - setup
     - ECO, on extracted wires
     - 15 ps
     - SLVT swaps continue until the worst path has 15 ps, which leaves room for an incremental ECO route and for the chip's flat timing.
   * - hold
     - clock tree, global route
     - 16 ps
     - The hold floor after extraction is 8 ps at FF and at SS in both modes, since the chip's flat timing can read a block's hold a few ps worse. On endpoints within 5 ps of the margin, hold moved from global route to extraction by -0.7 ps on average at FF and by -8.8 ps at worst in route-5 (-9.6 ps in route-4, -9.1 ps in route-6), so 8 ps of margin covers about the worst loss. Route-6 ended at +8.7 ps at FF. See *Hold margins* below.
   * - hold
     - ECO, on extracted wires
     - 5 ps
     - Parasitics are final there. The chip's flat timing can read a block's hold a few ps worse than the block alone, so the margin is not zero.
   * - slew and capacitance
     - global route
     - 25% on slew, 15% on capacitance
     - On long high-fanout nets, mostly on M2 and M3, extraction read up to 1.30 times the global-route estimate of slew in route-5 (17% more on average over the pins near the limit), which left eight pins of one 47-load net over the limit at 15%. At 25% an estimate stays under 240 ps, and 1.30 times that is under the 320 ps limit. Capacitance read about the same at both stages.
   * - slew and capacitance
     - ECO, on extracted wires
     - 5%
     - Only pins still over a limit at some corner are repaired.

Hold margins
------------

In route-4, repair reached its 20 ps margin at both stages, and the stages still ended at +15.1 ps (tree) and +10.3 ps (global route) at FF. The loss came after repair, when legalization moved the new buffers and their neighbours, and at global route also rerouted the moved nets. ``repair_endpoint_hold`` inserted nothing in any round, so endpoints that the resizer skips were not the cause. Each stage now runs a second hold round after legalizing, which in route-5 brought the least hold at FF from +15.8 to +16.0 ps (tree) and from +13.9 to +16.0 ps (global route), adding a few buffers in each (9 and 4 by the resizer's own count). The tool takes one margin for every corner, so the margin is set by the corner with the largest loss. The gaps below are measured on each endpoint within 5 ps of the margin (``scripts/hold_gaps.py`` on the stages' ``*_hold_endpoints.txt``, route-5):

.. list-table::
   :header-rows: 1

   * - from
     - corner
     - endpoints
     - mean
     - 1st percentile
     - worst
     - least hold after extraction
   * - tree stage, margin 16 ps
     - FF
     - 4,158
     - +0.2 ps
     - -2.9 ps
     - -8.4 ps
     - 9.5 ps
   * - global route, margin 16 ps
     - FF
     - 3,756
     - -0.7 ps
     - -4.1 ps
     - -8.8 ps
     - 9.5 ps
   * - global route, margin 16 ps
     - SS
     - 5 (under 40 ps)
     - -9.4 ps
     - -16.0 ps
     - -16.0 ps
     - 16.9 ps

At SS and TT every endpoint ends far above the margin, because the buffers that FF needs are slower there. The largest losses at SS are on ``scan_in`` paths into the chains' first flops, whose input budget counts from the registers' mean clock arrival and moves with it. The ECO on extracted wires keeps its 5 ps margin and found nothing under it in route-5.

Functional ECO for release 1.2
==============================

Release 1.2 makes the block safe for a reset pulse of one edge (*HDRP interface*, Reset). It is made as an ECO on release 1.1's final database, so the frozen RTL, bench, constraints and flow stay as they are and ``make`` still builds 1.1. The RTL and bench changes are patches in ``eco/eco1/``, applied to a copy under ``build/hdrp_eco1/src/``.

RTL change
----------

* Each of the three port units takes ``reset_pin`` (``~rst_n``) beside its ``reset_in``, and clears its handshake, ``tuser`` and ``tlast`` flops on either.
* The metadata unit's ``load`` is gated by its own reset register, since ``next_word`` still holds the abandoned packet's place until the reset acts. This also changes the enable of the clock gate of ``meta_out_tdata``.

Reset path
----------

``rst_n`` enters on the south edge east of the SRAM row, about 158 um from the west edge, and the eight flops stand at their pins on the west, east and north edges, up to about 210 um away by Manhattan distance (``pix_in_tready`` at 67 um by 114 um, ``meta_out_tvalid`` at 132 um by 138 um). The pin has the input budget of any data input, 445 ps of the 888 ps period, so the path has 888 - 445 - 27 = 416 ps before derate and the flop's setup, counted from the registers' mean clock arrival.

* The patch takes ``rst_n`` after the first of the four hold buffers that 1.1 placed on the pin, and ahead of the port buffer, so that it does not wait behind delay meant for the reset register. One AND gate beside the reset register forms ``rst_n & ~reset_q``, and its net and its inverse reach the port units.
* The gate in front of each flop is placed beside that flop, and the other new gates at the centre of their nets, leaving out nets that carry a port's signal, which would pull them to the south edge.
* The ECO's repair buffers these nets and sizes the new gates only. Every start cell and every untouched net is dont-touch during that repair.

Changed logic in the database
-----------------------------

No tool computes a functional patch, so ``eco/cone_patch.py`` compares release 1.1's final netlist with the patched RTL synthesized by 1.1's script. It finds the registers and clock-gate enables whose next state differs by bit-parallel random simulation (16,384 patterns), copies their fan-in cones from the new netlist, reuses every start net whose signature matches, and removes the start cells that are left without a load. ``eco/cone_check.py`` proves the patched netlist against the new one with a Yosys miter and ABC, and fails on three planted faults (``make eco1-patch-check``, ``make eco1-patch-selftest``). The sign-off command's ``equiv`` check proves the final ECO netlist against the new one.

Margins of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - setup, new paths, on estimated wires
     - 25 ps
     - The ECO's target is 15 ps after extraction, and 10 ps covers the new nets' estimate.
   * - hold, new and rerouted paths, on estimated wires
     - 18 ps
     - The new paths start at ports with a minimum input delay of 0. The target of 8 ps after extraction and route-6's worst loss from estimate to extraction on a port endpoint (9.6 ps) give 18 ps.
   * - hold, every endpoint, after extraction
     - 8 ps
     - One round on the extracted wires takes any endpoint under the target, new or untouched.

Untouched nets keep their extracted parasitics throughout the ECO's repair, since the estimate of a routed net is further off than these margins. The patch's nets take the global-route estimate, and the two are merged into one parasitics file (``eco/spef_merge.py``).

The 1.25 GHz grade (release 1.3)
================================

Release 1.3 is a faster grade of release 1.2. It takes 1.2's patched sources and bench, is implemented afresh from synthesis at 800 ps, and drops into the same slot of the chip: release 1.1's die, core, keep-out, pins and pin order. The corner, derates and uncertainties are those of the 1.125 GHz block. The port delays outside the block stay at 445, 355 and 400 ps, because they are wire across the die. The grade is built by ``flow/hdrp_1250.mk`` in ``build/hdrp_1250``, with ``SDC_PERIOD_PS=800`` reaching ``constraints/func.sdc`` in the flow and in sign-off's ``func`` mode.

Trial
-----

Synthesis with 1.1's script gives the same netlist at 800 ps as at 888 ps (58,725 cells, 6,968 um2), since its ABC script maps without a delay target. The flow's ABC speed script gave 55,323 cells and 6,822 um2, but -239.1 ps at SS once the tree was built, against -142.0 ps, so the grade keeps 1.1's synthesis.

On release 1.1's floorplan with scan flops and clock gates in, the tree stage read -142.0 ps at SS before its repair and +5.0 ps after it, which is the repair's margin, with 194 SLVT cells. The gate for going on was -40 ps. The 200 worst endpoints before repair, by cause (``make grade-worst-paths PATHS_STAGE=4_1_cts_tree``, placement estimate, SS):

.. list-table::
   :header-rows: 1

   * - cause
     - endpoints
     - worst (ps)
     - logic depth
     - largest stage on the worst path
   * - decoder model band accumulation
     - 83
     - -142.0
     - 31
     - ``hit1[7]`` clock to QN, SDFHx1 into 15.9 fF, 141.4 ps
   * - histogram loop
     - 33
     - -101.7
     - 33
     - ``hit0[28]`` clock to QN, 103.4 ps
   * - pixel beat to the input unit's clock gate
     - 1
     - -90.1
     - 22
     - ``beat_cr[2]`` clock to QN, 97.2 ps
   * - parameter engine
     - 53
     - -74.5
     - 33
     - ``remainder[8]`` clock to QN into 20.7 fF, 165.3 ps
   * - pixel input
     - 10
     - -49.9
     - 19
     - the port driver and a BUFx2 input buffer, 83.8 ps together
   * - forward mapper
     - 11
     - -46.3
     - 30
     - ``scale_cur[7]`` clock to QN, 107.1 ps
   * - pixel ready output
     - 1
     - -32.2
     - 36
     - ``beat_index[1]`` clock to QN, 81.5 ps
   * - metadata ready input
     - 5
     - -25.4
     - 21
     - an AND3x1 into 5.9 fF, 59.7 ps
   * - other top-level paths
     - 3
     - -16.2
     - 22 to 27
     - SDFHx1 clock to QN into 16 fF, 133.2 ps

``rst_n``, the SDR ready input, the SRAM paths and the curve file's readers are not among the 200. The histogram loop is 101.7 ps short before any sizing, and the repair closed it with the other units, so the architecture's one-cycle bin update holds at 800 ps. Every cause but the port inputs starts with an SDFHx1 driving more than it should. Sizing and SLVT swaps close them, which is what the tree stage did.

Budgets
-------

An input is timed from the reference register's late clock arrival plus the outside delay, through the BUFx4 port driver, to the port flop's early arrival less uncertainty and setup. On the grade's tree at placement (the pixel input path to ``frame_done``, SS) the late reference arrival is 373.3 ps and the flop's early arrival 321.2 ps, so 52.1 ps is lost to the spread and the derates. The driver takes 46.3 ps into the port net, the uncertainty 27 ps and the setup 32.7 ps. What is left for the input buffer and the logic:

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay (ps)
     - left inside (ps)
   * - pixel input, ``rst_n``, scan inputs
     - 445
     - 197
   * - metadata ready input
     - 400
     - 242
   * - SDR ready input
     - 355
     - 287
   * - pixel ready output
     - 445
     - 276, clock to Q included
   * - metadata outputs
     - 400
     - 321, clock to Q included
   * - SDR outputs
     - 355
     - 366, clock to Q included

An output keeps the period less the outside delay, the uncertainty and the same 52 ps. At 888 ps each figure is 88 ps larger.

Targets and margins
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - grade
     - reason
   * - setup after extraction, SS
     - at least +10 ps
     - the grade's goal in its sign-off configuration
   * - hold after extraction, FF and SS, both modes
     - at least +8 ps
     - as release 1.1, since the chip's flat timing can read a block's hold a few ps worse
   * - port register skew, SS, extracted
     - at most 40.0 ps
     - 5% of the period
   * - hold margin, tree and global route
     - 16 ps
     - as release 1.1 (*Hold margins* above)
   * - hold margin, timing ECO
     - 12 ps
     - the 8 ps goal and the 3.7 ps that an SLVT swap on a shared D-pin driver took from that endpoint at FF
   * - hold after the ECO's route, on extracted wires
     - 8 ps
     - one round on every endpoint, then a second route, as in the 1.2 ECO
   * - setup after the ECO's routes, on extracted wires
     - 15 ps, by SLVT swaps alone
     - in route-9 the ECO's new wires took setup from +16.3 ps on their estimate to -4.0 ps once extracted, so a second pass of the timing ECO swaps cells on the worst paths, which keeps every wire, and repairs hold to 8 ps
   * - clock-pin slew at TT, global route
     - 57 ps
     - the limit is 60 ps after extraction, and a pin rose by at most 2.2 ps from this estimate in route-3
   * - utilization of the core
     - at most 58%
     - see below

SLVT is allowed from the tree stage's repair on, as in release 1.1. The make setting ``SLVT_STAGES`` names the repairs before the timing ECO that may use it: ``cts`` (the tree stage's repair) and ``grt`` (global route's). A stage left out keeps SLVT on its don't-use list. The default, both stages, is release 1.1's and the grade's, and the timing ECO's swaps always use SLVT. In route-9 the tree stage left 194 SLVT cells, global route added 1,055, and the two ECO passes 65 and 17. Each thousand SLVT cells of the tree stage's mix add 8.2 uW of leakage at TT over their LVT twins (``scripts/slvt_leakage.py`` on the trial's 194 cells), so even the 32% ceiling of about 19,000 cells would add about 0.16 mW to release 1.2's 0.59 mW. The ceiling on SLVT is the project's 32% of cells, not leakage.

Global route repairs slew with a margin of 25%, set at route-6 from the extracted slew of long high-fanout nets, which read up to 1.30 times the estimate. On the grade's own databases (``make grade-slew-gap``, route-9, and route-10 again), 9 pins came within 85% of the 320 ps limit once extracted, 7 of them also near it in the estimate, and the extracted slew read 1.193 times the estimate on average and 1.253 at worst (``_079510_/A2``, 230.9 to 289.3 ps). The margin stays at 25%. The worst signal net with 24 loads or more carries +18.4 ps at SS on the final database (route-9 and route-10), against the block's +12.2 ps (``make grade-high-fanout``), so splitting such nets by location would not reach the paths that bind at the end, and the grade does not split them.

The grade's cells grow into release 1.1's core. At 54.3% after the global-route repair (route-9) no layer overflowed, and M2, the busiest, used 40.8% of its tracks after the layer adjustments. Routing demand grows about in step with cell area, so routing is not what bounds the grade. The placer's target density of 60% is. The ceiling is 58%, which keeps two points for legalization around the fences, and the grade's floorplan check holds the final database to it.

Floorplan
=========

The outline is a rectangle of 1.3:1, sized from 52% utilization of the standard cells, taps and SRAMs at synthesis, with the scan flops' extra area (0.073 um2 a flop) counted. Before synthesis we estimated about 7,000 um2 of cells plus 5,618 um2 of SRAM (four of 16.72 x 84 um), which gives a core near 178 x 137 um. Until RTL freeze the floorplan stage applied the rule to each synthesized netlist, so the die moved from 185.9 x 142.6 um (run route-2) to 186.8 x 143.6 um (run route-3, after ``meta_out_tuser``).

At freeze the outline became a limit. The floorplan now takes it as fixed numbers, the route-3 figures below, and the floorplan check holds utilization against that core:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 186.786 x 143.640 um (26,830 um2)
   * - core, 2.16 um inside the die
     - 182.466 x 139.320 um
   * - keep-out side, from the die's south-west corner plus the margin
     - 29.160 um
   * - first SRAM's x
     - 32.400 um

They came from the route-3 netlist (58,743 cells, 7,587 flops): 6,967 um2 of cells, 554 um2 of scan-flop growth, 5,618 um2 of SRAM and about 85 um2 of taps make 13,224 um2, and over 0.52 that is 25,431 um2 of core. The keep-out side is one fifth of the die height, rounded up to two rows. The SRAM row starts one halo east of the keep-out, on the 0.432 um grid that the site width and the M5 track pitch share.

At the first synthesis of the N = 17 RTL (run place-1) the outline came out as follows:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells
     - 6,890
   * - scan flops' extra area (7,423 flops)
     - 542
   * - four SRAMs
     - 5,618
   * - taps
     - 112
   * - sum, over 0.52
     - 25,232

A 1.3:1 rectangle of that area is 181.1 x 139.3 um. Snapped to the site width and the row height it is a core of 181.818 x 138.780 um, and with a 2.16 um margin for the pins a die of 186.138 x 143.100 um. The keep-out is then 28.62 um on a side, and the SRAM row takes 98 um of width from x = 32 um, which leaves 54 um of full-height core east of it for the output side.

* The keep-out for the chip's process monitor is a square at the south-west corner, one fifth of the die height on a side, with no rows, no cells and no M1 to M3 shapes.
* The SRAMs stand upright (84 um tall, pins on the M4 side edge) in a row against the south edge, east of the keep-out, as two facing pairs. The left SRAM of each pair is mirrored, so that both pin edges face a shared channel where the pack and unpack registers sit. The row takes about 90 um of width.
* The input stage and the histogram region are in the north-west, against the pixel pins, which crowd into the part of the west edge above the keep-out.
* The curve file region is in the middle of the core above the SRAM row, between the lane interpolators, the input in the west and the output in the east.
* The forward mapper's chroma path sits between the SRAM channels and the output buffer. The output buffer and the decoder model are in the east against the SDR pins.
* The parameter engine and the metadata output are in the north against the metadata pins, above the curve file that they write.
* The south-edge pins (clock, reset and scan) sit east of the SRAM row, where rows reach the edge, so each port flop can sit at its pin.
* The curve file and the histogram each lie in a region of at most one fifth of the core area, beside their readers and adders.

Power
=====

The grid is M1 and M2 rails with M5, M6 and M7 straps. The M7 straps are the block's supply pins, and nothing is drawn above M7. Straps cross the SRAMs on M5 to reach their M4 supply straps. The static drop limit is 3% of the supply on each rail, with each SRAM taken as 4 mW. Sign-off adds 4 mW to each SRAM on top of its Liberty power, which is slightly pessimistic against the requirement, and we keep it that way. The drop analysis feeds the grid only where the chip's M8 straps cross the block's M7 straps, at the pitch given in the integration notes.

Risks
=====

* The curve file's read muxes fan out to eight readers across both lanes. The index is registered next to each table bank, the banks are split odd and even, and the file sits in the middle of its readers.
* The histogram loop closes through an incrementer in one cycle. It is kept inside each bin, and the 64-way read mux is outside it.
* The pixel pins crowd into the upper part of the west edge, far from the SRAMs. The line-buffer write gets its own register stage at the bank.
* The parameter engine's cycle count is a requirement. Its schedule is above, and the bench measures it.
