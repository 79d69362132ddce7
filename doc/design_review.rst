=============
Design review
=============

Before any design work, the plan was given with the requirements alone to reviewers who had no part in it. They worked concrete cases through it and reported only faults they could show. Each row below is one finding, with the fix that went into the plan and the test or run that covers it. Bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Framing did not recover. After a reset at line 500 of a 1080-line picture, every later frame closed at source line 499, so hold-offs fell in active video and statistics mixed two pictures. A short line or a lost start of frame shifted framing the same way.
     - serious
     - Beats are dropped until ``tuser[0]`` after reset and after each frame. A line closes on ``tlast`` or at its width, a frame at its line count or at an early ``tuser[0]``, each with a pad or truncate rule and a header flag.
     - bench runs ``reset_frame`` and ``malformed``
   * - 2
     - A synchronous reset did not reach registers behind a closed clock gate. From random or all-ones starts, the geometry and engine settings kept old values, and the frame-end compare went unknown in four-state simulation.
     - serious
     - Every gate whose registers have a reset value is also enabled by its unit's reset.
     - gate-level simulation from random and all-ones starts; four-state reset simulation
   * - 3
     - The first load after reset deadlocked or lost packet 0, because the load ended by sending its packet while ``meta_out_tvalid`` waited for the load to end.
     - serious
     - The reset load sends packet 0 with its statistics marked empty. Only ``pix_in_tready`` and ``sdr_out_tvalid`` wait for the load.
     - every bench run checks packet 0 and one packet per frame
   * - 4
     - Accumulators and smoothing history had no defined value after reset. From an all-ones start, bins wrapped, the maximum stuck at 1023 and frame 1's curves differed from the model. After a reset in mid-frame, partial counts added to the next frame's.
     - serious
     - The reset load clears every accumulator and sets the history to its reset values. The first frame after reset counts as a scene cut.
     - gate-level simulation from all ones; bench runs ``reset_frame`` and ``reset_load``
   * - 5
     - The engine missed 4,000 cycles at N = 65. Three tables need a division per entry, which is about 195 radix-2 divisions plus 260 writes, or roughly 4,900 cycles.
     - serious
     - The engine has a radix-4 divider and its schedule is fixed in the plan for N = 17, 33 and 65 (759, 1,319 and 2,439 cycles). The load ends with the last table write.
     - plan, engine schedule; bench figure ``param_load_cycles``
   * - 6
     - The decoder model did not invert chroma as a decoder does. It took the inverse factor from one line's luma, so a luma edge inside a line pair booked error in the wrong band.
     - serious
     - The decoder model is per pixel. Both pixels of an odd line get the 4:2:0 sample, each rebuilds it at its own SDR luma, and chroma error is taken on odd lines only.
     - model, and the bench's vertical-edge frame in run ``scene``
   * - 7
     - The line buffer lost a word at the even-to-odd boundary. With every word of a 2,048-pixel line in one SRAM, the even line's last write and the odd line's second read met in one cycle on its single port.
     - serious
     - Words are interleaved over the four SRAMs (SRAM ``k[1:0]``, address ``k[9:2]``). The read goes first and the write waits a cycle in a holding register.
     - bench run ``widths`` (word counts modulo 4 of 0 to 3, back to back) and ``fullline``
   * - 8
     - The input took a beat in the cycle in which its own reset acted, because the reset passed two registers before reaching the handshake.
     - minor
     - The handshake flops are reset from the top's reset register.
     - bench runs ``reset_frame`` and ``reset_load`` (beats offered in the first cycle of reset and after it)
   * - 9
     - Configuration beats took output credits that never came back, and the input locked after a few packets.
     - minor
     - Only video beats take credits.
     - bench run ``config`` (many configuration packets between frames)
   * - 10
     - A stalled metadata sink pushed the load past 4,000 cycles.
     - minor
     - The load ends at the last table write, whatever the metadata port does.
     - bench run ``backpressure``
   * - 11
     - Pixels per cycle could not reach 2.0 over a run that holds loads.
     - minor
     - The figure counts each frame from its first beat to its last, with a source that never idles inside a frame.
     - bench run ``workload``
   * - 12
     - The SRAM output is unknown whenever its enable is low, so a word read early was gone when it was used.
     - minor
     - Reads land in a holding register in the next cycle.
     - bench, and gate-level simulation with the kit's model
   * - 13
     - The outline used 5,500 um2 for the SRAMs, which take 5,618, and left out the scan flops' extra area.
     - minor
     - Both are in the outline derivation.
     - floorplan check at the first synthesis
   * - 14
     - South pins placed along the SRAM row would have no rows near them.
     - minor
     - The south pins sit east of the SRAM row.
     - floorplan check (pin sides)
   * - 15
     - Sign-off adds the SRAM power figure to the SRAM's own Liberty power, so each SRAM counts at 4 mW plus about 3 mW.
     - minor
     - Kept, since it is no easier than the requirement. The IR-drop notes give both parts.
     - sign-off power and IR-drop checks

