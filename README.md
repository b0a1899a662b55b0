# Zoned write staging unit

`zws_top` is the zoned-namespace write staging unit of a QLC SSD controller. It takes zone-append commands and their data from the NVMe front end, gives each append its zone's write pointer, holds the data in a 32 KiB staging buffer, writes every 4 KiB unit to its zone's page-group buffer in DRAM over a 256-bit AXI4 master, and asks the flash scheduler to program each full QLC group, spilling partial groups to pSLC when the group buffers run out. A 552-bit read-return bus passes through on its own clock. The block is implemented flat on ASAP7 at 850 MHz with the project's own Yosys and OpenROAD flow, and it is the first block through that flow.

![Routed layout by unit](doc/img/layout.png)

The picture is the routed layout of release 1.0 (346.0 x 177.1 um), with the SRAMs outlined and named and each standard cell coloured by the unit it belongs to. No wires or power grid are drawn. The eight staging SRAMs form a row across the middle, with the descriptor, tag and zone SRAMs at the west end and the page-table and spill-map SRAMs at the east end. `make picture` draws it (`scripts/layout_picture.py`) from the DEF and netlist that the finish stage writes. Cells whose names carry no unit are given the unit of most of their netlist neighbours, which is an estimate.

## Status

**The last signed-off layout is release 1.0, commit c63eb00 (SIGNOFF PASS, run r12-release), and it contains three faults of the group buffer manager.** A spill reference can repeat the name of a pSLC part that still waits for its merge, a GROUP_BUFFERS written before a later RESUME is never applied, and a release transferred before its program request frees the buffer while the flash scheduler still reads it. The RTL on main repairs all three (commit 2786552). The testbench's `pool`, `early_release`, `spill_names` and `spill_reset` tests fail on the earlier RTL, and they and `pool_retire` pass on the repaired one. `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of c63eb00 gives SIGNOFF PASS with 28 checks passed, and the project's own scripts pass there except the layer RC correlation and the setup margin table, which `signoff/pending` lists.

No layout of the repaired RTL is signed off. Its newest layout is `8_eco` of run r17 (119,807 cells, 0 router violations), after two scripted ECO rounds. A sign-off run on it was stopped before its verdict, and three of its checks had failed by small amounts: setup -0.3 ps at SS on one endpoint, one pin at 324.0 ps of slew against 320 ps, and 9 clock pins at 72.0 ps of slew at TT against 60 ps. `signoff/pending` lists each with its cause. Hold, port skew, DRC, LVS, equivalence, gate simulation and mutants had passed. The flow now adds a third ECO round on `8_eco` that swaps threshold-voltage flavours alone and keeps every wire, and writes `9_eco`, the final layout; it has not yet run on `8_eco` here, because runs r18 and r19, which rebuild r17 from an empty folder, had not reached that layout (`runs/r18-rebuild.rst`, `runs/r19-clock-slew.rst`). The own script `make clock-slew` reads clock slew at TT on every pin of every clock net of the final layout. On run r19's `6_final` it reads up to 160.7 ps against its 60 ps at the inputs of leaf buffers on the trunk nets, which no Vt swap mends, a miss that `signoff/pending` lists.

The hand-off views of release 1.0 are built by `make handoff` at commit c63eb00, from its signed-off layout. On main, `make handoff` builds them from the final layout (`FINAL_STEM`), which is not signed off.

