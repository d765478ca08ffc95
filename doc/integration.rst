=================
Integration notes
=================

Jatropha-TTE is delivered as one hard macro, ``tte``, for the receiver chip in IHP SG13G2. The outline is a 3:2 rectangle derived from the measured cell area, a die of 2,256.96 x 1,504.44 um with its core from (10.08, 11.34) to (2,246.88, 1,493.10) um (runs route1 to route3). It is fixed at RTL freeze, and the outline in the delivered LEF is the one that counts.

Placement in the chip
=====================

The block is placed with the AFE to its west and the data-mode decoder to its east. The upstream back channel connects at the centre of the north edge, and the register port, the register clock and the scan ports at the east end of the south edge. The receive PLL sits in the 200 x 200 um keep-out at the southwest corner of the block. The block has nothing in the keep-out on any layer, so the chip may place the PLL and route over it freely.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Neighbour
     - Pins
   * - west
     - AFE
     - ``clk_laneN``, ``rst_laneN_n``, ``afe_sampleN``, ``afe_rotN`` in four groups, lane 0 highest and lane 3 just above the keep-out
   * - east
     - decoder
     - ``dec_value``, ``dec_symbol``, ``dec_valid``, centred, in lane order
   * - north
     - back channel
     - ``bc_`` pins in a 150 um channel at the centre of the edge
   * - south
     - PLL, housekeeping, test
     - ``clk_core`` and ``rst_core_n`` beside the keep-out, then the register, scan and test pins east of the south macro row

Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. The array supply of every SRAM is joined to ``VDD`` inside the block. The supply pins are the block's TopMetal1 vertical straps, and the chip connects them from its TopMetal2 grid with vias along each strap. The block has nothing on TopMetal2, so the chip grid can run over the whole block.

The block holds its own static IR drop to the limit in the specification's targets, measured with the supply applied at its TopMetal1 pins. This is the block's share of the chip's budget. The chip's own drop from the supply pads to those pins adds to it and must be budgeted at the chip level. On the routed database the static drop is 1.8 mV (0.15%) on the worse rail at the workload's 84.0 mW (run signoff4).

Clocks
======

The core clock comes from the receive PLL and enters at the south edge beside the keep-out. Each lane clock comes from the AFE phase rotator of its lane and enters in the middle of its lane group on the west edge. The register clock enters in the south pin segment. The six clocks are asynchronous to each other, and no port runs on a generated or divided clock.

The insertion delay inside the block is contained in the delivered timing model, so the chip balances its own clock to the decoder and to the AFE against the model and not against the pin. Its target is given in the specification's targets. On the routed tree (run route3, extracted, with derates) the core clock reaches its registers in at most 2.597 ns with 0.522 ns of skew at the slow corner and in at most 1.159 ns at the fast corner, and every lane clock in at most 0.952 ns with at most 0.040 ns of skew. The SRAM clocks are taken 1.1 to 1.4 ns ahead of the core registers' mean at the slow corner.

Port budgets
============

The budget of every port, for ``func`` and ``shift``, with the assumed drivers and loads, is given once in the chapter Interface under Ports. Each budget is counted from the mean arrival of the clock at the block's port registers, so the chip's share ends at the pin and the block's own clock insertion is not part of it. The reset ports need no timing relation to any clock, because release is synchronized in each domain.

The AFE must apply a new rotator code with the latency stated in the chapter Interface, since the lane datapath takes the rotator step out of its phase at that point.

Resets and modes
================

The six reset ports are active low and independent. Each may be asserted at any time, also in mid-traffic, and released in any order relative to the others. A domain's clock must run for its reset to be released. After a core reset ``CONTROL.enable`` is 0, and the link stays idle until software sets it. The release timing and the outcome of each reset at the ports are specified in the chapter Interface.

In functional operation the chip must hold ``scan_en`` and ``test_mode`` at 0. For scan shift both are held at 1, and every clock port is driven at 25 MHz. With ``test_mode`` at 1 the reset ports act on the flops directly, bypassing the synchronizers. Paths between clock domains are not timed for hold in either mode, so test patterns must not capture across domains.

Scan
====

The block has 16 scan chains, and each chain stays within one clock domain. Bit k of ``scan_in`` and ``scan_out`` belongs to chain k, and the chain's clock is listed in the chapter Interface under Ports. The RTL ties ``scan_out`` low, and the chains exist only in the netlists after stitching. Chains 0 to 10 hold 545 or 546 core flops each, chains 11 to 14 the 295 flops of lanes 0 to 3, and chain 15 the 87 flops of the register domain (run scan1).

