==========================
Jatropha-TTE specification
==========================

Jatropha-TTE is the timing-recovery and start-up training engine of a four-pair PAM-16 extender receiver. It takes four lanes of 8-bit ADC samples, each on its own recovered lane clock, into one 125 MHz core clock. In the core it recovers symbol timing and equalizes each lane, trains the link with the far-end transmitter over the back channel, and delivers four aligned lanes of equalized values and decisions to the data-mode decoder. Each pair runs at 100 MBd, so the block sustains four times 100 MSym/s.

The block is hardened as one flat level, ``tte``, in IHP SG13G2. It contains about 66,000 logic cells and six SRAM macros, and the top module is also named ``tte``. The size is derived under Size and FFE length below.

Context
=======

The block has a neighbour on each side. Ports and their budgets, registers, transfers and the outcome of every reset as seen at the ports are specified in the chapter Interface.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Side
     - Neighbour
     - Interface
   * - west
     - AFE with four ADCs and phase rotators
     - Per lane, an 8-bit sample on the lane clock in and a 6-bit rotator code on the core clock out.
   * - east
     - data-mode decoder
     - A 12-bit equalized value and a 4-bit decision per lane with one common valid. The decoder has no back-pressure.
   * - north
     - upstream back channel
     - A 32-bit valid/ready message stream in each direction on the core clock.
   * - south
     - chip housekeeping and test
     - The register port (12-bit word address, 32-bit data) on the register clock, the scan ports and ``test_mode``.
   * - southwest corner
     - receive PLL
     - The core clock enters beside the 200 x 200 um keep-out of the PLL.

Units
=====

The hierarchy below is fixed because the flow and the constraints find objects by instance name. Lane copies are the generate blocks ``g_lane[0]`` to ``g_lane[3]``. The cell counts are the planning estimates per copy, and the measured size is given under Size and FFE length.

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 8 10 10

   * - Function
     - Module
     - Instance
     - Copies
     - Domain
     - Cells
   * - core reset synchronizer
     - ``tte_reset_sync``
     - ``u_core_reset``
     - 1
     - core
     -
   * - register reset synchronizer
     - ``tte_reset_sync``
     - ``u_reg_reset``
     - 1
     - register
     -
   * - lane capture, buffer write side
     - ``tte_lane_capture``
     - ``g_lane[N].u_capture``
     - 4
     - lane N
     - 500
   * - buffer read side
     - ``tte_ebuf_read``
     - ``g_lane[N].u_ebuf``
     - 4
     - core
     - 300
   * - interpolator (4 taps)
     - ``tte_interp``
     - ``g_lane[N].u_lane.u_interp``
     - 4
     - core
     - 1,800
   * - FFE with sign-sign LMS
     - ``tte_ffe``
     - ``g_lane[N].u_lane.u_ffe``
     - 4
     - core
     - 2,200 at 4 taps
   * - DFE (8 taps), slicer and error
     - ``tte_dfe``
     - ``g_lane[N].u_lane.u_dfe``
     - 4
     - core
     - 1,700
   * - Mueller-Muller detector, PI filter, NCO
     - ``tte_ted``, ``tte_loop_filter``, ``tte_nco``
     - ``g_lane[N].u_lane.u_ted``, ``.u_loop_filter``, ``.u_nco``
     - 4
     - core
     - 700
   * - window writer and reader
     - ``tte_window``
     - ``g_lane[N].u_window``
     - 4
     - core
     - 300
   * - deskew and east output
     - ``tte_deskew``
     - ``u_deskew``
     - 1
     - core
     - 300
   * - PRBS correlator
     - ``tte_correlator``
     - ``u_correlator``
     - 1
     - core
     - 900
   * - training sequencer
     - ``tte_sequencer``
     - ``u_sequencer``
     - 1
     - core
     - 600
   * - tap transfer and back channel
     - ``tte_tap_transfer``, ``tte_crc16``
     - ``u_tap_transfer``, ``u_tap_transfer.u_crc``
     - 1
     - core
     - 900
   * - snapshot store and restore
     - ``tte_snapshot``
     - ``u_snapshot``
     - 1
     - core
     - 300
   * - register file
     - ``tte_regs``
     - ``u_regs``
     - 1
     - core
     - 1,300
   * - register bridge
     - ``tte_reg_bridge``
     - ``u_reg_bridge``
     - 1
     - register and core
     - 500
   * - wrappers
     - ``tte_sync``, ``tte_reset_sync``, ``tte_clock_gate``, ``tte_sram_2p512x32``, ``tte_sram_1p256x32``
     -
     -
     -
     - 200