Second review
=============

A second reading of the plan against the requirements raised two more cases. Each was turned into a bench check and run on the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - case
     - outcome
     - fix, or reason for none
     - covered by
   * - 16
     - A sink that stalls on the first parameter word for longer than a frame might let the input reopen, so that the next load overwrites parameters that are still waiting to be sent.
     - already handled
     - None. The input reopens only once the load has ended and the packet's last word has been accepted, and the engine leaves its last state only then. A copy of the RTL that reopened after the load failed the new checks at the first packet.
     - bench run ``meta_stall`` (the sink holds word 87 of every packet for 1,500 cycles while the next 64 x 2 frame waits), and a check in every run that ``pix_in_tready`` stays low while a packet is part sent
   * - 17
     - After a reset in mid-packet the sink could not find the next header, because the port had only ``tdata``, ``tlast``, ``tvalid`` and ``tready`` and no data value is reserved for word 0. A sink that is not reset joined the cut packet to packet 0 and found packets of 134 and 183 words in run ``reset_load``.
     - fixed
     - ``meta_out_tuser`` marks word 0 of every packet, and the sink starts a packet on it.
     - a sink in the bench that is never reset and parses every run's packets from ``tuser`` and ``tlast``; bench run ``reset_load`` (resets 40 words into packet 2 and in the reset load)

Review of the hold and clock-tree recovery plan
===============================================

The plan for release 1.1 was read against the records of release 1.0, looking for places where following it would break the block or its hand-off. Its cases are numbered on from the second review's.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - case
     - severity
     - fix in the plan
     - covered by
   * - 18
     - A hold floor of +5 ps after extraction is about what the chip's flat timing takes from a block. Route-4's least hold was 12.6 ps at FF in shift (9.8 ps in the hand-off read), and no floor was set at SS.
     - serious
     - Hold at least +8 ps at FF and at SS, in both modes, after extraction and before any ECO hold repair.
     - route-6: ECO session after extraction (+8.7 ps at FF, +17.2 ps at SS); sign-off run (+8.7 ps at FF and +17.3 ps at SS in both modes); final report (+8.3 ps at FF in ``shift``); hand-off check of the views (closest interface 6.8 ps of hold at FF in ``shift``, within its budget)
   * - 19
     - The hold margin is not idle. Route-1 ran with 10 ps and ended at +1.6 ps at FF, route-2 and route-4 ran with 20 ps and ended at +10.3 and +11.4 ps. About 9 ps is lost inside the stage, so a margin taken from the shifts between stages alone would land hold below zero and push repair into the ECO route, which cannot add wires cheaply (DRT-1231).
     - serious
     - Find where the 9 ps is lost and mend it there, set each stage's margin from the measured gap between the margin asked for and the extracted slack, and have the release ECO report no endpoint under its margin.
     - route-5 record (second hold round after legalization at both stages, gaps per corner); route-6 record (gap -9.1 ps at worst from global route to extraction, ECO line ``hold under 5 ps: 0`` at every corner)
   * - 20
     - Balancing the tree moves the clock that the chip is built against, that is the mean insertion delay (334.0 ps SS, 204.6 ps FF in route-4) and every port arc of the timing models.
     - serious
     - Mean insertion delay at SS grows by at most 20 ps. Port register skew is read at each tree build. The integration notes give the change of insertion delay and of the port arcs against 1.0.
     - integration notes, *Changes in release 1.1* (route-6: mean insertion delay +2.0 ps at SS, port arcs by ``make compare-models``); tree-stage report (``cts_tree ... port register skew``); sign-off run of route-6 (port register skew 39.5 ps)
   * - 21
     - The SRAM model asks 50 ps of hold on all 536 driven inputs at every corner, and the SRAMs are clocked later than the registers at FF, so a fixed share of the buffers is out of reach of any tree change, and a bare total of 1,500 could not be met. The kit's delay cells are barred by the platform's default don't-use list.
     - serious
     - Count the SRAM-input buffers separately and state the floor. The total target is at most 4,000 (route-2 needed 4,800 at the same margin). Decide on the delay cells from their delay per cell and per area and a pin-access trial.
     - route-5 record (``make hold-causes``, SRAM floor, delay-cell trial); route-6 record (1,961 hold buffers)

