# Jatropha-TTE

Jatropha-TTE is the timing-recovery and start-up training engine of a four-pair PAM-16 extender receiver in IHP SG13G2. It takes four lanes of 8-bit ADC samples, each on its own recovered 100 MHz lane clock, through elastic buffers into one 125 MHz core clock, recovers symbol timing and equalizes each lane, trains the link with the far end over the back channel, and delivers four aligned lanes of equalized values and decisions to the data-mode decoder. It is one flat block, `tte`, with six SRAM macros. The specification is under `doc/` (start at `doc/index.rst`).

![routed tte: the keep-out at the southwest corner, the window memories in rows along the north and south edges, the snapshot and message memories in the east centre](runs/tte_routed.png)

## Status

Release 1.1 (tag `v1.1`) is the signed-off release. ECO 1, the check field on back-channel responses that is to become release 1.2, is built as a patch and a flow on release 1.1's routed database, and is not closed after four attempts (runs eco1, eco1b, eco1c and eco1d, `runs/eco1.rst`). The fourth, eco1d, gives each `bc_rx_data` pin that the check reads a buffer of its own ahead of release 1.1's hold delay, and routes the changed nets with the wires of every other net held. Its routed database starts repair round 1 at -0.440 ns (at `u_reg_bridge.response_data[5]`, the read of the new `MSG_CHECK`; the port path to `rx_field_ok` at -0.28 ns), against -1.915 ns for eco1c, and it is the first attempt to reach a final database and GDS: the flow's report on the final stage's extracted wires gives clk_core setup -0.543 ns (total -0.591 ns, at `response_data[3]` and `[0]`), hold +0.052 ns, and every other clock met. The read-data cones of `MSG_CHECK` were copied beside the tap transfer, 800 um from the register bridge that they serve, and each repair round's gain on extracted wires was lost when its few changed nets were routed again. The rerouted-nets goal (at most 1,544) cannot be met by this patch however it is routed: the sign-off count takes in the 404 nets of removed cells and the 762 new nets, and with the 465 nets whose pins the patch changes the patch alone counts 1,631; eco1d's held route gave 1,974 and its routed database, after the antenna repair and the detailed router's pass over the violations that the held route left, 2,245 (eco1c: 2,231). Setup timing and the rerouted-nets goal stand in `signoff/pending` with their best figures. There is no release 1.2, no sign-off of the ECO database and no tag `v1.2`.

What ECO 1 holds and what passed:

- The specification of release 1.2: response bits [11:0] carry a CRC-12 check (polynomial 0x391, initial value 0xFFF; the ACK of `TRAIN_REQ` on lane 0 with sequence 0 is 0x80001767), whose minimum distance over all 2^20 payloads is 6 and which no release 1.1 response passes (`make check-response-code`, and `make check-response-code-faults` on two weak codes). A failing response is dropped and counted in `MSG_STATUS` and the new `MSG_CHECK` at 0x014, and `MSG_CONTROL` [24] (check_disable, reset value still 0x002307D0) gives release 1.1's behaviour. The check is made on the word at the port and registered in `rx_field_ok` beside the response register (chapter Back channel, Implementation). It also carries a fix of the window capture: a buffer flush cancels an armed or running capture, which closes the stale `capture_done` hazard (reached at P = 48 with short lengths) and a window left armed that held the register port (design review, E5 and E6).
- The patches `eco/eco1/rtl.patch`, `capture.patch` and `tb.patch`, applied by make to a copy in `build/eco1`. On the patched RTL of commit `de92511` the whole bench passes with the new cases (20 of 20 runs), coverage is 99.2% of lines and 96.5% of branches, and mutants 28 of 30 and 20 of 20 (survivors 12 and 26, as in release 1.1), in a sign-off run of the lock, design, bench, coverage and mutants checks. The new cases fail on the frozen RTL where they should (`make eco1-own-frozen-cases`, run in CI).
- The ECO flow (`make eco1`), run eco1c: 645 gates and 10 registers copied from the resynthesised netlist into the final database of release 1.1 at 105 endpoints, an AND gate in front of the loads of `rx_data[31]` (`eco/eco1/gated_registers.txt`) so that a failing response reads as neither ACK nor NACK to the decode of release 1.1, 413 cells removed, no cell of release 1.1 moved. The patched database is proved equal to the patched RTL before routing (`make eco1-equiv`) and after repair rounds 1 and 2, and the frozen check passes there and after round 2 with its 417 listed exceptions (after round 2: cells added 747, removed 404, resized 15, moved 0).

Run rebuild1 (`make gds` in an empty build folder at commit `e43b0c4`) rebuilt release 1.1's final database byte for byte equal to run clean2's, and the ECO attempts eco1b and eco1c start from it. Run clean3, from a clean checkout of `b63a312`, had built a different database from scan stitching on (that stage removes buffers in the order of a sort of object handles) and passed every check of the sign-off command but the record check (14,742 excepted endpoints against 14,744 recorded) and all 14 own scripts; so a rebuild of release 1.1 is not always bit for bit. The frozen flow scripts were not changed.