Hand-off views
==============

``make views`` builds every view below from the final database into ``build/tte/views``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - View
     - File
     - Content
   * - GDS
     - ``tte.gds``
     - full layout of the block, SRAM macros included
   * - LEF
     - ``tte.lef``
     - outline, signal pins, the ``VDD`` and ``VSS`` TopMetal1 straps as supply pins, and obstructions on Metal1 to Metal5 over the die less the keep-out
   * - Liberty
     - ``tte_func_slow_1p08V_125C.lib``, ``tte_func_fast_1p32V_m40C.lib``, ``tte_shift_slow_1p08V_125C.lib``, ``tte_shift_fast_1p32V_m40C.lib``
     - timing model of the block for each mode and corner, with the clock insertion delay inside the block
   * - netlist
     - ``tte.v``, ``tte_pg.v``
     - gate-level Verilog of the routed design with its 16 chains, without and with supply connections
   * - scan chains
     - ``tte_scan_chains.csv``, ``tte_scan_order.csv``
     - scan input and output, domain, clock and length of each chain, and the order of its flops from the scan input
   * - SPEF
     - ``tte_slow.spef``, ``tte_typical.spef``, ``tte_fast.spef``
     - parasitics extracted with the kit's rules, the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner
   * - SDC
     - ``tte_func.sdc``, ``tte_shift.sdc``
     - constraints of each mode as sign-off reads them, the reference register of every port budget written out

The LEF obstructions are written in place of those of OpenROAD's abstract, which cover the whole die up to TopMetal2 and therefore the keep-out and the chip's TopMetal2 grid. The abstract carries no antenna values.

Timing models
-------------

Each model is written from the routed database and its SPEF in an OpenROAD session with only that corner's Liberty loaded, with propagated clocks. The ports' driving cells and output loads of the constraints are left out, because the chip top sets its own and would otherwise count them twice. Each input is given instead the slew that its driver produces on the routed port net, measured in the session before. The setup and hold values of the inputs are measured again with the derates of the constraints, since OpenROAD's model writer sets derates aside. Reset inputs carry the max-delay bound of the constraints, so their setup values contain no clock latency. Clock-to-output arcs are written without derates, and the chip top applies its own.

``make check-model`` reads each model into a top that instantiates the block alone (``tests/cases/model_top.v``), under the block's own port constraints, and compares the worst setup and hold slack of every port, clock and edge with flat timing of the final netlist and SPEF under the same constraints. The port delays count from the clock ports in both, because the model has no register pin to which a budget could refer. The check fails on any difference above 10 ps and on any path found in only one of the two. Paths that end on no register, the ends of a reset's max-delay bound under case analysis, cannot be carried by a model and are counted apart. The chip top sees a block pin as one capacitance, so the model reads the driver's delay into a long port net higher than flat timing does, pessimistic for setup and optimistic for hold.

On the final database built from commit ec4538b the check fails. The table gives the largest difference of model slack less flat slack in each port group, which is the same in ``func`` and ``shift`` to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Port group
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``afe_sample0`` to ``afe_sample3``
     - 7.2
     - 5.2
   * - ``afe_rot``, ``dec_``, ``bc_``, ``scan_out`` (core clock)
     - 15.3
     - 7.8
   * - ``reg_`` (register clock)
     - 10.0
     - 6.3
   * - reset inputs
     - 1.9
     - 0.9
   * - ``scan_in``
     - 187.2
     - 102.0

The ``scan_in`` differences come from port nets of up to 424 fF, where a load stands far from the pin (``scan_in[13]`` reaches an antenna diode about 2.4 mm away, and ``scan_in[8]``, ``scan_in[9]``, ``scan_in[11]`` and ``scan_in[12]`` are alike), and the chip's lumped driver delay exceeds the delay on the routed wire by 189 ps at the slow corner. The 15 ps of the core clock come from its port net of 72 fF, on which the model's clock path starts from an ideal ramp rather than from the driver. A model written with the specified drivers and less the driver delay that the chip top computes on the lumped pin would remove both, but it needs that delay from a session of the top.

Abstract check
--------------

``make check-abstract`` reads the kit's technology LEF and ``tte.lef`` into a top of the block's size plus a 60 um ring, with ``tte`` placed as a macro and one top port on the die edge for each block pin. It checks that no pin or obstruction of the block lies in the keep-out, routes every signal pin from its top port by global and detailed routing, and joins every ``VDD`` and ``VSS`` strap from a TopMetal2 grid through ``add_pdn_connect`` alone.
