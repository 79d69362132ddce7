===============
HDRP interface
===============

HDRP has one clock, one synchronous reset and three AXI4-Stream ports: pixel input, SDR output and metadata output. Every transfer is a beat on which ``tvalid`` and ``tready`` are both high at a rising edge of ``clk``. The operations behind the ports are defined in the design plan (*HDRP pre-processor: design plan*).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 888 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, in the ``clk`` domain
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (low in functional operation before scan insertion)
   * - ``pix_in_tdata``
     - in
     - 40
     - video beat or configuration beat
   * - ``pix_in_tuser``
     - in
     - 2
     - bit 0: start of frame; bit 1: configuration beat
   * - ``pix_in_tlast``
     - in
     - 1
     - end of line, or end of configuration packet
   * - ``pix_in_tvalid``
     - in
     - 1
     - source offers a beat
   * - ``pix_in_tready``
     - out
     - 1
     - block accepts a beat (registered)
   * - ``sdr_out_tdata``
     - out
     - 40
     - SDR video beat
   * - ``sdr_out_tuser``
     - out
     - 2
     - bit 0: start of frame; bit 1: the line carries chroma (odd line)
   * - ``sdr_out_tlast``
     - out
     - 1
     - end of line
   * - ``sdr_out_tvalid``
     - out
     - 1
     - block offers a beat (registered)
   * - ``sdr_out_tready``
     - in
     - 1
     - sink accepts a beat
   * - ``meta_out_tdata``
     - out
     - 32
     - metadata word
   * - ``meta_out_tuser``
     - out
     - 1
     - word 0 of a packet
   * - ``meta_out_tlast``
     - out
     - 1
     - last word of a packet
   * - ``meta_out_tvalid``
     - out
     - 1
     - block offers a word (registered)
   * - ``meta_out_tready``
     - in
     - 1
     - sink accepts a word

While an output's ``tvalid`` is low, its ``tuser`` and ``tlast`` are low and its ``tdata`` is undefined. Once offered, a beat or word stays unchanged until it is accepted, as AXI4-Stream requires. Every output is driven from a flop at its pin.

Video beats
===========

A video beat carries two horizontally adjacent pixels on both video ports:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - ``Y0``, luma of the even pixel
   * - 19:10
     - ``Cb``, shared by both pixels
   * - 29:20
     - ``Y1``, luma of the odd pixel
   * - 39:30
     - ``Cr``, shared by both pixels

On the SDR port an even line's beats have both chroma fields zero and ``tuser[1]`` low. An odd line's beats carry the 4:2:0 chroma of the line pair and have ``tuser[1]`` high. ``tuser[0]`` is high on the first beat of a frame and ``tlast`` on the last beat of each line. The SDR port sends exactly ``WIDTH / 2`` beats per line and an even number of lines per frame.

Configuration beats
===================

A beat with ``pix_in_tuser[1]`` high writes one configuration register: ``tdata[39:32]`` is the address and ``tdata[31:0]`` the value. ``tuser[0]`` is ignored on such a beat and ``tlast`` marks the end of a packet but has no other effect. A configuration beat is consumed by the input stage, never reaches the SDR port and takes no output buffer room. ``pix_in_tready`` is low in the cycle after each configuration beat, so a packet of n beats takes 2n cycles. A write whose value is out of range, or whose address is not in the table, is ignored and sets ``CONFIG_ERROR`` in the next packet header.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - legal values
     - takes effect
   * - 0x00
     - ``WIDTH``
     - 13
     - 1920
     - 64 to 7,680, a multiple of 8
     - next start of frame
   * - 0x01
     - ``HEIGHT``
     - 13
     - 1080
     - 2 to 4,320, even
     - next start of frame
   * - 0x02
     - ``LO_THRESHOLD``
     - 10
     - 10
     - 0 to 1,023
     - next load
   * - 0x03
     - ``HI_THRESHOLD``
     - 10
     - 10
     - 0 to 1,023
     - next load
   * - 0x04
     - ``SMOOTHING``
     - 9
     - 64
     - 0 to 256
     - next load
   * - 0x05
     - ``SCENE_THRESHOLD``
     - 10
     - 64
     - 0 to 1,023
     - next load
   * - 0x06
     - ``KNEE_TARGET``
     - 10
     - 500
     - 65 to 939
     - next load
   * - 0x07
     - ``SATURATION``
     - 8
     - 128
     - 0 to 255
     - next load
   * - 0x10 to 0x1F
     - ``BAND_LIMIT[0..15]``
     - 16
     - 65,535
     - 0 to 65,535
     - next load

