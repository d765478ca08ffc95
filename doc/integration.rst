=================
Integration notes
=================

Jatropha-TTE is delivered as one hard macro, ``tte``, for the receiver chip in IHP SG13G2. The outline is a 3:2 rectangle, a die of 2,256.96 x 1,504.44 um with its core from (10.08, 11.34) to (2,246.88, 1,493.10) um. It was derived from 53% utilization of the cell area after scan replacement and is fixed in the floorplan script since RTL freeze, so the outline in the delivered LEF is the one that counts. Figures below come from release 1.1: run clean2, which ``make signoff`` built in one piece from a clean checkout, its sign-off run signoff11 and the release run signoff13 on the same database.

Placement in the chip
=====================

The block is placed with the AFE to its west and the data-mode decoder to its east. The upstream back channel connects at the centre of the north edge, and the register port, the register clock and the scan ports at the east end of the south edge. The receive PLL sits in the 200 x 200 um keep-out at the southwest corner of the block. The block has nothing in the keep-out on any layer, so the chip may place the PLL and route over it freely.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - Edge
     - Neighbour
     - Layer
     - Pins
     - Groups
   * - west
     - AFE
     - Metal3
     - 64
     - ``clk_laneN``, ``rst_laneN_n``, ``afe_sampleN``, ``afe_rotN`` in four groups, lane 0 highest and lane 3 just above the keep-out
   * - east
     - decoder
     - Metal3
     - 65
     - ``dec_value``, ``dec_symbol``, ``dec_valid``, centred, in lane order
   * - north
     - back channel
     - Metal2
     - 68
     - ``bc_`` pins in a 150 um channel at the centre of the edge
   * - south
     - PLL, housekeeping, test
     - Metal2
     - 117
     - ``clk_core`` and ``rst_core_n`` beside the keep-out, then the register, scan and test pins east of the south macro row

Every signal pin sits on the die edge, and the LEF gives its exact place. Of the 136 data inputs, 102 load their pin with 2 to 10 fF, and the rest with at most 17 fF, except ``rst_lane0_n``, ``rst_lane2_n`` and ``rst_lane3_n`` with 27 to 31 fF. The clock ports load theirs with 53 to 72 fF, the wire up to the tree's first buffer. No input port net reaches a load more than 150 um from its pin: where the logic lies further in, the port meets a buffer beside the pin.

Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. The array supply of every SRAM is joined to ``VDD`` inside the block. The supply pins are the block's TopMetal1 vertical straps, and the chip connects them from its TopMetal2 grid with vias along each strap. The block has nothing on TopMetal2, so the chip grid can run over the whole block.

The block holds its own static IR drop to the limit in the specification's targets, measured with the supply applied at its TopMetal1 pins. This is the block's share of the chip's budget. The chip's own drop from the supply pads to those pins adds to it and must be budgeted at the chip level. On the routed database the static drop is 1.8 mV (0.15%) on the worse rail at the workload's 84.0 mW (run signoff11), against a limit of 3%. The supply pins are 29 ``VDD`` and 30 ``VSS`` straps, every one of which the abstract check joins from a TopMetal2 grid.

Clocks
======

The core clock comes from the receive PLL and enters at the south edge beside the keep-out. Each lane clock comes from the AFE phase rotator of its lane and enters in the middle of its lane group on the west edge. The register clock enters in the south pin segment. The six clocks are asynchronous to each other, and no port runs on a generated or divided clock.

The insertion delay inside the block is contained in the delivered timing model, so the chip balances its own clock to the decoder and to the AFE against the model and not against the pin. Its limit is given in the specification's targets. The table gives the latest arrival and the spread of the arrivals on the extracted tree with derates (run clean6, ``make own-clocks-slow`` and ``own-clocks-fast``), over the registers and over every leaf sink, SRAM clock pins included; clock-gate clock pins are not leaf sinks. The SRAM clocks are taken 0.10 to 0.36 ns early for the read paths, within the core skew target of 0.6 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Sinks
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``clk_core``, registers
     - 6,021
     - 2.331
     - 0.350
     - 1.073
     - 0.176
   * - ``clk_core``, every leaf sink
     - 6,031
     - 2.331
     - 0.523
     - 1.073
     - 0.276
   * - ``clk_lane0`` to ``clk_lane3``
     - 295 each
     - 0.937 to 0.946
     - 0.032 to 0.036
     - 0.412 to 0.417
     - 0.014 to 0.021
   * - ``clk_reg``
     - 87
     - 0.829
     - 0.033
     - 0.370
     - 0.018