The per-lane core datapath (interpolator to NCO) is grouped in ``tte_lane``. Every SRAM, clock gate and synchronizer of the design is an instance of one of the wrappers.

Size and FFE length
-------------------

The FFE length, parameter ``FFE_TAPS`` of ``tte`` with a range of 3 to 6, is the sizing parameter of the block. The plan costed one tap at about 550 cells a lane, or about 2,200 cells for the block, and put the total at 35,000 cells at four taps with about 5,000 flip-flops, of which about 1,200 are in the lane domains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``FFE_TAPS``
     - 3
     - 4
     - 5
     - 6
   * - planned cells
     - 32,800
     - 35,000
     - 37,200
     - 39,400

Cells are counted at the first synthesis, and ``FFE_TAPS`` is then set to the value whose count comes nearest 35,000. The first synthesis was made at four and at three taps in run r1, with the flow's own synthesis script. Logic cells are counted without ABC's buffers, which the floorplan removes, and without tie cells. The area of the three-tap design after scan replacement comes from run ci1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned
     - First synthesis
   * - ``FFE_TAPS``
     - 4
     - 3 (4 also measured)
   * - logic cells
     - 35,000
     - 66,332 (70,409 at four taps)
   * - flip-flops
     - 5,000
     - 6,766 (6,978 at four taps)
   * - clock gates
     -
     - 256 (259 at four taps)
   * - cell area after scan replacement
     - 692,500 um2
     - 999,647 um2 (1,050,641 um2 at four taps)

The block is about 1.9 times the planned size. The cause is the lane datapath (``tte_lane``), which measures about 14,000 cells a lane against the 6,400 planned, and in which one FFE tap costs about 1,000 cells a lane instead of 550. In run r1, at four taps, the lane held about 4,500 cells of DFE, 4,400 of FFE, 2,300 of interpolator and 2,100 of detector, loop filter and NCO, and the chapter Lane datapath gives the lane's size at each FFE length under Logic timing and size. No value in the range of ``FFE_TAPS`` comes near 35,000, so ``FFE_TAPS`` is set to 3, the value nearest the plan. The equalizer works at three taps. In the closed-loop model it makes no error in 40,000 precoded data symbols on any of twelve lanes, with a worst residual of 11 LSB against the 16 LSB at which a decision fails (chapter Lane datapath, Margin in data mode). The outline is derived from the measured area, as described under Floorplan.

Memories
========

Each memory is an SRAM macro of the PDK behind a wrapper. The wrapper ties the BIST inputs inactive, the byte masks to all ones and ``A_DLY`` and ``B_DLY`` to 1. It registers the read data in a flop that is placed at the macro's pin edge with no logic between, and the data is valid two cycles after the read cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Macro instance
     - Macro
     - Size (um)
     - Use
   * - ``g_lane[N].u_window.u_sram.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 512-symbol training window of lane N (port A writes, port B reads)
   * - ``u_snapshot.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - coefficient snapshots, 8 slots of 32 words
   * - ``u_tap_transfer.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - outgoing messages, kept for resend

A window word holds the raw sample (8 bits), the equalized value (12), the decision index (4) and the phase (8) of one symbol.

SRAM read margin
----------------

The read path of the two-port macro is the tightest register-to-register path of the block. The slow Liberty of the macro (1.08 V, 125 C) gives a clock-to-output delay on ``B_DOUT`` of 6.56 ns at the smallest clock slew and load, and 6.61 ns at 0.1 ns of clock slew and 5 fF, which is the load of the read register with its short wire. The read register (``sg13g2_sdfrbpq_1`` after scan replacement) needs about 0.35 ns of setup at the same corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - clock period
     - 8.00
   * - setup uncertainty
     - -0.25
   * - register setup
     - -0.35
   * - clock to output with the 5% late derate (6.61 x 1.05)
     - -6.94
   * - margin with a balanced clock
     - 0.46
   * - macro clock taken 0.30 ns early
     - +0.30
   * - margin with useful skew
     - 0.76