The RTL is frozen. An RTL change needs a reason from a report, a review or a failing test, and its commit names that reason. The outline is fixed: die 346.032 x 177.120 um, core 341.712 x 172.800 um (`flow/floorplan.tcl`), which is 52.0% starting utilization on the r11 netlist.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps uncertainty | setup +12.9 ps at SS, +162.7 ps at TT, +231.7 ps at FF; hold +20.4, +12.2 and +6.1 ps (func and shift) | r12-release sign-off `slack` |
| Through-bus clock | 800 MHz | setup WNS +161.5 ps at SS after extraction; hold met at every corner | r12-release `make handoff` (setup), sign-off `slack` (hold) |
| Register clock | 100 MHz, 300 ps uncertainty | setup WNS +5,341 ps at SS after extraction | r12-release, `make handoff` |
| Scan shift mode | 100 MHz, all checks | every check met at SS, TT and FF, from the scan inputs too | r12-release sign-off `slack` |
| Clocks | port registers within 5% of the period of the mean arrival; clock slew at most 60 ps at TT | port registers pass at every corner and in both modes; clock slew 50.5 ps at most at TT | r12-release sign-off `clocks` |
| Electrical | Liberty's and the constraints' slew and capacitance, a buffer at every port | every port buffered; no slew or capacitance violation at any corner, worst data slew 317.9 ps at SS | r12-release sign-off `electrical` |
| Throughput | at most 128.5 cycles per 4 KiB | 128.07 | sign-off bench check, `test=workload` on the RTL |
| Assigner rate | 1 append per cycle to one zone | 1.00 | sign-off bench check, `test=workload` on the RTL |
| Append to tag SRAM | at most 5 cycles | 4 edges, proved by k-induction at `NUM_OPEN_ZONES` 4 | `make formal` (passes on r12) |
| Size | about 48,000 cells (the size check's bar is 72,000 without buffers and ties) | missed: 106,889 cells after synthesis, 98,572 without buffers and ties; 124,230 in the r12 final layout of the earlier RTL | r16 synthesis, r12-release |
| Starting utilization | 52% | 52.0% at the floorplan, 56.9% after global route | r11, r12 |
| SLVT share | at most 32% of cells | 4.5% | r12-release, `make slvt-share` |
| Scan | 24 chains balanced within 5% | 24 chains of 1,057 to 1,104 flops (4.3% apart), 1 lockup latch; shift simulation passes on the routed netlist | r11 placement, r12-release `make scan-shift` |
| IR drop | at most 2.5% per rail, 1.5 mW per staging SRAM, 0.8 mW per other SRAM | 1.79% on VDD, 1.39% on VSS, at 43.3 mW | r12-release, sign-off `power`, `ir` |
| Setup margin table | a table written before the run: release 1.0 was judged by r10's (100, 250 and 35 ps on `clk_core`), the current flow by r13's losses (95, 35 and 10 ps) | release 1.0: +56.0, +6.9 and -135.2 ps (missed). Current RTL: +95.5, +52.7 and +11.4 ps (met) | r12-release; r17-signoff, `make margin-check` |
| Layer RC correlation | capacitance within 10% on 90% of nets over 20 um; WNS within 3% of the period | missed: 69.2% of nets on release 1.0 and 67.5% of 14,273 nets on r17; WNS 1.18% of the period on `clk_core` on release 1.0 | r12-release; r17-signoff, `make rc-correlation` |
| SRAM hold cells | hold cells per SRAM input pin reported | 98 hold cells on 1,411 pins, 0.07 a pin | r12-release, `make sram-hold` |
| Testbench | every run passes | every run on the RTL, and on the synthesized and final netlists from four starts | r12-release, sign-off `bench`, `gatesim` |
| Comparison with the RTL | the final netlist matches the RTL | passes; 2 of 79,005 compare points rest on random cycles | r12-release, sign-off `rtl` |
| Coverage | 90% of lines and branches | lines 98.7%, branches 97.3% | r12-release, sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20 | r12-release, sign-off `mutants` |
| Four-state reset | no control output unknown after reset | passes; fails when `rst_core_n` is left unknown; `test=resets` passes from eight random start states | r12-release `make reset-x`, `make -C tb random-resets` (tb11) |
| DRC and LVS | clean | clean | r12-release, sign-off `drc`, `lvs` |

Figures that involve SRAM timing rest on the kit's typical-only SRAM views with a 10% derate, and are estimates.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

```
make ci
```

It runs `signoff run signoff/zws_top.toml --only lock,design,bench,coverage,mutants,faults` beside the flow through global placement and chain stitching (`4_1_global`), then the floorplan and scan target check and `signoff run --early` on that database. Its global placement runs without timing weights (`GLOBAL_TIMING_DRIVEN=0`), because its checks judge constraints, taps, supplies, keep-outs and chains, which the weights do not change; `make global` and the rest of the flow place timing-driven. On a global placement the check judges the keep-outs by the rows, which legalization keeps to, and `make check` judges cell positions after legalization. Continuous integration on commit d6a3db9 took 829 s. Other targets:

| Target | What it does |
|---|---|
| `make tech` | generates the technology set-up from the installed ASAP7 platform into `build/tech` |
| `make synth`, `floorplan`, `pdn`, `global`, `place` | runs the flow one stage at a time into `build/zws_top`; `global` places globally and stitches the scan chains, `place` buffers the ports, repairs and legalizes |
| `make check` | holds the placed database to the floorplan and scan targets (`CHECK_STEM=4_1_global CHECK_GLOBAL=1` for the global placement) |
| `make early` | `signoff run --early` on the placed database |
| `make function` | the sign-off function checks (lock, design, bench, coverage, mutants) and the planted faults of `signoff/zws_top.toml`, each of which must fail the bench |
| `make cts`, `groute`, `droute`, `finish` | the back-end stages, to `6_final.odb`, its DEF, netlist, abstract and GDS; the tree and global-route stages are each followed by a shift-mode hold repair in a session of its own |
| `make views` | extraction, a timing report and a Liberty model of the finished layout at SS, TT and FF, each in a session of its own |
| `make eco` | the scripted timing ECO in three rounds. The first two each plan a change list on the extracted layout (slew, clock leaves and gates, data net splits, Vt swaps, hold repair including the scan inputs, and in the second round port registers far from the mean clock arrival), apply it to a fresh load where only the changed nets are estimated and repair slew, setup and hold again there, repair shift-mode hold, check the whole list in both modes, and replay it with every net routed again (`ECO_REROUTE=all`, `ECO2_REROUTE=all`; with `changed` only the changed nets, with retries on a pin without an access point). The first starts from `6_final` and writes `7_eco`, the second writes `8_eco`. The third swaps Vt flavours alone on `8_eco`'s extraction (drivers of clock nets over the slew target at TT and of data nets over it at SS, then cells on paths under 10 ps of setup), checks the list in both modes, and replays it without routing into `9_eco`, the final layout that `make signoff`, the own checks and the hand-off take (`FINAL_STEM` names an earlier one). A routed replay loads the whole layout (26 GB), so run it alone |
| `make eco-check` | the ECO rounds up to the third round's check, without its replay |
| `make handoff` | the hand-off views from the finished layout: abstract, Liberty model and SPEF at SS, TT and FF, netlist, GDS and SDC copies, with the model compared against the block and linked in an empty top |
| `make flow-release` | the flow's first version from one run: technology set-up, cell lists, layer RC and margin table, in `build/flow_v1` |
| `make signoff` | the layout to GDS and the ECO, then `signoff run` with every check and, beside it, every own script below; the command's output is kept in `build/zws_top/logs/signoff_run.log` and printed once both end, and the last line names the own scripts that failed. `SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv` |
| `make backend-checks` | the own scripts: scan shift simulation, RC correlation, margin table, clock slew at TT on every pin of every clock net of the final layout (`make clock-slew`), SLVT share, SRAM hold cells, four-state reset run, latency proof and the floorplan check; `make scan-hold` counts the hold cells on scan-only paths |
| `make picture` | the layout picture for this page |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not part of CI) |
| `make -C tb all` | the testbench runs with a local Verilator build |

A stage is rebuilt when the content of its inputs changes, not their dates, and so are the GDS, the timing views and the hand-off abstract and parasitics; the hand-off's comparisons run again when their scripts are newer than their results. `THREADS` (default 8) pins the thread count of OpenROAD.

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3 or Yices, and the ORFS ASAP7 platform in `$FLOW_HOME`. The Murphi models need rumur from Debian.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: clocks, budgets, memories, floorplan, power, test |
| `doc/interface.rst` | ports, registers, behaviour and resets, enough to verify from |
| `doc/microarchitecture.rst` | units and internal interfaces |
| `doc/integration.rst` | integration notes for the chip |
| `doc/design_review.rst` | design review findings and the tests that cover them |
| `doc/protocol_model.rst` | the Murphi models and what they found |
| `doc/flow_guide.rst` | the flow's user guide for the next block |
| `runs/` | the run table and a record of each run that decided something |