Review of the functional ECO plan (release 1.2)
===============================================

The plan for release 1.2, a functional ECO on release 1.1's routed database that makes a reset pulse of one edge safe, was read against the RTL, the bench, the own checks, the flow's ECO stages and the sign-off command's rules. Its cases are numbered on from the review above.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - case
     - severity
     - fix in the plan
     - covered by
   * - 22
     - A pulse of one edge breaks the output ports as well as the input. With ``rst_n`` low at E0 alone, ``meta_out_tvalid`` is released at E2 while the metadata unit's ``load`` still sees its state from before its reset acts, so a word of the abandoned packet is loaded at E2 and sent at E3. The SDR head beat loaded at E0 is sent at E1. Mending ``pix_in_tready`` alone leaves every one-edge run failing.
     - serious
     - Every handshake flop of the three ports, with the outputs' ``tuser`` and ``tlast``, is low from the first edge that samples ``rst_n`` low, and no output port loads while its unit's reset register is set. ``rst_n`` reaches those eight flops within the cycle, with a stated budget, buffering and placement.
     - ECO bench run ``reset_pulse`` (one-edge pulses in mid-frame, mid-load and mid-packet, a two-edge pulse); its failing lines on the 1.1 RTL (``make eco1-bench-on-1.1``); sign-off runs of ``hdrp_eco1`` in route-7 and route-8 (``slack`` passed on the new paths from ``rst_n``)
   * - 23
     - The new runs could not show the change on 1.1. After a two-edge pulse, 1.1 clears ``pix_in_tready`` at E1 and refuses a beat in the first cycle after reset, so that run passes on 1.1, and the bench's reset checks start at the third edge.
     - serious
     - The bench checks at every edge after one that samples ``rst_n`` low that every handshake is low, offers a transfer at every edge of each pulse, and the record quotes each check's failing line on the 1.1 RTL.
     - patched bench against the 1.1 RTL (``make eco1-bench-on-1.1``)
   * - 24
     - The patched bench would be refused. The command allows twelve runs and ``design.json`` has eleven, so four new runs would fail ``design`` for the ECO and every CI landing. Cases made only in a copy under ``build/`` are not where the bench opens them (``tests/cases/NAME`` from the project root).
     - serious
     - One new run holds the one-edge pulses in mid-frame, mid-load and mid-packet and the two-edge pulse, and its case folder is ``tests/cases/reset_pulse``.
     - ``design`` and ``bench`` of ``hdrp_eco1`` in CI
   * - 25
     - The +8 ps hold goal could not be met. The 1.1 ECO repairs to its 5 ps margin, the new paths start at ports with a minimum input delay of 0, route-6 lost up to 9.6 ps on port endpoints from estimate to extraction, and the untouched worst endpoint is at +8.7 ps while the router moves neighbours.
     - serious
     - New and rerouted endpoints are repaired to +8 ps plus the measured loss. After extraction one hold round takes any endpoint under +8 ps, and its buffers are counted.
     - route-7 record (repair to 18 ps on the patch's paths; after extraction no endpoint under 8 ps, 0 buffers); sign-off runs of ``hdrp_eco1`` in route-7 and route-8 (hold +8.7 ps at FF)
   * - 26
     - The four-state reset check cannot run a one-edge pulse. It refuses pulses under three edges, checks only from the third edge and reads the synthesis netlist, so it fails or looks at the wrong design.
     - serious
     - The pulse length becomes a setting, the check starts at the edge after the pulse, and it runs on the ECO's final netlist as well as on 1.1's.
     - four-state reset check with ``--after-pulse`` on the ECO's final netlist (``make eco1-checks``, route-7 and route-8), and its self-test on 1.1's final netlist
   * - 27
     - Every site of the final database is filled, so with every start cell locked a new cell has no room.
     - minor
     - Fill is taken out before the ECO places, and the route trial starts from the same filled database.
     - route-7 record (336,581 fill cells removed, no start cell moved)
   * - 28
     - ``make check-floorplan`` reads only the floorplan and placed databases, so it would not see the ECO's layout.
     - minor
     - The floorplan check runs with ``--placed`` on the ECO's final database.
     - floorplan check on the ECO database (``make eco1-checks``, route-7 and route-8)
   * - 29
     - The plan credited the nine pins over slew after a full reroute to 1.1. They came from the control run of route-5's flow at a 15% slew margin, and route-5's one ECO buffer has no counterpart in 1.1's database.
     - minor
     - Citation corrected, and the route trial uses a few dozen hold buffers on 1.1's database.
     - route-7 record (trial of 40 hold buffers in the histogram fence)

Three further points were not shown, and went into the plan as cautions: a resized start cell could move and fail ``[frozen] placement``, so a start cell is resized only where it stands; a change in a clock gate's enable cone must be found as a register's is; and the new long nets need antenna repair.

Review of the 1.25 GHz grade plan (release 1.3)
===============================================

The plan for release 1.3, a 1.25 GHz grade of release 1.2 in 1.1's outline and pins, was read for faults before work on it began, against the floorplan check, the ECO's margins, sign-off's port budgets and the flow's use of SLVT. Its cases are numbered on from the review above.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - case
     - severity
     - fix in the plan
     - covered by
   * - 30
     - The floorplan check's 52% ± 1% rule would fail the grade's larger netlist in the fixed outline.
     - serious
     - The grade's floorplan check holds the die and core to release 1.1's floorplan exactly and the final database to a utilization ceiling of 58% in place of the 52% rule. ``[frozen]`` keeps ports, pins, pin order and outline against release 1.2's final database.
     - ``make grade-checks`` in route-9 and route-10 (floorplan check passed, and failed on both planted faults); sign-off ``frozen`` of ``hdrp_1250`` in route-9 and route-10
   * - 31
     - The +8 ps hold goal would be checked after an ECO that repairs hold only under 5 ps and then swaps cells to SLVT.
     - serious
     - The grade's timing ECO repairs hold to 12 ps, then the ECO's route is extracted, one hold round takes every endpoint under 8 ps, and a second route follows.
     - route-9 record (after extraction no endpoint under 8 ps, 0 buffers); sign-off hold in route-9 and route-10 (+10.3 ps at FF, +19.3 ps at SS)
   * - 32
     - The port budgets inside the block were overstated. The port paths and ``rst_n`` lose the whole 88 ps.
     - serious
     - The plan's budgets count from the grade's tree at placement, with the spread of 52 ps, the 46 ps driver, uncertainty and setup taken off, and the trial's path table includes the ports.
     - the trial's table of the 200 worst endpoints (``make grade-worst-paths``); sign-off ``slack`` at 800 ps in route-9 and route-10
   * - 33
     - The bench would run at 888 ps, so power and IR drop would rest on activity about 11% too low.
     - minor
     - The grade has its own design file, written by make with ``period_ns`` and ``target_ns`` at 0.800.
     - ``design`` of ``hdrp_1250`` in CI; power (45.3 mW) and IR drop (1.01%) at 1.25 GHz in the sign-off of route-9 and route-10
   * - 34
     - The ECO route's memory fix came after the step that needs it.
     - minor
     - The fix and its measured peak come before the grade's first ECO route.
     - route-9 record (36.3 GB on 1.2's ECO route and 38.5 GB on the grade's, against 47.3 GB); route-10 record (the release run peaked at 41.6 GB of machine memory with the two detailed routes side by side, and at 39.3 GB during the grade's ECO route alone)
   * - 35
     - The flow uses SLVT before ``repair_timing``, so "SLVT last" was not what it does.
     - minor
     - The plan states that SLVT is allowed from the tree stage's repair on, and the run record counts SLVT by stage.
     - SLVT by stage in the route-9 record and the ``SLVT_STAGES`` setting (route-10 record); the Vt check in route-9 and route-10 (2.1%)