The margin of 0.46 ns must also cover the wire from the pin to the register and the derate on the part of the clock path that the macro and the register do not share, which costs 0.05 ns for each nanosecond of unshared branch. The macro clocks are therefore taken early on the tree. The macro's inputs can afford this, because their setup requirement at the slow corner is negative (about -0.6 ns on address and data) and an early macro clock also eases their hold requirement of about 0.85 ns. The one-port macro's clock-to-output delay is 5.13 ns at the slow corner, so its read path keeps about 2.0 ns of margin without useful skew.

The trial clock tree of run r2 hangs the ten macro clock pins on tree buffers that lead the core register mean by 0.94 to 1.25 ns. The window read paths then have 0.88 to 1.26 ns of slack and the two one-port memories 2.25 and 2.41 ns, with placement parasitics and no routing. That lead breaks the core skew target over every leaf sink, so a leg of delay cells beside each macro now brings its clock pins to at most 0.2 ns ahead on placement estimates (Clock trees, Core clock). On the routed tree of run clean6 they lead by 0.10 to 0.36 ns, and the window read paths have 0.288 to 0.516 ns of slack and the one-port memories 1.157 and 1.472 ns at the slow corner.

If routed timing at the slow corner still fails the two-port read path, the window read becomes a two-cycle path. The window then starts a read at most every other cycle and uses the read register one cycle later, so the read latency becomes three cycles. The macro holds its output between reads, so the register is correct in the second cycle after the read. The path from the macro's ``B_CLK`` to the read register then carries a multicycle exception of 2 for setup and 1 for hold, and an assertion in ``tte_sram_2p512x32`` checks that a read never follows a read in the next cycle. Window reads are not throughput critical, so only the correlation time grows.

Clocks
======

The block has six clocks, one per clock port, and they are mutually asynchronous in both modes. There are no generated or divided clocks, and each SDC clock has the name of its port.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 22 32

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Uncertainty (setup / hold)
     - Source
   * - ``clk_core``
     - 8.000 ns
     - 40 ns
     - 0.25 / 0.05 ns
     - receive PLL, enters at the southwest corner
   * - ``clk_lane0`` to ``clk_lane3``
     - 9.998 ns (100 MHz + 200 ppm)
     - 40 ns
     - 0.30 / 0.05 ns
     - AFE phase rotator of each lane
   * - ``clk_reg``
     - 20.0 ns
     - 40 ns
     - 0.60 / 0.05 ns
     - housekeeping clock

The core clock is 5/4 of the symbol rate. The 25% of headroom keeps every buffer drained with a lane clock at +200 ppm, since the common read strobe is then needed in at most 80.02% of core cycles.

Every crossing between clocks and every asynchronous input is bounded with ``set_max_delay -ignore_clock_latency`` and cut for hold with ``set_false_path -hold``. The longest bound is 6.0 ns. Clock groups are not used, so an unintended crossing shows up as a timing failure. The crossings are the eight Gray pointer buses, the buffer words qualified by the write pointers, the overflow flags and their clear, the lane resets seen by the core, and the request, acknowledge and reset state of the register bridge.

A rotator step moves a lane clock edge by 1/64 UI (156 ps). A step of -1 therefore shortens one lane cycle to 9.842 ns. The lane domain holds only the capture registers, the buffer storage and write pointer, and the lane's synchronizers, and its longest internal path is a few gates. The sample input path has 9.842 - 4.0 - 0.30 = 5.54 ns, less the register setup, for the wire from the pin to a capture register that sits beside the pin. Both keep several nanoseconds of slack, so the shortened cycle needs no constraint of its own.

Resets
======

Each domain has its own active-low reset port. A reset is asserted asynchronously and released through a two-stage synchronizer of its own domain (``tte_reset_sync``). In ``test_mode`` the synchronizer passes the raw port through so that scan controls every flop.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Domain
     - Effect when asserted alone
   * - ``rst_core_n``
     - core
     - Clears all core state. ``CONTROL.enable`` resets to 0, so the link stays idle until the host enables it. Every lane side holds its write pointer at zero until it sees the core out of reset.
   * - ``rst_laneN_n``
     - lane N
     - Lane N is down and its buffer read side is held at zero. If the link is training or in data mode, ``dec_valid`` drops and the link returns to the start of training.
   * - ``rst_reg_n``
     - register
     - Drops a pending register request. Core registers keep their values.

