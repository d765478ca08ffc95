# Jatropha-TTE

Jatropha-TTE is the timing-recovery and start-up training engine of a four-pair PAM-16 extender receiver in IHP SG13G2. It takes four lanes of 8-bit ADC samples, each on its own recovered 100 MHz lane clock, through elastic buffers into one 125 MHz core clock, recovers symbol timing and equalizes each lane, trains the link with the far end over the back channel, and delivers four aligned lanes of equalized values and decisions to the data-mode decoder. It is one flat block, `tte`, with six SRAM macros. The specification is under `doc/` (start at `doc/index.rst`).

![routed tte: the keep-out at the southwest corner, the window memories in rows along the north and south edges, the snapshot and message memories in the east centre](runs/tte_routed.png)

## Status

Release 1.3 is **signed off**, and of the targets below it misses only the planned size (see the size row). It is the RTL of release 1.2 (commit `737188d`) laid out again with clock legs that keep the SRAM clock pins within the core clock's skew target. Run clean6 built it to GDS with the flow of commit `818e244` (`runs/clean6.rst`), and its sign-off run with `--record` (run signoff17, record in `runs/signoff.csv`) ends `SIGNOFF PASS tte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. Every own script passed on the same database, and `signoff/pending` lists nothing. The figures below come from clean6 and signoff17. The release bars passed on the same database: run signoff18, `signoff run signoff/tte.toml --release` with the record of signoff17, ends `SIGNOFF PASS tte: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the record check among them.

Release 1.2 (tag `v1.2`, run clean5 with the flow of commit `7ecb8f2`, sign-off runs signoff15 and signoff16 with the release bars) is signed off too, with one target missed: its SRAM clocks lead the register mean by 1.0 to 1.6 ns, so the core clock skew over every leaf sink was 1.435 ns against 0.6 ns (`runs/clean5.rst`).

### What release 1.3 changes

- Beside each SRAM a leg of one `sg13g2_dlygate4sd3_1` and `sg13g2_buf_2` stages between its tree tap and its clock pins, built after the clock nets are repaired, brings the pins to at most 0.2 ns ahead of the register mean on placement estimates (specification, Clock trees and SRAM read margin). Routed, they lead by 0.10 to 0.36 ns, the core clock skew over every leaf sink is 0.523 ns, and the window read paths keep 0.288 ns of slack or more.
- The ECO rounds' setup repair, when the rebuffer move stops on a net whose stored guides miss a pin (RSZ-0074), repairs again without rebuffering; run clean6 met this in `eco_2`.

The RTL, floorplan, outline and pins are those of release 1.2, so software sees no change; a chip top times the block again against the views of release 1.3.

### What release 1.2 changes

Release 1.2 is laid out from its sources with the same floorplan, flow and outline as release 1.1 (database of commit `2d45c95`, run clean2). Against release 1.1 it has:

- a CRC-12 check field in bits [11:0] of every back-channel response (polynomial 0x391, initial value 0xFFF, minimum distance 6 over all 2^20 payloads, and no valid response of release 1.1 passes it). A failing response is dropped and counted in `MSG_STATUS` and the new `MSG_CHECK` at 0x014; `MSG_CONTROL` [24] (check_disable, reset value of the register still 0x002307D0) gives release 1.1's behaviour. All 32 `bc_rx_data` inputs are now read, and the check is registered in `rx_field_ok` beside the response register (chapter Back channel, Response check and Implementation);
- the end of a window capture at a return to training: the buffer flush of the return cancels a capture that is armed or running (design review, E5 and E6);
- six corrections of the RTL: a lane reset reaches the core only through a two-stage synchronizer on `clk_core`, assertion included, and the east port is enabled in data mode alone; the attempt after a failed fallback attempt is a normal one; slot 3 counts as written once its store ends, also when a return interrupts it; the rotator takes no step while the previous step's tag is pending; the loop-latency assertion waits for the loop to fill after a short core reset; and the register bridge starts no transfer while the core is in reset (chapter Interface, Release 1.1, lists what software sees);
- ECO rounds that time the nets they change on placement estimates with the extracted parasitics read over them, a third timing round after the slew sizing rounds and a fourth that runs only when the third still misses. These two put a buffer beside each logic stage of a missing path whose output slew passes 0.5 ns, and may also clone a driver or split its loads (`runs/trial12.rst`, `runs/clean4.rst`, `runs/clean5.rst`).

