# Marialite-TS

Marialite-TS is the four-lane timeframe traffic shaper of a detector readout switch, in IHP SG13G2.
It takes four receive lanes on their own 80 MHz recovered clocks, aligns them on timeframe markers, checks the CRC-32 of every fragment, queues the words in eight two-port 512x32 SRAMs as sixteen virtual output queues, and sends them through a crossbar that rotates every slot to four valid/ready output streams at 115 MHz.
The block is one flat level, `marialite_ts`, with an L-shaped outline that fits around the receive PHY, and the chip places four copies.

![Routed layout of run r23](runs/layout_r23_routed.png)

The picture is the final GDS of run r23 (release 1.4), with the eight SRAMs in one column and the PHY's notch at the lower left; decap cells are marked green and the spare clusters red.

Release 1.4 is a new layout of the RTL with three mends of the deskew and the lane error counters, on the flow of release 1.2.
It is signed off by run r23 (`runs/r23_release_1_4.rst`): the flow of commit db13bcf in a fresh clone with an empty build folder at six threads, then `signoff run signoff/marialite_ts.toml --record` at commit 5b89699 on that build, which gave `SIGNOFF PASS marialite_ts: 30 passed; not applicable: rebuilt, levels, faults, record` in both modes at the slow, typical and fast corners. The own checks (on the SPEF of an earlier sign-off of the same build), the view checks, the strict antenna deck, the model check and the probe build with the witness runs passed in the same clone, each with its bad cases failing.
Those steps were run by hand, side by side. Run r24 (`runs/r24_make_signoff.rst`) then ran them as the one command, `make -j2 signoff RUN=r24 NUM_CORES=6 SIGNOFF_RECORD=1` at commit 65e7331 in a fresh clone with an empty build folder, which ended with status 0 and the same `SIGNOFF PASS` line. Its final DEF, netlist and routed database equal r23's byte for byte, its SPEF files differ only in their date line, and sign-off's figures are r23's apart from the run times, so r23's figures below stand for both runs. The commits after 5b89699 add only documents and run records.
An earlier sign-off of the same build failed only its goal of at most 2,000 cells added against release 1.0 (12,843), a goal set when release 1.2 laid out 1.0's netlist again; a new synthesis renames thousands of gates, so the goal is gone from the configuration.
Release 1.4 has had no release run, because the slot latency after a `tx<n>_ready` hold misses the requirements' limit and stands in `signoff/pending`, so it is signed off but not released.

What changed since release 1.2, and why:

- The deskew no longer lets one lone marker stop the traffic. A lane released alone while other lanes take part leaves the last released number as it was, a marker that is not newer than that number still votes when every taking-part lane holds its number (a restarted numbering), the number is forgotten while no lane takes part, and a rejoining lane drops at most its first stale marker. Before, one corrupted marker released alone, a failing PHY's random marker or a restart of the timing system made every later timeframe stale until a core reset.
- `DECODE_ERRORS` counts words flagged `err` only. The elastic buffer's loss flag now travels beside `err` instead of in it, so a loss into a full buffer counts in `OVERFLOWS` alone and still marks its fragment bad.
- `CRC_ERRORS` and `DECODE_ERRORS` count only the words that the queue manager writes, so the words that the deskew streams after the queue's own cut (no page, or the 769th word) and a later stray end word no longer count.
- The bench's `deskew` and `errors` runs check each of these cases; every new check fails on the RTL of release 1.2 and passes on this RTL.
- The ports, pins, pin order and outline are held to release 1.0's routed database by sign-off's `[frozen]` table, so the chip places the block as before. The logic is no longer held, since the mends change it.
- The build of release 1.0's database for that comparison (`make release-1.0`) had inherited this checkout's `VERILOG_FILES` and synthesized the current RTL. That went unseen while the RTL was 1.0's; the build now reads only its own commit's files.