No port accepts a transfer while the logic behind it is in reset. The exact port behaviour of each reset, at every phase of a register transfer and of a message, is specified in the chapter Interface.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - every clock port at 25 MHz

Both modes hold ``scan_en`` and ``test_mode`` by case analysis. The flow's own constraints leave them free, so that functional and shift paths are repaired in one session.

Targets
=======

The limits below are the specification's. Timing limits apply at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - core clock skew: spread of the clock's arrival over every leaf sink of ``clk_core``, register clock pins and SRAM clock pins (clock-gate clock pins are not leaf sinks)
     - 0.6 ns
   * - lane clock skew, each lane domain, over every leaf sink
     - 0.5 ns
   * - insertion delay, core and each lane
     - 2.7 ns
   * - Gray pointer bus, bit-to-bit arrival spread
     - 1.0 ns, each bus at both corners
   * - Gray pointer bus, launch to capture
     - 6.0 ns, each bus at both corners
   * - static IR drop
     - 3% of the supply on each rail
   * - starting utilization, cells after scan replacement plus macros
     - 53%
   * - sustained throughput on the east port, lane clocks at 10.0 ns
     - 399.8 MSym/s over the four lanes
   * - timing loop, buffer output to updated interpolator phase
     - 12 core cycles

On the routed tree of run clean6 (slow corner, extracted, with derates) the core clock skew is 0.350 ns over the registers and 0.523 ns over every leaf sink, SRAM clock pins included, which their clock legs leave 0.10 to 0.36 ns ahead of the register mean (Clock trees). The fast corner gives 0.176 ns and 0.276 ns.

A pointer changes at most once per cycle of its source clock, and the shortest source cycle is 8.0 ns. A spread of at most 1.0 ns means that a synchronizer never sees two changes of one pointer at once, so the synchronized value is always the old or the new pointer. The 6.0 ns bound keeps the pointer latency within the synchronizer allowance of the buffer depth.

Elastic buffers and deskew
==========================

Each lane has an elastic buffer of 32 entries of 8 bits with 6-bit Gray pointers synchronized in two stages each way. All four buffers are read on one common strobe, raised when every buffer holds data, and the strobe is high about 4 cycles in 5 in steady state. Deskew withholds the strobe from an early lane, so the buffer also stores the line skew. Before the lanes lock, the fastest lane gains up to 400 ppm of entries on the slowest, and the sequencer re-centres every buffer to its minimum fill before the window capture. The deskew range is then 0 to 20 strobes, which is 16 symbols of line skew and 4 of tolerance, and a larger result restarts training. The depth of 32 entries covers the deskew, the synchronizer latency and a margin. The training frame period is at least 41 symbols, so that every offset from -20 to +20 stays distinct after the frame-start positions are wrapped into [-P/2, P/2). The chapter Elastic buffers, deskew and training windows derives the depth and specifies the pointers, flush, re-centring and the crossing of the buffer words.

Timing loop
===========

The timing loop runs from the buffer output through the interpolator, the FFE, the DFE and slicer, the slicer error, the detector, the PI filter and the NCO back to the interpolator phase. It is bounded at 12 core cycles, because a longer loop loses lock against the adaptation of the equalizer.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Planned
     - Built
   * - interpolator
     - 3
     - 3
   * - FFE
     - 2
     - 2
   * - DFE tap 1 and slicer
     - 1
     - 1
   * - slicer error
     - (in the slicer stage)
     - 1
   * - detector
     - 1
     - 1
   * - PI filter
     - 2
     - 2
   * - NCO
     - 1
     - 1
   * - loop latency, core cycles
     - 10
     - 11

The slicer error has a stage of its own, so that the saturation of the error does not sit behind the decision in the one-cycle loop of the first DFE tap. This costs one of the two cycles of reserve, and one remains. Pipeline registers in the loop load every cycle and carry a valid bit, and only state registers advance on valid, so the latency stays at exactly 11 cycles under the 4-in-5 strobe and during deskew withholding. Assertions in ``tte_lane`` check the exact latency, from the 11th core cycle after a reset ends, and the bound of 12.