ECO 1, the earlier attempt to add the check field as a patch on release 1.1's routed database, did not close timing (`runs/eco1.rst`). Its patches stay in `eco/eco1/` and its scripts in `flow/eco1_*` and `scripts/eco1_*`; they run at commit `826c6d4` and are not part of the build or CI.

### Targets

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, 5% OCV, extracted, `func` and `shift` | met | +0.164 ns (`func`), +3.295 ns (`shift`) | signoff17 |
| hold, fast corner, both modes | met | +0.069 ns | signoff17 |
| core clock insertion, slow corner | 2.7 ns | 2.331 ns, margin 0.369 ns (fast 1.073 ns) | clean6, `own-clocks-slow`, `own-clocks-fast` |
| core clock skew over the registers, slow corner | 0.6 ns | 0.350 ns (fast 0.176 ns) | clean6, `own-clocks-slow`, `own-clocks-fast` |
| core clock skew over every leaf sink, SRAM clock pins included, clock-gate pins excluded, slow corner | 0.6 ns | 0.523 ns (fast 0.276 ns) | clean6, `own-clocks-slow`, `own-clocks-fast` |
| lane clock insertion / skew, slow corner | 2.7 ns / 0.5 ns | at most 0.946 ns / 0.036 ns | clean6, `own-clocks-slow` |
| Gray pointer buses, both corners | spread 1.0 ns, launch to capture 6.0 ns | launch to capture at most 0.498 ns, spread at most 0.498 ns (slow); 0.206 and 0.214 ns (fast) | clean6, `own-gray-slow`, `own-gray-fast` |
| static IR drop | 3% per rail | 0.15% (1.8 mV) at 83.5 mW | signoff17 |
| die area, frozen outline | 3,395,000 to 3,396,000 um2 | 3,395,461 um2 | signoff17 |
| utilization after scan replacement, core less keep-out | 53% at the start | 52.7% | clean6, `own-utilization` |
| DRC, LVS, routing, antennas | clean | pass; LVS matches; the kit's extra DRC rules pass too, with no marker | signoff17; `make drc-full` on clean6 (1,983 s) |
| scan chains | 16, one domain each, shift through every chain | 7,288 scan flops, shift passes on the final netlist | clean6, `own-scan-final` |
| throughput, workload run | 4 x 100 MSym/s | 400 MSym/s | signoff17 bench |
| lane-clock and four-state simulations | pass | pass | clean6, `own-laneclock`, `own-fourstate` |
| RTL coverage of the bench | 90% of lines and branches | 99.2% of lines, 96.7% of branches | signoff17 |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (survivors 11 and 27) and 20 of 20 caught; control mutant 105 set aside by the command's rule and redrawn | signoff17 |
| timing models against flat timing; abstract in a small top | 10 ps; every pin reached | pass | clean6, `check-model`, `check-abstract` |
| power, workload run | no limit | 83.5 mW, of which 33.1 mW in the clock network (estimate: SRAMs from their Liberty views) | signoff17 |
| size | about 35,000 cells | 65,196 logic cells at FFE_TAPS = 3 | signoff17 size |

The size is about 1.9 times the planned 35,000 cells because a lane datapath measures about 14,000 cells against the 6,400 planned. FFE_TAPS, the sizing parameter, is set to 3, the value nearest the plan, and nothing was added or removed to meet a count.

### Open items and known weaknesses

