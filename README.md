# Marialite-TS

Marialite-TS is the four-lane timeframe traffic shaper of a detector readout switch, in IHP SG13G2.
It takes four receive lanes on their own 80 MHz recovered clocks, aligns them on timeframe markers, checks the CRC-32 of every fragment, queues the words in eight two-port 512x32 SRAMs as sixteen virtual output queues, and sends them through a crossbar that rotates every slot to four valid/ready output streams at 115 MHz.
The block is one flat level, `marialite_ts`, with an L-shaped outline that fits around the receive PHY, and the chip places four copies.

![Routed layout](runs/layout_routed.png)

The picture is the routed GDS of run r05, with the eight SRAMs in one column and the PHY's notch at the lower left (`runs/layout_placed.png` shows the placement of run r02).

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Lost words, workload at 256-cycle slots, lanes at +-100 ppm, 7 words of skew | 0 | 0 | r03 |
| Lane load in the workload | >= 99% | 99.79% | r03 |
| Bench runs, 40 s budget | 12 runs, 40 s | 11 runs pass, 31.4 s | r04 |
| Line and branch coverage | 90% | 100% and 100% | r03 |
| Mutants caught | 85% of 30, 70% of 20 control | 90%, 95% | r04 |
| Placed setup slack, func, slow corner, ideal clocks, 5% derate | >= -0.43 ns | +0.093 ns, TNS 0 | r02 |
| Routed setup slack, sign-off, func, slow corner | >= 0 | -1.046 ns, 10 endpoints (open) | r05 |
| Routed hold slack, sign-off, fast corner | >= 0 | -0.103 ns, 6 endpoints (open) | r05 |
| Standard cells | about 31,000 | 38,789 logic cells at synthesis, 47,007 with buffers | r05 |
| Starting utilization over the L | 52% | 60.6% after placement (open) | r02 |
| Gray bus delay and spread, slow / fast | 4.0 ns, 1.0 ns | 0.553 / 0.222 ns, 0.254 / 0.110 ns | r05 |
| Core clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | 3.350 ns, 1.026 ns (open) | r05 |
| Lane clock insertion and skew, slow corner | 2.7 ns, 0.5 ns | 1.249 ns, 0.135 ns | r05 |
| Scan chains | 12, each passes a shift | 12 pass (941 or 942 core flops, 564 per lane) | r05 |
| Static IR drop | 3% per rail | 0.19% | r05 |
| DRC and LVS of the GDS | clean | clean | r05 |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL: slack, clocks, electrical, record | r05 |

Runs r03 and r04 are `make bench` at commits f022aab and c6fbbe1, run r02 is `make flow` at commit f022aab, r01 is the same flow at commit de5f1e1 with `DEPTH` 16, and r05 is the back end and a full `signoff run` on the placement of r02 with the flow scripts of commit a12724c, less its repair pass after routing.
The run table and the records of the runs are in `runs/`.

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the reference model (`model/`), the full RTL (`rtl/`), the top-level testbench (`tb/`) with mutants and coverage, the constraints of both modes (`constraints/`), and the flow through placement on the L floorplan (`flow/`), with its checks.
The back end (scan stitching, clock trees, routing, GDS) runs, and a first full sign-off run has been recorded with every miss listed.

Open (every miss of a check also stands in `signoff/pending`):

- The design is not signed off. The first full run (r05) fails setup by 1.05 ns and hold by 0.10 ns, core clock port skew and clock slew, and slew and capacitance limits on 43 and 33 pins. The core tree clocks the bank registers 1.0 ns after the earliest sinks (3.35 ns insertion, 1.03 ns skew at the slow corner), which causes the setup miss. The planned trunk down the SRAM column is not built yet.
- The repair pass after routing (`flow/route_repair.tcl`) has not been judged by sign-off yet, and the hand-off views (LEF, Liberty, SPEF and the SDCs as a set) are not written yet.
- RTL freeze is not declared, and the outline has not been resized to 52% starting utilization.
- Utilization over the L is 60.6% after placement against the planned 52%, because the design has about 39,000 logic cells against the 31,000 planned. The outline is resized when the RTL is frozen.
- The locked limit `cells = 62000` is twice the planned size of the requirements.
- The runs table of sign-off figures (`runs/signoff.csv`) does not exist yet, so the record check fails.
- Four mutants survive the bench (within the bars, but each still needs a better test): an inverted term of the deskew's pairwise age compare (`ts_deskew.sv`, pair order), which a mirrored two-against-two tie did not catch either, the SRAM write disable in test mode, the missing reset of one page's end flag, and a redundant valid term of the queue manager's start condition. The survivor in bit 1 of a `CRC_ERRORS` counter is caught since run r04.
- The RTL does not compile in Icarus (unpacked array parameters in `ts_deskew` and `ts_regs`), so the four-state check runs on the synthesized netlist.
- At slot lengths of 157 to 162 cycles the model needs exactly 32 of 32 pages, with no margin, and it leaves out the deskew burst and synchronizer jitter.

## Using it

The tools are the installed `signoff` command (the project's sign-off, version 1.6d), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: bench, mutants and coverage under `signoff`, the model check, the flow through placement, `signoff --early`, the floorplan check and the negative cases of the own checks. `.ci/run` calls it. |
| `make bench` | `signoff run signoff/marialite_ts.toml --only lock,design,bench,mutants,coverage` |
| `make flow` | Synthesis, floorplan, scan replacement, power grid and placement in `build/flow/results/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Utilization over the L, keep-outs, pin sides, macro orientation and routing layers of the placed design |
| `make model-check` | The reference model's quick check, and its case that must fail |
| `make picture` | The layout picture of a database |
| `make backend` | Scan stitching, clock trees, routing, repair after routing and the GDS |
| `make checks` | The own checks: four-state, clock trees, Gray buses, utilization over the L and scan shift |
| `python3 model/ts_model.py --sweep` | The full queue-depth sweep (about five minutes) |

Each flow stage saves a database and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder.