The interpolator covers +/-0.5 UI and closes the whole proportional path. The rotator code on ``afe_rotN`` moves one step of 1/64 UI at a time, with at least ``ROTATOR.rot_rate`` valid symbols between two steps and none while the previous step is pending, and is driven from the interpolator phase. It steps where the phase reaches +3/256 UI or -3/256 UI, in the direction that brings the phase back towards zero. The integrator ramps the phase at the lane's frequency offset, so the frequency reaches the rotator through that ramp and needs no path of its own. The plan drove the rotator only from the integrator, which leaves the phase wherever acquisition put it. The 4-tap interpolator works on baud-rate samples of a signal with 50% excess bandwidth and is an accurate fractional delay only near phase 0, so a phase held away from zero costs PAM-16 training and the data-mode margin. The phase runs on past +/-3/256 UI while a step is pending (the chapter Lane datapath, Rotator hand-over, gives the range that ``LANE_STATUS`` shows in data mode) and stays far from the +/-0.5 UI wrap, which would slip a symbol.

Each step is taken out of the interpolator phase when the first sample at the new code leaves the buffer, so the rotator path lies outside the loop. The stage contents, the first DFE tap and the rotator rule are specified in the chapter Lane datapath.

Floorplan
=========

Die size
--------

Utilization is the standard-cell area after scan replacement and before placement repair, plus the macro area, over the core less the keep-out. The figures below are the planning estimate. The floorplan script derives the outline again from the measured area of every run, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - 5,000 scan flip-flops at 63.5 um2
     - 317,500
   * - 30,000 other cells at about 12.5 um2
     - 375,000
   * - four two-port macros, 685.49 x 219.77 um
     - 602,600
   * - two one-port macros, 416.64 x 118.78 um
     - 99,000
   * - total
     - 1,394,100
   * - core less keep-out needed at 53%
     - 2,630,400

The core margin is 10.08 um (21 sites) at the west and east edges and 11.34 um (3 rows) at the south and north edges. The floorplan script solves for the 3:2 die whose core less keep-out gives 53% and rounds it up to whole rows and sites. With the planning figures that is a die of 2,029.92 x 1,353.24 um and a core of 2,009.76 x 1,330.56 um (2,674,100 um2). The keep-out takes 189.92 x 188.66 um of the core, which leaves 2,638,300 um2 and a utilization of 52.8%.

The measured area gives a larger die. The RTL at freeze, with ``FFE_TAPS`` = 3, synthesizes to 922,769 um2 of cells, scan replacement adds 105,438 um2, and the macros take 701,578 um2. The floorplan script then gives the outline below (runs route1 and route2), which is the one to be fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - die
     - (0, 0) to (2,256.96, 1,504.44) um, 3,395,461 um2
   * - core
     - (10.08, 11.34) to (2,246.88, 1,493.10) um, 3,314,401 um2
   * - keep-out
     - (0, 0) to (200, 200) um, every layer
   * - utilization after scan replacement, core less keep-out
     - 53.0% by construction, 52.8% as placed

Run ci1, on an earlier RTL with 999,647 um2 after scan replacement, gave 2,234.40 x 1,489.32 um, and run r1, at four taps, 2,268.48 x 1,512.00 um. The figures below were derived on the die of run ci1, which is 1% smaller each way.

Macro rows
----------

The two-port macros form a row along each long edge with their pins facing the core. Signals can cross a macro only on Metal5, because the macros block Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 42 12 46

   * - Macro instance
     - Orientation
     - Position
   * - ``g_lane[0].u_window.u_sram.u_macro``
     - R0
     - north row, west of the channel
   * - ``g_lane[1].u_window.u_sram.u_macro``
     - R0
     - north row, east of the channel
   * - ``g_lane[3].u_window.u_sram.u_macro``
     - MX
     - south row, 60 um east of the keep-out
   * - ``g_lane[2].u_window.u_sram.u_macro``
     - MX
     - south row, 60 um east of the lane 3 macro
   * - ``u_snapshot.u_sram.u_macro``
     - MX
     - east centre, upper, pins north, 150 um from the east edge of the core
   * - ``u_tap_transfer.u_sram.u_macro``
     - R0
     - east centre, lower, pins south, back to back with the snapshot macro

