# Marialite-TS

Marialite-TS is the four-lane timeframe traffic shaper of a detector readout switch, in IHP SG13G2.
It takes four receive lanes on their own 80 MHz recovered clocks, aligns them on timeframe markers, checks the CRC-32 of every fragment, queues the words in eight two-port 512x32 SRAMs as sixteen virtual output queues, and sends them through a crossbar that rotates every slot to four valid/ready output streams at 115 MHz.
The block is one flat level, `marialite_ts`, with an L-shaped outline that fits around the receive PHY, and the chip places four copies.

![Routed layout](runs/layout_routed.png)

The picture is the routed GDS of run r08, with the eight SRAMs in one column and the PHY's notch at the lower left (`runs/layout_placed.png` shows the placement of run r02).

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Lost words, workload at 256-cycle slots, lanes at +-100 ppm, 7 words of skew | 0 | 0 | r06 |
| Lane load in the workload | >= 99% | 99.79% | r06 |
| Line and branch coverage | 90% | 100% and 100% | r06 |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7%, 95% | r06 |
| Setup slack, sign-off, func, slow corner | >= 0 | +0.199 ns | r08 |
| Hold slack, sign-off, worst over modes and corners | >= 0 | +0.057 ns (func, fast corner) | r08 |
| Core clock insertion and skew, slow / fast corner | 2.7 ns, 0.6 ns | 2.211 ns and 0.556 ns / 0.995 ns and 0.219 ns | r08 |
| Lane clock insertion and skew, slow corner | 2.7 ns, 0.5 ns | at most 0.973 ns and 0.232 ns | r08 |
| Gray bus delay and spread, slow / fast corner | 4.0 ns, 1.0 ns | at most 0.504 / 0.210 ns, spread at most 0.222 / 0.090 ns | r08 |
| Starting utilization over the L | 52% | 51.9% (54.1% after placement) | r08 |
| Standard cells | about 31,000 | 38,789 logic cells at synthesis, 47,007 with buffers | r08 |
| Scan chains | 12, each passes a shift | 12 pass (941 or 942 core flops, 564 per lane) | r08 |
| Control outputs unknown after reset | none | none in 759 core cycles | r08 |
| Static IR drop | 3% per rail | 0.09% | r08 |
| DRC and LVS of the GDS | clean | clean | r08 |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS | r08 |

Run r08 is `make signoff RUN=r08 SIGNOFF_RECORD=1` at commit ca9df15: the flow to GDS, the hand-off views, `signoff run` in full in both modes at the slow, typical and fast corners, and the own checks with their bad cases, all passing.
Its stages up to detailed routing were built from an empty build folder for run r07 with the same scripts and reused by content.
A plain `signoff run` on the same build at commit 677b680 also gave SIGNOFF PASS, with the record check comparing its figures against `runs/signoff.csv`.
Run r06 is `make bench` at commit c3ef7ff, and r07 is the first full run on the resized outline, before the ECO stage.
The run table and the records of the runs are in `runs/`.

## Outline

| Figure | Value |
| --- | --- |
| Bounding box | 2,080 x 2,370 um, 4,929,600 um2 |
| Notch (receive PHY) | 700 x 1,100 um at the lower left |
| L outline | 4,159,600 um2 |
| L core (10 um margin, on rows and sites) | 4,064,514 um2 |
| Cells at the start, scan netlist | 904,252 um2 of standard cells, 1,205,201 um2 of SRAM |
| Starting utilization over the L core | 51.9% |

The cell area is that of the scan netlist as placed by the floorplan, before any buffering, in the build of run r08.

## RTL freeze

The RTL is frozen at commit f022aab, the last change to `rtl/`.
From there on an RTL change needs a reason from a report or a failing test.
Coverage (90% of lines and branches) runs in CI with the bench and the mutants.

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen), the top-level testbench (`tb/`) with mutants and coverage, the constraints of both modes (`constraints/`), the flow from synthesis to GDS (`flow/`) with its own clock and reset trees and an ECO stage on the routed database, the hand-off views (`make views`), and the own checks.
The design is signed off by run r08 (SIGNOFF PASS, every own check passing).

Open, and weaknesses noted (`signoff/pending` holds only the row on the locked cell limit):

- The core clock's skew (0.556 ns in the own report, over every sink) is 44 ps inside its 0.6 ns limit, the smallest margin of the clock targets.
- The locked limit `cells = 62000` is twice the planned size of the requirements.
- Two mutants survive the bench, each argued equivalent but not proved: the reset of one page's end flag (`ts_queue_manager.sv:261`), which is written at every allocation before it is read, and the valid term of `wr_valid & wr_first` (`ts_queue_manager.sv:165`), redundant because the deskew raises `wr_first` only with `wr_valid`.
- The hand-off Liberty models are written for mode `func` only, and the register port's 4.0 ns `set_max_delay` paths are not in them.
- The RTL does not compile in Icarus (unpacked array parameters in `ts_deskew` and `ts_regs`), so the four-state check runs on the synthesized netlist.
- At slot lengths of 157 to 162 cycles the model needs exactly 32 of 32 pages, with no margin, and it leaves out the deskew burst and synchronizer jitter.

## Using it

The tools are the installed `signoff` command (the project's sign-off, version 1.6d), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: bench, mutants and coverage under `signoff`, the model check, the flow through placement, `signoff --early`, the floorplan check and the negative cases of the own checks. `.ci/run` calls it. |
| `make signoff` | The flow from a clean checkout to GDS, the hand-off views, `signoff run` in full, the own checks on the final database with each corner's SPEF, the view checks, and a row of the run table. `SIGNOFF_RECORD=1` renews `runs/signoff.csv` and `RUN=` names the row. |
| `make bench` | `signoff run signoff/marialite_ts.toml --only lock,design,bench,mutants,coverage` |
| `make flow` | Synthesis, floorplan, scan replacement, power grid, placement and reset trees in `build/flow/results/` |
| `make gds` | The rest of the flow: scan stitching, clock trees, global and detailed routing, repair after routing, the ECO stage, fill and the GDS |
| `make views` | LEF, netlist, GDS, Liberty and SPEF of each corner, and the SDCs of both modes, in `build/flow/handoff/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Utilization over the L, keep-outs, pin sides, macro orientation and routing layers of the placed design |
| `make checks` | The own checks: four-state, clock trees, Gray buses, utilization over the L and scan shift |
| `make check-cases`, `make check-views-cases` | The bad inputs on which each own check must fail |
| `make model-check` | The reference model's quick check, and its case that must fail |
| `make picture`, `make layout-image` | The layout picture of the placed database or of the GDS |
| `python3 model/ts_model.py --sweep` | The full queue-depth sweep (about five minutes) |

Each flow stage saves a database and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder.
`make signoff` must run on a clean working tree, since its view step remakes any stage whose scripts have changed.