- The SRAM clock legs hold one delay cell each, whose delay scales between the corners unlike the tree's buffers; the legs are sized at the slow corner, and the fast corner's skew over every leaf sink is 0.276 ns.
- The repeat of a short lane reset on the write side must reach the write-pointer synchronizer within a core cycle of the fall of `read_ready` (chapter Elastic buffers, deskew and training windows, Resets). The path runs through the write side's asynchronous clear, whose arcs static timing does not follow, so its delay is an estimate (about 3 ns at the slow corner against 8 ns) and is not timed.
- The sign-off command's bench compiles the RTL without the design's assertions; only the unit benches and the lane-clock simulation check them.
- Mutants 11 and 27 of the all-modules draw survive the top-level bench, and so does 105 of the control draw whenever the command draws it (signoff15 and signoff17 set it aside by its rule for changes of unused reads and redrew); the design review, Status, gives why none shows at the ports. Directed cases were added for all three; the unit bench of the tap transfer catches 105.
- In an ECO round that buffers a slow stage, the driver's net keeps its name and its extracted wire is read over the estimate, so the repair that follows judges that path too harshly (run clean5: -0.323 ns seen, +0.448 ns routed). The result is judged on the next extraction, and sign-off times the routed wires.
- The deskew of line skews near 20 symbols is covered only by the unit benches, and training at P = 41 to 47 needs `BLIND_LEN` of at least 4096, which the register does not enforce.
- A rebuild is not always bit for bit: scan stitching removes the old scan buffers in the order of a sort of object handles, so later stages can differ from run to run (design review, Open items).
- Memory figures rest on the SRAMs' Liberty views, so power and IR drop are estimates in that respect.
- The locked limits plan 70,000 cells where the requirements say about 35,000; see the size row.

### Outline

The floorplan script holds the outline fixed. It was derived from 53% utilization of the measured area after scan replacement of release 1.1 (922,769 um2 of cells, 105,438 um2 of scan growth and 701,578 um2 of macros), and the floorplan report gives the derived outline beside it.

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
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the unit benches, the document check, the lane-clock and four-state simulations, the response-code script, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check and the Gray report with their planted faults |
| `make signoff` | every stage from synthesis to GDS, then `signoff run signoff/tte.toml` and the project's own scripts (four-state and lane-clock simulations, scan shift on the final netlist, Gray report and clock insertion and skew at both corners, utilization, the model and abstract checks of the hand-off views, the response-code script, and the planted faults of the Gray, clock, model, abstract and response-code checks); a script's miss is accepted only while `signoff/pending` lists it |
| `make place`, `make scan-stitch`, `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | the flow up to each stage; each stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views in `build/tte/views`: GDS, abstract LEF, Liberty for both modes at both corners, netlists with the scan chain table, SPEF at three corners and resolved SDC for both modes |
| `make check-model`, `make check-abstract` | each timing model in a small top against flat timing of the routed block, and the abstract LEF in a small top floorplan (keep-out, routing to every pin, supply straps joined from TopMetal2); `check-model-faults` and `check-abstract-faults` plant a fault in a copy of each view |
| `make drc-full` | sign-off's DRC check once with the kit's extra rules, from a copy of the configuration |
| `make layout-image` | the layout picture above, from the final GDS (`scripts/layout_image.py`) |
| `make units`, `make laneclock`, `make fourstate`, `make scan-shift` | the unit benches, the lane-clock and four-state simulations, and the shift simulation on the stitched netlist |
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
| `model/` | the Python reference model (`tte_model`), the response-code script and the Murphi protocol model |
| `constraints/` | SDC for `func` and `shift` over one interface file |
| `flow/`, `scripts/` | the OpenROAD stages and the checks of the flow's own |
| `signoff/` | the sign-off configuration (`tte.toml`), the locked limits, the pending list, and `tte_eco1.toml`, which serves the ECO 1 scripts at commit `826c6d4` |
| `eco/eco1/` | the patches of ECO 1, kept with its scripts (not built) |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the runs table, one record per run, the sign-off record and the layout picture |