Release 1.1 is the database that `make` builds from commit `2d45c95`, handed over with the views of `make views`. Run clean2 built it with one `make signoff THREADS=8` from a clean checkout of that commit in 9,215 s: every stage, the sign-off command (run signoff11, **SIGNOFF PASS**, 30 checks with the lock check) and every own script passed, the model and abstract checks of the hand-off views included. The block is signed off there. The release bars passed on the same database at commit `4353de6` (run signoff13, `SIGNOFF PASS tte: 30 passed`), and the kit's extra DRC rules, which the release bars leave out at this size, ran once on the same GDS (862 rules, no marker).

Release 1.0 (tag `v1.0`, database of commit `02f3da7`, run clean1) passed sign-off but missed the model check at five scan inputs with long port nets, by up to 22.2 ps against 10 ps. Release 1.1 differs from it only in the ECO, which now buffers every input pin whose port net reaches a load more than 150 um away (14 of the 16 scan inputs); the models now lie within 1.6 ps of flat timing at every port, mode and corner. The RTL is the same.

The table gives release 1.1. Its figures come from the database of run clean2 (commit `2d45c95`) and name their run; the figures of ECO 1 above come from runs eco1c (commit `de92511`) and eco1d (patch stage at commit `86dd011`, route stages at commit `69784d6`). The runs are recorded in `runs/` (table `runs/runs.csv`, a record per run, `runs/clean2.rst` for this release, `runs/signoff.csv` the sign-off record written by run signoff12).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, 5% OCV, extracted, `func` and `shift` | met | WNS +0.193 ns (`func`), +0.251 ns (`shift`) | signoff11 |
| hold, fast corner, both modes | met | WNS +0.052 ns | signoff11 |
| core clock insertion / skew, slow corner | 2.7 ns / 0.6 ns | 2.609 ns / 0.520 ns, margins 0.091 / 0.080 ns (fast corner 1.163 / 0.238 ns) | clean2, `own-clocks-slow` |
| lane clock insertion / skew, slow corner | 2.7 ns / 0.5 ns | at most 0.952 ns / 0.040 ns | clean2, `own-clocks-slow` |
| Gray pointer buses, both corners | spread 1.0 ns, launch to capture 6.0 ns | launch to capture at most 0.497 ns, spread at most 0.425 ns (slow); 0.207 and 0.185 ns (fast) | clean2, `own-gray-slow`, `own-gray-fast` |
| static IR drop | 3% per rail | 0.15% (1.8 mV) on the worse rail at 84.0 mW | signoff11 |
| die area, frozen outline | 3,395,000 to 3,396,000 um2 | 3,395,461 um2 | signoff11 |
| utilization after scan replacement, core less keep-out | 53% at the start | 52.8% | clean2, `own-utilization` |
| DRC, LVS, routing, antennas | clean | no marker (590 rules; 862 with the extra rules), no open, short or antenna violation; LVS matches | signoff11, signoff13, drc-full |
| scan chains | 16, one domain each, shift through every chain | 16 chains, 7,264 flops, shift passes on the final netlist | clean2, `own-scan-final` |
| throughput, workload run | 4 x 100 MSym/s | 400 MSym/s | signoff11 bench |
| lane-clock simulation, 40,000 core cycles | no over- or underflow, lanes aligned | passes | clean2, `own-laneclock` |
| four-state reset simulation | no unknown control output after reset | passes | clean2, `own-fourstate` |
| RTL coverage of the bench | 90% of lines and branches | 99.2% of lines, 96.5% of branches | signoff11 |
| mutants | 85% of 30, 70% of 20 | 28 of 30 and 20 of 20 caught | signoff11 |
| timing models against flat timing | 10 ps | at most 1.6 ps (slow), 0.8 ps (fast), both modes | clean2, `check-model` |
| abstract in a small top | keep-out free, every pin reached | 314 signal pins routed, 59 supply straps joined | clean2, `check-abstract` |
| power, workload run | no limit | 84.0 mW, of which 33.4 mW in the clock network | signoff11 |
| size | about 35,000 cells | 65,207 logic cells at FFE_TAPS = 3 | signoff11 size |

The size is about 1.9 times the planned 35,000 cells because a lane datapath measures about 14,000 cells against the 6,400 planned. FFE_TAPS, the sizing parameter, is set to 3, the value nearest the plan, and nothing was added or removed to meet a count.