The north row is 685.49 + 150 + 685.49 = 1,521 um long. With the 150 um channel for the back channel centred on the die, 357 um of the north edge remain beyond each macro. The west end holds the lane 0 cluster, and the east end is the northeast corner.

The south row starts at the keep-out and runs 200 + 60 + 685.49 + 60 + 685.49 = 1,691 um from the west edge. That leaves 543 um at the southeast corner, free of macros, for the south pins. The 60 um gap between the keep-out and the lane 3 macro carries the core clock entry.

Between the rows 1,489.32 - 22.68 - 2 x 219.77 = 1,027 um remain for the four lane bands and the east logic. The one-port macros stack to 242.6 um in the east centre, 5.04 um apart.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Contents
     - Pins
   * - west
     - The four lane groups, lane 0 highest and lane 3 just above the keep-out. Each group has its clock pin in the middle of its samples, with its rotator code and its reset.
     - 64
   * - east
     - ``dec_`` pins, centred, in lane order.
     - 65
   * - north
     - ``bc_`` pins in the 150 um channel between the north macros.
     - 68
   * - south
     - ``clk_core`` and ``rst_core_n`` beside the keep-out. ``reg_``, ``clk_reg``, ``rst_reg_n``, ``scan_`` and ``test_mode`` in the segment east of the south row.
     - 2 + 115

The keep-out takes 200 um of the 1,489 um west edge, and the north macro row with its halo takes another 241 um at the top. The remaining 1,048 um hold the 64 lane pins in four bands of 262 um, one a lane.

Placement
---------

Each lane's capture registers, buffer (both sides) and reset synchronizers form one compact cluster beside that lane's pins, so that its Gray pointer buses are under 100 um long. The four lane datapaths run in four bands between the macro rows in lane order. The correlator, sequencer, register file and east output register are placed in the east half. The tap-transfer logic sits below the north channel next to the ``bc_`` pins, and the register side of the bridge sits beside the south pins. Placement regions are used where the placer does not keep these clusters.

Clock trees
===========

Core clock
----------

The core clock enters at the south edge in the gap beside the keep-out. A trunk of three ``sg13g2_buf_16`` stages, 600 um apart, carries it north to just above the halo of the south macro row, east along that row and north to the centre of the core clock sinks, where the tree starts at the net ``clk_core_tap``. The trunk nets are routed on Metal4 and Metal5 with double width and double spacing, and the tree builder leaves them alone. The ten SRAM clock pins are taken off the tree and hung on the trunk or tree buffer that leads the register mean by 1.0 to 1.6 ns. Beside each macro a leg of one ``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2`` stages, added one at a time, then brings its clock pins to between 0 and 0.2 ns ahead of the register mean on placement estimates. The read paths keep a little useful skew, and the core clock keeps its skew target over every leaf sink, SRAM clock pins included.

The insertion budget is the tightest clock target. With the ``bc_`` registers at the north centre and the ``dec_`` registers at the east centre, the farthest core register was planned at about 2.4 mm of routing from the pin, while a register in the northeast corner would be 3.1 mm away. The planning rate for a buffered trunk at the slow corner with derates is about 0.5 ns a millimetre, so the route costs about 1.2 ns at 2.4 mm and 1.55 ns at 3.1 mm. That leaves 1.5 ns and 1.15 ns of the 2.7 ns for the branches and leaf buffers, and the second is too little to rely on without a measurement. Insertion is therefore measured with derates at the slow corner on a trial tree (``scripts/clock_latency.tcl``, at both corners).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, core clock
     - Insertion (ns)
     - Skew (ns)
   * - r1, tree from the pin, platform clock wire estimate
     - 3.220
     - 0.543
   * - r1, same tree, Metal4 and Metal5 clock wire estimate
     - 2.659
     - 0.500
   * - r2, trunk, slow corner
     - 2.861
     - 0.490
   * - r2, trunk, fast corner
     - 1.336
     - 0.240
   * - r3, trunk, gates at the centre of their sinks, slow corner
     - 2.531
     - 0.331
   * - r3, same, fast corner
     - 1.176
     - 0.128