A value is legal only if the whole 32-bit field is, so a ``WIDTH`` write of 0x0001_0780 is out of range. The geometry of a frame is the one in force at its start of frame. The engine settings of a load are the ones in force when it starts, and no configuration beat can arrive during a load, because the input is held off.

Metadata packets
================

One packet is sent for each load: packet 0 for the reset load, and packet P+1 for the load after frame P. Packet P carries the parameters for frame P and, except packet 0, the statistics of frame P-1. Every packet has 92 words, the first with ``tuser`` and the last with ``tlast``. No other word has either. A sink finds the start of a packet from ``tuser`` alone, because any data value can occur in the statistics words.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - ``{8'hA5, FLAGS[7:0], P[15:0]}``, the packet number counting from 0 after reset, modulo 65,536
   * - 1
     - ``{3'b0, height[12:0], 3'b0, width[12:0]}`` of frame P-1
   * - 2
     - ``DROPPED[31:0]``, video beats dropped since the previous packet's statistics were cleared (saturating)
   * - 3
     - ``{6'b0, COUNT[25:0]}``
   * - 4
     - ``{6'b0, MAX[9:0], 6'b0, MIN[9:0]}``
   * - 5
     - ``SUM[31:0]``
   * - 6
     - ``{29'b0, SUM[34:32]}``
   * - 7 to 70
     - ``{6'b0, BIN[b][25:0]}`` for b = 0 to 63
   * - 71 to 86
     - ``BAND[b][31:0]`` for b = 0 to 15
   * - 87
     - ``{6'b0, hi_s[9:0], 6'b0, lo_s[9:0]}``
   * - 88
     - ``{6'b0, K[9:0], 6'b0, m[9:0]}``, the knee target and the knee
   * - 89
     - ``{7'b0, cut, SAT[7:0], 6'b0, mean_r[9:0]}``, where ``cut`` is high when the load took the new parameters without smoothing (always in packets 0 and 1)
   * - 90
     - ``{trim[7], ..., trim[0]}``, 4 bits each, trim[0] in bits 3:0
   * - 91
     - ``{trim[15], ..., trim[8]}``, with ``tlast``

Words 0 to 86 are the header and statistics, and words 87 to 91 the parameters. In packet 0, words 1 to 86 and ``mean_r`` are zero and ``FLAGS`` is 0x01. ``K`` and ``SAT`` are the values that the load used.

.. list-table::
   :header-rows: 1

   * - flag bit
     - name
     - set when, since the previous packet's statistics were cleared
   * - 0
     - ``STATS_EMPTY``
     - packet 0 only
   * - 1
     - reserved
     - never (zero)
   * - 2
     - ``SHORT_LINE``
     - a line closed on ``tlast`` before its width and was padded
   * - 3
     - ``LONG_LINE``
     - a line reached its width on a beat without ``tlast``
   * - 4
     - ``EARLY_SOF``
     - a ``tuser[0]`` arrived while a frame was open
   * - 5
     - ``DROPPED``
     - ``DROPPED`` is not zero
   * - 6
     - ``CONFIG_ERROR``
     - a configuration write was ignored
   * - 7
     - ``CONFIG_IN_FRAME``
     - a configuration beat arrived while a frame was open

Normal operation
================

After reset the block runs the reset load and sends packet 0 while it runs. ``pix_in_tready`` then rises as after any load. Video beats without ``tuser[0]`` are dropped until one with ``tuser[0]`` opens a frame. The frame then takes ``WIDTH / 2`` beats per line for ``HEIGHT`` lines. The SDR port carries the frame 7 cycles after the input, and with ``sdr_out_tready`` high the input accepts a video beat in every cycle of a frame, except the cycle after a configuration beat. After the frame's last beat ``pix_in_tready`` falls, the engine loads the curves for the next frame, and the metadata port sends the packet. ``pix_in_tready`` rises again once the load has ended and the packet's last word has been accepted.

The first edge at which ``pix_in_tready`` is high after a load is two edges after the latest of these: the last curve-table write, the edge that accepts the packet's last word, and, if the output buffer is full then, the SDR transfer that frees an entry. When the table write is the latest of the three, the bench takes the load time as that edge, less two, less the edge that accepted the frame's last beat.

Back-pressure
-------------

The output buffer holds 16 beats. A video beat, padded ones included, is admitted only with room for it in the buffer, so with ``sdr_out_tready`` low the input stops within a few beats and nothing is lost. ``meta_out_tready`` low delays the packet and the reopening of the input, never the load. However long the sink stalls, no frame can enter and no load can start before the packet's last word is accepted, so the parameters waiting in a packet are never replaced.

Malformed streams
=================

The block recovers from every malformed stream by the next start of frame, and reports each case in the next packet's flags. A padded beat has ``Y0 = Y1 = 64`` and ``Cb = Cr = 512``, passes through the whole pipeline and the statistics, and is sent on the SDR port like any other. While the block pads, ``pix_in_tready`` is low.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - short line: ``tlast`` before the line's last beat
     - The line closes after that beat and the rest is padded. ``SHORT_LINE``.
   * - long line: the line's last beat has no ``tlast``
     - The line closes at its width. Following video beats are dropped and counted up to and including the next one with ``tlast``. A ``tuser[0]`` among them is not dropped and acts as an early start of frame. On a frame's last line the frame closes at its width, and the beats that follow are handled as before a start of frame. ``LONG_LINE``, and ``DROPPED`` if any beat was dropped.
   * - missing start of frame
     - Video beats are dropped and counted until one with ``tuser[0]``. ``DROPPED``.
   * - early start of frame: ``tuser[0]`` while a frame is open
     - The frame closes. A partly received line is padded to its width, and if the frame then has an odd number of lines, one whole line of padding follows. The beat with ``tuser[0]`` waits in the input register through the load and opens the next frame. ``EARLY_SOF``.
   * - extra start of frame: ``tuser[0]`` on the first beat after a frame closed
     - Normal. A start of frame is only expected there.
   * - configuration beat in a frame
     - The register is written as usual and its value takes effect as in the table. The frame continues. ``CONFIG_IN_FRAME``.
   * - geometry out of range
     - The write is ignored and the old value stays. ``CONFIG_ERROR``.
   * - beat with both ``tuser`` bits
     - A configuration beat.

Reset
=====

``rst_n`` is sampled at the rising edge of ``clk``. It resets every register that holds control state, the configuration registers and the engine's history included, so the block comes out of any reset exactly as it does at power-up.

A pulse may be of any length from one edge up. Below, E0 is the first edge that samples ``rst_n`` low and EL the last, so that EL is E0 for a pulse of one edge. The units take the reset from a register one edge after the pin and act on it from E1 to EL+2, where the last of their reset registers is cleared. The block is out of reset from EL+2 on, and its state there is the same for every pulse length.

.. list-table::
   :header-rows: 1

   * - when
     - at the ports
   * - edge E0
     - A transfer offered at E0 completes as usual. The handshake flops take the pin itself, so ``pix_in_tready``, ``sdr_out_tvalid`` and ``meta_out_tvalid``, with every ``tuser`` and ``tlast`` output, are low from E0 on.
   * - edges E1 to EL+3
     - Every handshake output is low, so no transfer completes at any edge from E1 to EL+3. No output port loads a beat or word while its unit's reset register is set, so the first beat or word that the SDR or metadata port can offer is loaded at EL+3 at the earliest.
   * - first cycle after reset
     - ``pix_in_tready`` is low, so a beat offered then is not taken. It stays low through the reset load and packet 0.
   * - reset load
     - Packet 0 is sent while it runs. Its last curve-table write is at EL + 71 + 25N, where N is the number of entries in each curve table (17 as built).
   * - reset during a frame
     - The frame is abandoned. The SDR port stops, leaving its line without ``tlast``, and beats in the output buffer are discarded. The sink must resynchronize on the next ``tuser[0]``.
   * - reset during a load or a packet
     - The load is abandoned and the packet stops without ``tlast``. The next word with ``meta_out_tuser`` high starts packet 0, and the sink must discard the part it holds.

Reset in release 1.1
--------------------

A chip built on release 1.1 must hold ``rst_n`` low for at least three rising edges. Its port handshake flops take the reset one edge after it is sampled, so a transfer can still complete at E0 and E1, and the ports are low from E2 on. After a pulse of one edge, ``pix_in_tready`` can still be high in the first cycle after reset, and a beat taken then is lost. After a pulse of one edge in a packet, the metadata port can send one word of the abandoned packet after the reset. The rest of the table above holds for release 1.1 with pulses of three edges or more.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - both lanes in one histogram bin
     - The bin grows by two in that cycle.
   * - both pixels in one error band
     - Both errors are added in that cycle.
   * - SRAM read and write on one SRAM in one cycle, at an even-to-odd line boundary
     - The read goes first and the write follows in the next cycle from a holding register. Neither is lost.
   * - engine and metadata on the histogram and band read muxes
     - The engine reads first, from its scan to its trims. The metadata unit sends words 0 to 6 meanwhile, and reads the bins and bands once the engine has finished with them.
   * - configuration write during a load
     - Cannot happen: the input is held off during a load.
   * - metadata stall during a load
     - The load runs to its end. The input stays held off until the packet's last word has been accepted.
   * - output buffer full
     - The input is held off before the buffer can overflow.