Open items: ECO 1 (timing closure and the rerouted-nets goal, above; placing the copied read-data cones by the register bridge and holding release 1.1's cells in the repair rounds are the next step for timing, and the rerouted-nets goal needs a smaller patch, one that reuses release 1.1's gates where a copied gate matches one, since the present patch alone counts 1,631 against 1,544; if neither closes, a full re-implementation from the patched RTL is the better route (`runs/eco1.rst`, What remains). Two mutants of the all-modules draw (survivors 12 and 26) that the bench does not catch; directed cases for both were added and pass, and the design review (Status) gives why neither mutant shows at the ports. The register bridge of both releases can perform one write twice after a short core reset (design review, Open items); `tests/regs/bridge_reset.sh` shows it on the RTL and is listed as a miss in `signoff/pending`, and it is not fixed. The deskew of line skews near 20 symbols is covered only by unit benches. The core clock's insertion delay of 2.609 ns leaves 0.091 ns to its limit of 2.7 ns, the least margin of any target. The RTL of release 1.1 has been frozen since commit `d2226bd`.

### Outline

The floorplan script holds the outline fixed since RTL freeze. It was derived from 53% utilization of the measured area after scan replacement (922,769 um2 of cells, 105,438 um2 of scan growth and 701,578 um2 of macros), and the floorplan report still gives the derived outline beside it.

| item | box (um) | area (um2) |
|---|---|---|
| die | (0, 0) to (2,256.96, 1,504.44) | 3,395,461 |
| core | (10.08, 11.34) to (2,246.88, 1,493.10) | 3,314,401 |
| keep-out, every layer | (0, 0) to (200, 200) | 40,000 |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for the protocol model.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the unit benches, the document check, the lane-clock and four-state simulations, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and the Gray report with their planted faults, and for ECO 1 the lock, design and bench checks of the patched copy, its unit benches, the response-code script and the new bench cases against the frozen RTL |
| `make signoff` | every stage from synthesis to GDS, then `signoff run signoff/tte.toml` and the project's own scripts (four-state and lane-clock simulations, scan shift on the final netlist, Gray report and clock insertion and skew at both corners, utilization, the model and abstract checks of the hand-off views, and the planted faults of the Gray, clock, model and abstract checks), then `make eco1-signoff`; a script's miss is accepted only while `signoff/pending` lists it |
| `make place`, `make scan-stitch`, `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | the flow up to each stage; each stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views in `build/tte/views`: GDS, abstract LEF, Liberty for both modes at both corners, netlists with the scan chain table, SPEF at three corners and resolved SDC for both modes |
| `make check-model`, `make check-abstract` | each timing model in a small top against flat timing of the routed block, and the abstract LEF in a small top floorplan (keep-out, routing to every pin, supply straps joined from TopMetal2); `check-model-faults` and `check-abstract-faults` plant a fault in a copy of each view |
| `make drc-full` | sign-off's DRC check once with the kit's extra rules, from a copy of the configuration |
| `make layout-image` | the layout picture above, from the final GDS (`scripts/layout_image.py`) |
| `make units`, `make laneclock`, `make fourstate`, `make scan-shift` | the unit benches, the lane-clock and four-state simulations, and the shift simulation on the stitched netlist |
| `make eco1` | ECO 1 on the final database of release 1.1 (`build/eco1`): the patched copy of the RTL and benches, its synthesis, the cone copy, global routing of the changed nets, their detailed routing with the other nets' wires held, antenna repair and fill, two repair rounds and a closing round, final database and GDS |
| `make eco1-equiv` | the sign-off command's equivalence check on the patched database before routing |
| `make eco1-signoff` | `signoff run signoff/tte_eco1.toml` and the own scripts on the ECO database and the patched copy; `make signoff` runs it after release 1.1's sign-off |
| `make eco1-views` | the hand-off views of the ECO database and its traced chain table |
| `make check-response-code`, `make check-response-code-faults` | the response check field over all 2^20 payloads (minimum distance, release 1.1 words refused), and the same script failing on two weak codes |
| `make model` | the Murphi model of the back-channel protocol (outside CI) |
| `tests/lane/run.sh` | the lane datapath against the reference model's vectors, bit for bit |

`build/` is a link to a folder outside the repository; the flow writes its databases and reports there.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `tb/` | the self-checking top-level testbench (`design.json` lists its runs) |
| `tests/` | unit benches, the lane-clock and four-state simulations, and `tests/cases/` with generated vectors and planted faults |
| `model/` | the Python reference model (`tte_model`) and the Murphi protocol model |
| `constraints/` | SDC for `func` and `shift` over one interface file |
| `flow/`, `scripts/` | the OpenROAD stages and the checks of the flow's own |
| `signoff/` | the sign-off configurations (`tte.toml` for release 1.1, `tte_eco1.toml` for ECO 1) and the locked limits |
| `eco/eco1/` | the patches of ECO 1 (RTL, window capture fix, benches), its bench runs and the registers that the patch adds, changes or gates |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the runs table, one record per run, and the layout picture |