Revision 2 (release 1.3: page-exhaustion flags in `STATUS` bits 8:5 and `ID` 0x4D54_5302, `doc/revision2.rst`) was made as a metal-only change on release 1.2's routed database and signed off by run r22 (`runs/r22_release_1_3.rst`), but not released.
It does not carry the mends of release 1.4.
Its stage, patches and configuration (`eco/`, `signoff/marialite_ts_eco1.toml`) stay in the tree outside the build and CI, and run at commit 685a877, where `make signoff` builds release 1.2 from commit 208470b and the change on it.

Release 1.2 is commit 208470b, which adds documents to commit f6436bd, the one that its build ran.
It is signed off by run r18, `make -j2 signoff RUN=r18 NUM_CORES=6 SIGNOFF_RECORD=1` at commit f6436bd in a fresh clone with an empty build folder, which gave `SIGNOFF PASS marialite_ts: 30 passed; not applicable: rebuilt, levels, faults, record` in both modes at the slow, typical and fast corners (`runs/r18_release_1_2.rst`, with the table of 1.0 against 1.2).
Its release run r19, `signoff run signoff/marialite_ts.toml --release` at commit 208470b on r18's build, gave `SIGNOFF PASS marialite_ts: 31 passed; not applicable: rebuilt, levels, faults` (`runs/r19_release.rst`).
It is rebuilt by `make signoff NUM_CORES=6` (named `signoff-1.2` from commit c76c301 to 685a877) in a fresh clone of commit 208470b with an empty build folder; that also builds release 1.0's database from commit 588d76f for the frozen comparison (`make release-1.0`), and `make -j2 signoff` runs the two side by side.

What changed since release 1.1, and why:

- A new layout of the same netlist, with the same ports, pins, pin order and outline, checked by sign-off's `[frozen]` table against release 1.0's routed database, so that the chip can place it where it placed 1.0. The RTL, the constraints and the requirements' figures are unchanged.
- 101 clusters of spare cells (1,111 cells), so that a logic fix after tape-out needs the metal layers only (`flow/spares.tcl`, `make check-spares`, the hand-off list `marialite_ts_spares.csv`).
- Decap cells placed before detailed routing, first beside the clock roots, the SRAMs and the output stages and then where the flow's static drop is highest, for a budget of ten times the switched capacitance of a core cycle (`flow/decap.tcl`, `make check-decap`).
- A buffer ahead of each core clock leaf whose extracted arrival leads the latest flop by more than 0.42 ns, to bring the core clock's skew under about 0.45 ns.
- The repair at global route keeps slew and capacitance 40% under their limits, and the ECO stage sizes drivers up for setup in place. A tenth of the nets over 400 um came out of detailed routing with nearly twice their estimated capacitance, and in 1.2 a crossbar path of two such nets on weak drivers was 0.777 ns short after routing, where 1.0 had met it by one buffer that its repair happened to add (`runs/r17_route_estimate.rst`).

Runs r14 to r17 led there: r14 lost 1.4 ns in a free legalization among the decap cells (`runs/r14_release_1_2_first.rst`), r15 locked the unchanged cells and found no room for 128 (`runs/r15_repair_lock.rst`), r16 let new cells take the place of decap cells and ended 30 ps short in the flow's report (`runs/r16_release_1_2_partial.rst`), and r17 found the cause of the slow nets (`runs/r17_route_estimate.rst`).

Release 1.1 is commit 584b80d.
It adds to release 1.0 the queue depth at the slot lengths with no page to spare (run r11, `runs/r11_queue_depth.rst`).
The reference model now holds the deskew hold and burst, synchronizer jitter and the write port, and the probe bench replays its worst cases on the RTL with the lanes at exactly +-100 ppm.
No word was lost, so the RTL, the flow and the layout are those of release 1.0.
The design is signed off by run r12, `make signoff RUN=r12 NUM_CORES=6` at commit 8814086 in a fresh clone with an empty build folder.
It gave `SIGNOFF PASS marialite_ts: 30 passed; not applicable: frozen, rebuilt, levels, faults` in both modes at the slow, typical and fast corners, with the outline goals and the record check at 23 of 23, and every own check passed with its bad cases failing (`runs/r12_release_1_1.rst`).
Its figures equal those of r09, and its views other than the GDS and SPEF are byte for byte r09's.
The release run r13, `signoff run signoff/marialite_ts.toml --release` at commit 584b80d on the build of r12, gave `SIGNOFF PASS marialite_ts: 30 passed; not applicable: frozen, rebuilt, levels, faults` (`runs/r13_release.rst`).
It is rebuilt by `make signoff NUM_CORES=6` in a fresh clone of commit 584b80d with an empty build folder.