Port budgets
============

The budget of every port, for ``func`` and ``shift``, with the assumed drivers and loads, is given once in the chapter Interface under Ports. Each budget is counted from the mean arrival of the clock at the block's port registers, so the chip's share ends at the pin and the block's own clock insertion is not part of it. The clock arrivals at the port registers of one clock spread by at most 0.227 ns (run signoff11 of release 1.1; not measured again on release 1.2). The reset ports need no timing relation to any clock, because release is synchronized in each domain.

The AFE must apply a new rotator code with the latency stated in the chapter Interface, since the lane datapath takes the rotator step out of its phase at that point.

Response check field
====================

Release 1.2 reads all 32 bits of ``bc_rx_data``. Bits [11:0] carry the check field of every response, as the chapter Interface specifies under Responses from the far end, and the chip top must drive them from the link together with bits [31:12]. Release 1.1 did not read them, so a top could tie them off. With release 1.2 such a top fails the check on every response, no message is acknowledged, and the link never reaches data mode unless software sets ``MSG_CONTROL.check_disable``.

In release 1.2 the check of every response is made on the word at the pins and registered in one flop beside the response register, so all 32 inputs of ``bc_rx_data`` reach the check logic as well as, for bits [31:12], their port flops. The input budget of 4.0 ns applies to them as before. The pins keep the shape, layer and place of release 1.1, so the pins of the LEF do not change. The 12 pins of bits [11:0] gain a load where release 1.1 had none. The timing models of release 1.2 carry setup and hold arcs for bits [11:0] against ``clk_core`` where release 1.1 had none, and longer setup arcs for bits [31:12], so a chip top that was timed with the models of release 1.1 must time these inputs again. The model check of the release 1.2 views compares these arcs with flat timing of the routed block, as it does at every other port.

Resets and modes
================

The six reset ports are active low and independent. Each may be asserted at any time, also in mid-traffic, and released in any order relative to the others. A domain's clock must run for its reset to be released. After a core reset ``CONTROL.enable`` is 0, and the link stays idle until software sets it. The release timing and the outcome of each reset at the ports are specified in the chapter Interface.

In functional operation the chip must hold ``scan_en`` and ``test_mode`` at 0. For scan shift both are held at 1, and every clock port is driven at 25 MHz. With ``test_mode`` at 1 the reset ports act on the flops directly, bypassing the synchronizers. Paths between clock domains are not timed for hold in either mode, so test patterns must not capture across domains.

Scan
====

The block has 16 scan chains of 7,264 flops, and each chain stays within one clock domain. Bit k of ``scan_in`` and ``scan_out`` belongs to chain k. The RTL ties ``scan_out`` low, and the chains exist only in the netlists after stitching. No chain inverts, and every chain output leaves through a buffer at its pin. The chain table of the views (``tte_scan_chains.csv``) and the flop order from each scan input (``tte_scan_order.csv``) are traced on the final database, and the shift simulation of run clean2 passes through every chain of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Chains
     - Domain
     - Clock
     - Flops per chain
     - Pins
   * - 0 to 10
     - core
     - ``clk_core``
     - 545 or 546
     - south edge
   * - 11 to 14
     - lanes 0 to 3
     - ``clk_lane0`` to ``clk_lane3``
     - 295
     - south edge
   * - 15
     - register
     - ``clk_reg``
     - 87
     - south edge

For shift, ``scan_en`` and ``test_mode`` are held at 1 and every clock runs at 25 MHz. Each chain is shifted on its own clock, and the budgets of the scan ports in the chapter Interface under Ports apply against it.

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

