# Jatropha-TTE

Jatropha-TTE is the timing-recovery and start-up training engine of a four-pair PAM-16 extender receiver in IHP SG13G2. It takes four lanes of 8-bit ADC samples, each on its own recovered 100 MHz lane clock, through elastic buffers into one 125 MHz core clock, recovers symbol timing and equalizes each lane, trains the link with the far end over the back channel, and delivers four aligned lanes of equalized values and decisions to the data-mode decoder. It is one flat block, `tte`, with six SRAM macros. The specification is under `doc/` (start at `doc/index.rst`).

![routed tte: the keep-out at the southwest corner, the window memories in rows along the north and south edges, the snapshot and message memories in the east centre](runs/tte_routed.png)

## Status

The block is routed and streamed to GDS, and the full sign-off run in both modes, signoff5, gives **SIGNOFF PASS** on the database that `make` built with the scripts of commit `046bf8c` (29 checks pass, and frozen, rebuilt, levels, faults and record do not apply), and a second run on the same database, signoff6, also passes the record check against `runs/signoff.csv` (30 checks). The project's own scripts pass on the same database. The database was built stage by stage across the commits of runs route2 and route3, and the content stamps show it equal to what commit `046bf8c` builds, but one `make signoff` from a clean checkout has not yet been run in one piece, so the block is not yet signed off by that definition. The DRC run leaves out the kit's extra rules, as the release bars do above 10,000 cells. They ran once, on run route1, and reported only the two Metal5 area markers at that run's trunk gap. The RTL has not changed since the trial netlist (commit `d2226bd`), and it is ready to be frozen with the outline below. Figures name the run that made them, and the runs are recorded in `runs/` (table `runs/runs.csv`, a record per run).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, 5% OCV, extracted, `func` and `shift` | met | WNS +0.190 ns (`func`), +0.257 ns (`shift`) | signoff5 |
| hold, fast corner, both modes | met | WNS +0.053 ns | signoff5 |
| core clock insertion / skew, slow corner | 2.7 ns / 0.6 ns | 2.597 ns / 0.522 ns (fast corner 1.159 / 0.239 ns) | `make own-clocks-slow` on route3 |
| lane clock insertion / skew, slow corner | 2.7 ns / 0.5 ns | at most 0.952 ns / 0.040 ns | `make own-clocks-slow` on route3 |
| Gray pointer buses, both corners | spread 1.0 ns, launch to capture 6.0 ns | launch to capture at most 0.497 ns, spread at most 0.424 ns (slow); 0.207 and 0.185 ns (fast) | `make own-gray-slow`, `own-gray-fast` on route3 |
| static IR drop | 3% per rail | 0.15% (1.8 mV) on the worse rail at 84.0 mW | signoff5 |
| utilization after scan replacement, core less keep-out | 53% at the start | 52.8% | `make own-utilization` |
| DRC, LVS, routing, antennas | clean | no marker, opens, shorts or antenna violations; LVS matches | signoff5 |
| scan chains | 16, one domain each, shift through every chain | 16 chains, 7,264 flops, shift passes on the final netlist | `make own-scan-final` on route3 |
| throughput, workload run | 4 x 100 MSym/s | 400 MSym/s | signoff5 bench |
| lane-clock simulation, 40,000 core cycles | no over- or underflow, lanes aligned | passes | `make own-laneclock` |
| four-state reset simulation | no unknown control output after reset | passes | `make own-fourstate` |
| RTL coverage of the bench | 90% of lines and branches | 99.2% of lines, 96.5% of branches | signoff5 |
| mutants | 85% of 30, 70% of 20 | 28 of 30 and 20 of 20 caught | signoff5 |
| power, workload run | no limit | 84.0 mW, of which 33.4 mW in the clock network | signoff5 |
| size | about 35,000 cells | 65,207 logic cells at FFE_TAPS = 3 | signoff5 size |

The size is about 1.9 times the planned 35,000 cells because a lane datapath measures about 14,000 cells against the 6,400 planned. FFE_TAPS, the sizing parameter, is set to 3, the value nearest the plan, and nothing was added or removed to meet a count.

Open items: one `make signoff` from a clean checkout (about two and a half hours at eight threads), the timing models of the hand-off views, which miss the model check's bound of 10 ps by up to 15 ps at the core ports and 187 ps at scan inputs with long port nets (Integration notes, Timing models), while the abstract passes its check in a small top, and two mutants of the all-modules draw (survivors 12 and 26) that change nothing at the ports and stand as weaknesses of the bench (design review, Status). The core clock's insertion delay of 2.597 ns leaves 0.103 ns to its limit of 2.7 ns, the least margin of any target.

### Outline for RTL freeze

The floorplan script derives the outline from 53% utilization of the measured area after scan replacement (922,769 um2 of cells, 105,438 um2 of scan growth and 701,578 um2 of macros), and every routed run uses it.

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
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the unit benches, the document check, the lane-clock and four-state simulations, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check and the Gray report with their planted faults |
| `make signoff` | every stage from synthesis to GDS, then `signoff run signoff/tte.toml` and the project's own scripts (four-state and lane-clock simulations, scan shift on the final netlist, Gray report and clock insertion and skew at both corners, utilization, the model and abstract checks of the hand-off views, and the planted faults of the Gray, clock, model and abstract checks); a script's miss is accepted only while `signoff/pending` lists it |
| `make place`, `make scan-stitch`, `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | the flow up to each stage; each stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views in `build/tte/views`: GDS, abstract LEF, Liberty for both modes at both corners, netlists with the scan chain table, SPEF at three corners and resolved SDC for both modes |
| `make check-model`, `make check-abstract` | each timing model in a small top against flat timing of the routed block, and the abstract LEF in a small top floorplan (keep-out, routing to every pin, supply straps joined from TopMetal2); `check-model-faults` and `check-abstract-faults` plant a fault in a copy of each view |
| `make layout-image` | the layout picture above, from the final GDS (`scripts/layout_image.py`) |
| `make units`, `make laneclock`, `make fourstate`, `make scan-shift` | the unit benches, the lane-clock and four-state simulations, and the shift simulation on the stitched netlist |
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
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the runs table, one record per run, and the layout picture |