Release 1.0 is commit 588d76f, signed off by run r09 (`make signoff RUN=r09 SIGNOFF_RECORD=1 NUM_CORES=6` at commit eda2a31) and its release run r10 (`runs/r10_release.rst`).
It is rebuilt by `make signoff NUM_CORES=6` in a fresh clone of commit 588d76f with an empty build folder.
The hand-off views and how the chip uses them are described in `doc/integration.rst`.

## Targets and results

Each figure names its run. The figures of release 1.4 are those of run r23 (`runs/r23_release_1_4.rst`), on the layout of the mended RTL; the columns of earlier releases are in the records of r18 (1.2) and r09 (1.0). No figure rests on an abstract or a typical-only model: the SRAM has Liberty views at every corner, and the timing, power and drop figures are sign-off's on the extracted layout.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Lost words, workload at 256-cycle slots, lanes drifting 360 ppm apart | 0 | 0 | r23 |
| Lost words, skew run at 7.04 lane words with the early lane at its fullest phase | 0 | 0, early buffer at most 11 of 14 words at the tolerance (probe build) | r23 |
| Lost words at the model's worst case of each slot length from 156 to 162, lanes at exactly +-100 ppm | 0 | 0, input 0 needs all 32 of its pages at 157 to 161 (probe build) | r23 |
| Pages of one input, every spread map and slot length from 16 to 256, model with the deskew hold, burst and jitter | 32 | 32 at 156 to 162 cycles, at most 31 elsewhere | r11 |
| Lane load in the workload | >= 99% | 99.79% | r23 |
| Slot latency, boundary to first word at the pins | 6 cycles | missed after a `tx<n>_ready` hold: 7 cycles in the probe build's pages run of release 1.2 (44 slots), 8 cycles with holds of 1 to 12 cycles that end 3 to 12 cycles before the boundary (a stimulus that the project's benches do not run), up to 14 by the design's mechanism (in `signoff/pending`); 5 cycles in every measured slot that no hold has left behind (probe build), 6 where the slot begins with a page move | r23; pages run of r18's commit |
| Line and branch coverage | 90% | 100% and 100% (658 lines, 222 branches) | r23 |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7%, 95% (the two survivors of release 1.2, below) | r23 |
| Setup slack, worst over modes and corners | >= 0 | +0.423 ns (+0.305 in release 1.2) | r23 |
| Hold slack, worst over modes and corners | >= 0 | +0.0975 ns (+0.0995 in release 1.2) | r23 |
| Core clock insertion and skew, slow / fast corner, project's clock report on sign-off's SPEF | 2.7 ns, 0.6 ns | 2.199 and 0.434 ns / 0.969 and 0.171 ns; sign-off's own skew figure 0.402 ns | r23 |
| Lane clock insertion and skew, slow corner | 2.7 ns, 0.5 ns | at most 1.009 ns and 0.210 ns | r23 |
| Gray bus delay and spread, slow / fast corner | 4.0 ns, 1.0 ns | at most 0.585 / 0.240 ns, spread at most 0.207 / 0.085 ns | r23 |
| Starting utilization over the L | 52% | 51.9% at release 1.0's start (54.14% after placement in r23) | r09, r23 |
| Standard cells, against the corrected plan of about 39,000 logic cells (the requirements' estimate is 31,000) | ceiling 62,000 | 38,954 logic cells at synthesis, 47,223 with buffers (sign-off's count) | r23 |
| Scan chains | 12, each passes a shift | 12 pass (942 or 943 core flops, 564 per lane) | r23 |
| Control outputs unknown after reset | none | none in 759 core cycles | r23 |
| Static IR drop | 3% per rail | 0.163% (1.95 mV) on VDD, 0.080% on VSS (0.251% on VDD in release 1.2) | r23 |
| Decap capacitance, typical corner | 3,156 pF (ten times 316 pF switched a cycle) | 3,085 pF in 93,003 cells | r23 |
| Spare cells | every row point within 150 um of a full cluster | 101 clusters, 1,111 cells, 148.3 um | r23 |
| Unchanged against release 1.0 (sign-off's frozen table) | ports, pins, pin order, outline | 0 changes | r23 |
| DRC and LVS of the GDS | clean | clean | r23 |
| Antennas, strict copy of the kit's deck | ratio up to 220 | no violation | r23 |
| Outline | 2,080 x 2,370 um | 2,080 x 2,370 um, 4,929,600 um2 | r09, r23 |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS (no release run) | r23, r24 |

The records of the runs are `runs/r23_release_1_4.rst` (with the table of 1.2 against 1.4), `runs/r24_make_signoff.rst`, `runs/r18_release_1_2.rst`, `runs/r09_clean_signoff.rst` and `runs/r12_release_1_1.rst`, with the run table in `runs/runs.rst` and sign-off's figures in `runs/signoff.csv`.

## Outline

| Figure | Value |
| --- | --- |
| Bounding box | 2,080 x 2,370 um, 4,929,600 um2 |
| Notch (receive PHY) | 700 x 1,100 um at the lower left |
| L outline | 4,159,600 um2 |
| L core (10 um margin, on rows and sites) | 4,064,514 um2 |
| Cells at the start, scan netlist | 904,252 um2 of standard cells, 1,205,201 um2 of SRAM |
| Starting utilization over the L core | 51.9% |

The cell area is that of the scan netlist as placed by the floorplan, before any buffering, in the build of run r09.

## RTL freeze

The RTL was frozen at commit f022aab.
It changed once since, at commit b9b9df6, for the three faults of the deskew and the lane error counters that the bench's new `deskew` and `errors` checks show on the earlier RTL.
An RTL change needs a reason from a report or a failing test.
Coverage (90% of lines and branches) runs in CI with the bench and the mutants.

## What is closed and what is open

Closed: the specification, the interface, the integration notes and the review table (`doc/`), the reference model (`model/`), the RTL (`rtl/`) with the deskew and counter mends, the top-level testbench (`tb/`) with its checks of those faults, its skew run, mutants and coverage, and the probe build for figures that the pins do not show, the constraints of both modes (`constraints/`), the flow from synthesis to GDS (`flow/`) with its own clock and reset trees, spare clusters, decap, a diode at every input, a slew and capacitance margin at global route and an ECO stage on the routed database that sizes for the limits and for setup, the hand-off views of both modes (`make views`) with the spare list and their read-back checks, and the own checks.

Open: a release run (`signoff run --release`), which the slot latency miss blocks; and revision 2 on the mended RTL, since its patches apply at commit 685a877 only and release 1.3 lacks the mends.
`signoff/pending` holds one row, the slot latency after a `tx<n>_ready` hold, which misses the requirements' six cycles (see below).

Open, and weaknesses noted:

- The core clock's skew is 0.434 ns at the slow corner (project's clock report on sign-off's SPEF, 0.402 ns by sign-off's figure), from `u_banks0.out_bank` at 1.765 ns to `u_banks3.write_data_q[7]` at 2.199 ns, under the 0.6 ns limit but above the 0.42 ns that the padding after routing aims at; the padding picked two east-strip leaves in r23.
- The static drop is 0.163% (1.95 mV) in r23, against 0.251% in release 1.2 and 0.087% in release 1.0, within the 3% limit. Run r20 (`runs/r20_ir_drop.rst`) found no fault in 1.2's grid metal: the drop solver cuts 5 nm slices through the rails where decap pin fingers meet logic pin fingers, so the figure depends on where the decap cells land and overstates the drop wherever they sit on a rail fed from one side. The change in r23 was not traced.
- The frozen table holds ports, pins, pin order and outline against release 1.0. It does not hold the logic, which the mends change; `equiv` and `rtl` prove the netlist against this RTL.
- The spare clusters reach every row point within 148.3 um on 5 um samples (`make check-spares`), 1.7 um inside the 150 um of the plan. Points inside the SRAMs and in the blocked strips between bank pairs lie further from a cluster (up to 310 um in release 1.2, not measured in r23), since no cell can stand there.
- Dynamic IR drop is not analysed. The flow's own static analysis, which ranks the rows for decap, puts its sources on the straps at the tool's default pitch and uses a default activity, so it reads about 11% of drop on VDD. It is used only to rank the rows, and sign-off's figure (every TopMetal1 stripe a source) is the one reported.
- The slot latency misses the requirements' limit of 6 cycles after a `tx<n>_ready` hold, and this stands in `signoff/pending`. A held output stays behind by the words that it held while its queues keep data, and the first word of each slot in that time comes later by as many cycles: 7 cycles were seen in the probe build's pages run of release 1.2 (44 slots) and 8 cycles with holds of 1 to 12 cycles ending 3 to 12 cycles before the boundary, a stimulus that the project's benches do not run, and the mechanism allows up to 14 cycles (5 plus the 9 words that the ten-entry skid buffer can hold ahead of the word in passage), which no run has measured. The probe build measures only the slots that no hold has left behind, all at 5 cycles.
- The model's cross check compares the closed form with the cycle replay, and both take their write cycles from one function, so an error in that schedule (a hold offset inside it, or a shifted `HOLD_MIN`) is not seen. Only the witness runs, which compare with the RTL's own write cycles, can find it. The drift of the hold between timeframes is not cross-checked.
- Two mutants survive the bench, each argued equivalent but not proved: the reset of one page's end flag (`ts_queue_manager.sv:261`), which is written at every allocation before it is read, and the valid term of `wr_valid & wr_first` (`ts_queue_manager.sv:165`), redundant because the deskew raises `wr_first` only with `wr_valid`.
- The sign-off bench's lane periods are 12.498 and 12.5025 ns, +160 and -200 ppm from 12.5 ns. The runs at exactly +-100 ppm are in the probe build (`make bench-witness`), since the sign-off bench has its twelve runs.
- Beyond the skew tolerance of 7 words, a late marker may be aligned or discarded, depending on the clock phases, up to the round length plus one core cycle (about 9.0 lane words at `DEPTH` 14); a later marker is discarded when its timeframe was released on at least two lanes.
- A loss into a full elastic buffer that is still pending when a lane is disabled is carried by the lane's next stored word after it is enabled again, so that word's fragment is marked bad and the loss is counted then. The documents do not say whether a disable or a lane reset should drop it. The bench's failing-PHY case sends one plain word after its noise to keep the loss out of the traffic that it checks.
- A lone lane that is released (all other taking-part lanes without a marker in the round) does not set the last released number, so a marker repeated alone on one lane would be released again. When a timeframe is released on one lane alone and the other lanes' markers of it come after the round, those lanes are released together later instead of discarded, out of step with the lone lane.
- The RTL does not compile in Icarus (unpacked array parameters in `ts_deskew` and `ts_regs`), so the four-state check runs on the synthesized netlist.
- The queues have no page to spare at 156 to 162-cycle slots. The model, which now holds the deskew hold and burst, synchronizer jitter and the write port, needs 32 of 32 pages there, and the RTL needs all 32 at 157 to 161 cycles in the witness runs, losing no word (run r11). The model bounds the RTL from above, since it frees a page one read later, and it does not snap a timeframe's start to its lane's clock edge.
- The witness runs aim input 0 only, at the minimum hold of the worst case. Holds other than the worst are swept by the model but not run on the RTL, and the RTL simulation has no synchronizer jitter.
- The LEF's antenna areas carry no layer, and the block alone cannot show that the chip's nets into its inputs pass the strict antenna deck. Only the chip's GDS can show it.
- Metal density is not checked, by sign-off or here, and the block has no metal fill. The kit's extra DRC rules ran in r09 but not in the release run, which leaves them out at this size.