Each model is written from the routed database and its SPEF with only that corner's Liberty loaded and with propagated clocks, so every arc holds the clock insertion delay. OpenROAD's model writer gives the arcs and their load tables. The ports' driving cells and output loads of the constraints are left out of that session, because the chip top sets its own and would otherwise count them twice, and each input is given instead the slew that its driver produces on the routed port net. The setup and hold values of the inputs are measured again with the derates of the constraints, since the model writer sets derates aside. Reset inputs carry the max-delay bound of the constraints, so their setup values contain no clock latency.

A last step corrects the model for the drivers and loads of the port constraints (``sg13g2_buf_4`` on data inputs, ``sg13g2_buf_8`` on clocks, 20 fF on outputs). The chip top computes a driver's delay into a model pin as one lumped capacitance, while the routed block sees the same driver on a resistive port net, and the model writer starts each port net from an ideal ramp. The step times the routed block with and without the drivers and the model in a top that holds it alone, and moves each setup and hold value by the difference at its data pin and its clock pin. The data pin's difference is taken at the latest load of the port net, and a clock's at a register's clock pin, so that the slew given to the tree's first buffer counts. Each clock-to-output table is moved so that, late-derated by the top as every cell arc is, it gives the routed delay at 20 fF. The models are therefore exact for the specified drivers and load, and with other drivers the top's own lumped computation applies.

``make check-model`` reads each model into that top (``tests/cases/model_top.v``), under the block's own port constraints, and compares the worst setup and hold slack of every port, clock and edge with flat timing of the final netlist and SPEF under the same constraints. The port delays count from the clock ports in both, because the model has no register pin to which a budget could refer. The check fails on any difference above 10 ps and on any path found in only one of the two. Paths that end on no register, the ends of a reset's max-delay bound under case analysis, cannot be carried by a model and are counted apart. ``make check-model-faults`` moves one setup value of ``afe_sample2[3]`` by 50 ps in a copy of the model, and the check must fail on it.

The table gives the largest difference of model slack less flat slack in each port group (run clean2, at commit 2d45c95). ``func`` and ``shift`` agree to 0.1 ps, and every mode and corner passes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Port group
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``afe_sample0`` to ``afe_sample3``
     - 0.8
     - 0.6
   * - ``afe_rot``, ``dec_``, ``bc_``, ``scan_out``
     - 0.2
     - 0.2
   * - ``reg_``
     - 1.4
     - 0.4
   * - reset inputs
     - 1.6
     - 0.8
   * - ``scan_in``
     - 1.0
     - 0.7

A model can match flat timing only where the port net is short. A Liberty pin holds one capacitance and one check value per arc, so the slew that the chip's driver gives at the end of a long port net is not represented. In release 1.0 the port nets of ``scan_in[8]``, ``[9]`` and ``[11]`` to ``[13]`` carried 0.16 to 0.42 pF over up to 2.4 mm to the first flop of their chains, and the models missed by 22.2 ps at ``scan_in[11]`` at the slow corner. The ECO now buffers every input pin whose port net reaches a load more than 150 um away, which took 14 of the 16 scan inputs. Before the correction step the models of release 1.0 missed by 15.3 ps at the core ports and 187.2 ps at ``scan_in[13]``.

The models leave out what a Liberty view of a block cannot hold. There is one check value per input arc, independent of the input slew. Each output's minimum delay uses its maximum-delay table, early-derated by the top. The clock-tree arcs that give the insertion delay carry no derate. No arc is given between clock domains, because the block times no path across them. Scan and test pins are timed only in the mode that uses them, and ``scan_en`` and ``test_mode`` are held by case analysis as in the constraints.

Abstract check
--------------

``make check-abstract`` reads the kit's technology LEF and ``tte.lef`` into a top of the block's size plus a 60 um ring, with ``tte`` placed as a macro and one top port on the die edge for each block pin. It checks that no pin or obstruction of the block lies in the keep-out, routes every signal pin from its top port by global and detailed routing, and joins every ``VDD`` and ``VSS`` strap from a TopMetal2 grid through ``add_pdn_connect`` alone.

On the database of run clean2 the keep-out is free on every layer, all 314 signal pins route from their top ports without a violation, and all 29 ``VDD`` and 30 ``VSS`` straps are joined. ``make check-abstract-faults`` puts an obstruction into the keep-out and buries ``dec_valid`` in a copy of the LEF, and the check must report both.