The r1 rows are the four-tap die and the r2 and r3 rows the three-tap die, all on placement parasitics without routing. Every lane tree stays at or below 1.32 ns of insertion and 0.40 ns of skew in every run. The latest registers of run r1 lay south of the die centre behind a clock gate, not in the northeast corner, so a placement blockage there would not help. In run r2 the excess came from the delay buffers that the tree builder adds to balance the clock gates against the registers, because each gate sat up to 460 um from the root of its own subtree. Each clock gate is therefore moved to the centre of its sinks before the tree is built, and tree buffers are spaced 400 um apart. Run r3 meets the core targets with 0.17 ns of insertion margin. Run r7 adds setup and hold repair after the tree (2.503 ns and 0.333 ns, setup +0.054 ns, hold +0.100 ns) and global routing without overflow, where clk_core misses setup by 0.069 ns on five endpoints. These figures come from a tree before detailed routing, so the routed tree is measured again.

Lane and register clocks
------------------------

Each lane tree serves only its cluster. The lane clock pin is in the middle of its group, so the tree is short. The register clock tree serves only the register side of the bridge, which is placed beside the south pins.

Clock gates
-----------

Clock gates are ``sg13g2_slgcp_1`` cells behind ``tte_clock_gate``, and their test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Gated registers
     - Enable
   * - LMS tap registers of each lane
     - a clear, a coefficient write or a tap update
   * - correlator
     - a pass, the frame checks, or a pulse output to be cleared

Synthesis also gates every enabled group of at least eight flip-flops with the same cell, and joins its test enable to ``scan_en``.

Power grid
==========

The core grid has three layers. The Metal1 rails of the cell rows carry the cells. Metal5 horizontal straps, 1.6 um wide, lie centred over rails of their own net, VDD over the rail one row up and VSS over the rail six rows up, and the pair repeats every ten rows (37.8 um). TopMetal1 vertical straps, 2.2 um wide at a 75.6 um pitch, are the block's supply pins, so that the chip joins them from TopMetal2. A rail under a Metal5 strap is joined to it by via stacks of at most four columns, repeated under every TopMetal1 strap that crosses the pair. An unlimited connection would draw one via array along the whole rail and block Metal2 to Metal4 there. The other rails reach TopMetal1 through stacks of their own. Each SRAM has its supply pins on Metal4, and a macro grid of Metal5 straps, 2.0 um wide at a 20.16 um pitch, crosses them and joins the TopMetal1 straps. Nothing of the block is on TopMetal2, and the keep-out has no grid.

Signals route on Metal1 to Metal5. Static IR drop is held to the target with the supply applied at the TopMetal1 pins, which is the block's share of the chip's budget. No cell is more than 37.8 um of rail from a stack, and at an estimated 100 mW the drop along a rail and its stack is below 1 mV, against 36 mV for 3% of 1.2 V. On the routed database sign-off measures 84.0 mW on the workload run and a static drop of 1.8 mV (0.15%) on the worse rail (run signoff4). The memories' power rests on their typical Liberty views and is an estimate.

Scan
====

The block has 16 scan chains, and no chain crosses a clock domain, so no lock-up latches are needed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Domain
     - Clock
   * - 0 to 10
     - core
     - ``clk_core``
   * - 11 to 14
     - lanes 0 to 3
     - ``clk_lane0`` to ``clk_lane3``
   * - 15
     - register
     - ``clk_reg``

Flip-flops are replaced by scan flip-flops after the floorplan and before the power grid is built, because the replacement stops on this PDK once a grid exists. Until the chains are stitched, each scan input takes its own flop's output, so that no input floats and the shift paths are timed from the start. The chains are stitched by location after placement (``flow/scan_stitch.tcl``). Each flop's clock pin is traced to its port, the core flops are cut into 11 strips of equal count from west to east for chains 0 to 10, lanes 0 to 3 take chains 11 to 14 and the register domain chain 15, and each chain runs out along one half of its strip and back along the other. No chain ends on the first stage of a synchronizer. ``tests/scan/run.sh`` shifts a pattern through every chain of the stitched netlist with each clock at 25 MHz (run scan1: 7,264 flops in 16 chains, every pattern intact). The trial clock tree is still built on the placement before stitching. In ``shift`` every reset synchronizer passes its raw port through and every clock gate is open. The scan ports are declared in the RTL with ``scan_out`` tied low until insertion.