## Using it

The tools are the installed `signoff` command (the project's sign-off, version 1.6d), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: bench, mutants and coverage under `signoff`, the model check, the flow through placement, `signoff --early`, the floorplan check, the probe build with the witness runs, and the negative cases of the own checks. `.ci/run` calls it. |
| `make signoff` | The flow from a clean checkout to GDS, release 1.0's database for the frozen comparison, the hand-off views, `signoff run` in full, the own checks on the final database with sign-off's SPEF and their bad cases, the view checks, the strict antenna deck, the model check, the probe build with the witness runs, and a row of the run table. `SIGNOFF_RECORD=1` renews `runs/signoff.csv` and `RUN=` names the row. |
| `make bench` | `signoff run signoff/marialite_ts.toml --only lock,design,bench,mutants,coverage` |
| `make flow` | Synthesis, floorplan, scan replacement, power grid, placement and reset trees in `build/flow/results/` |
| `make gds` | The rest of the flow: scan stitching, clock trees, global and detailed routing, repair after routing, the ECO stage, fill and the GDS |
| `make views` | LEF, netlist and GDS, Liberty of each mode and corner, SPEF of each corner, the SDCs of both modes and the register-port report, in `build/flow/handoff/` |
| `make check-views` | The views read back in fresh OpenROAD sessions, and the LEF against the outline and the GDS pins |
| `make antenna-strict` | The stricter copy of the kit's antenna deck on the final GDS (about 11 minutes), with `make antenna-strict-case` |
| `make bench-probes` | The bench built with probes into the design: elastic fill, slot latency and counters read or cleared in their counting cycle, with `make bench-probes-cases` |
| `make bench-witness` | The model's queue-depth witnesses and the skew run, in the probe build with the lanes at exactly +-100 ppm, each witness compared with the model's replay of its write cycles, with `make bench-witness-cases` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Utilization over the L, keep-outs, pin sides, macro orientation and routing layers of the placed design |
| `make checks` | The own checks: four-state, clock trees, Gray buses, utilization over the L, scan shift, spare cells and decap by region |
| `make check-spares` | The spare cells by kind and cluster, their ties and open outputs, and the largest distance from a row point to a full cluster |
| `make check-decap` | The decap capacitance by region of the L |
| `make decap-cap`, `make decap-cap-check` | The decap cells' capacitance from ngspice into `flow/decap_cap.txt`, or compared with it |
| `make release-1.2` | Release 1.2's routed database from commit 208470b in `build/release_1_2/` |
| `make release-1.0` | Release 1.0's routed database, built from commit 588d76f in `build/release_1_0/`, the start of the frozen comparison |
| `make check-cases`, `make check-views-cases` | The bad inputs on which each own check must fail |
| `make model-check` | The reference model's quick check, and its cases that must fail (28 pages, and the replay's hold 8 cycles off) |
| `make picture`, `make layout-image` | The layout picture of the placed database or of the GDS |
| `python3 model/ts_model.py --sweep --witness-file tests/cases/page_witnesses.txt --workers 10` | The full queue-depth sweep with the write-side effects, and the witness file (about 45 minutes) |

Each flow stage saves a database and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder.
`make signoff` must run on a clean working tree, since its view step remakes any stage whose scripts have changed.
The stages are keyed on `NUM_CORES` as well, because the router and the placer give other results at another thread count, so a run that is to reproduce r23 uses `NUM_CORES=6`, the default.
