# Marialite-TS

Marialite-TS is the four-lane timeframe traffic shaper of a detector readout switch, in IHP SG13G2.
It takes four receive lanes on their own 80 MHz recovered clocks, aligns them on timeframe markers, checks the CRC-32 of every fragment, queues the words in eight two-port 512x32 SRAMs as sixteen virtual output queues, and sends them through a crossbar that rotates every slot to four valid/ready output streams at 115 MHz.
The block is one flat level, `marialite_ts`, with an L-shaped outline that fits around the receive PHY, and the chip places four copies.

![Placed layout](runs/layout_placed.png)

The picture is the placed design of run r02 (standard cells blue, SRAMs orange, the PHY notch grey).

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Lost words, workload at 256-cycle slots, lanes at +-100 ppm, 7 words of skew | 0 | 0 | r03 |
| Lane load in the workload | >= 99% | 99.79% | r03 |
| Bench runs, 40 s budget | 12 runs, 40 s | 11 runs pass, 31.4 s | r04 |
| Line and branch coverage | 90% | 100% and 100% | r03 |
| Mutants caught | 85% of 30, 70% of 20 control | 90%, 95% | r04 |
| Placed setup slack, func, slow corner, ideal clocks, 5% derate | >= -0.43 ns | +0.093 ns, TNS 0 | r02 |
| Standard cells | about 31,000 | 38,791 logic cells at floorplan, 47,015 with synthesis buffers | r02 |
| Starting utilization over the L | 52% | 60.6% after placement (open) | r02 |
| Gray bus delay and spread | 4.0 ns, 1.0 ns | 0.688 ns, 0.244 ns, placed with ideal clocks | r01 |
| Clock insertion and skew | 2.7 ns, 0.6 / 0.5 ns | not measured: no clock tree yet | |
| Static IR drop | 3% per rail | not measured | |
| Sign-off | SIGNOFF PASS in both modes | not run in full; `--only` and `--early` runs pass their groups | r02, r03 |

Runs r03 and r04 are `make bench` at commits f022aab and c6fbbe1, run r02 is `make flow` at the same commit, and r01 is the same flow at commit de5f1e1 with `DEPTH` 16.
The run table and the records of the runs are in `runs/`.

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the reference model (`model/`), the full RTL (`rtl/`), the top-level testbench (`tb/`) with mutants and coverage, the constraints of both modes (`constraints/`), and the flow through placement on the L floorplan (`flow/`), with its checks.

Open, each listed in `signoff/pending`:

- The design is not signed off. Scan stitching, clock trees, routing, the GDS and a full sign-off run are not done yet.
- Utilization over the L is 60.6% after placement against the planned 52%, because the design has about 39,000 logic cells against the 31,000 planned. The outline is resized when the RTL is frozen.
- The locked limit `cells = 62000` is twice the planned size of the requirements.
- The own scan-shift, clock-tree and Gray-bus reports cannot pass before the chains and trees exist.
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
| `python3 model/ts_model.py --sweep` | The full queue-depth sweep (about five minutes) |

Each flow stage saves a database and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder.
