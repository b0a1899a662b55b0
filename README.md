# Zoned write staging unit

`zws_top` is the zoned-namespace write staging unit of a QLC SSD controller. It takes zone-append commands and their data from the NVMe front end, gives each append its zone's write pointer, holds the data in a 32 KiB staging buffer, writes every 4 KiB unit to its zone's page-group buffer in DRAM over a 256-bit AXI4 master, and asks the flash scheduler to program each full QLC group, spilling partial groups to pSLC when the group buffers run out. A 552-bit read-return bus passes through on its own clock. The block is implemented flat on ASAP7 at 850 MHz with the project's own Yosys and OpenROAD flow, and it is the first block through that flow.

![Placed layout by unit](doc/img/layout.png)

The picture is the routed layout of run r12 after its sixth ECO (346.0 x 177.1 um), the layout of release 1.0 that sign-off runs r12-eco6 and r12-release passed, with the SRAMs outlined and named and each standard cell coloured by the unit it belongs to. No wires or power grid are drawn. The eight staging SRAMs form a row across the middle, with the descriptor, tag and zone SRAMs at the west end and the page-table and spill-map SRAMs at the east end. It is made by `make picture` (`scripts/layout_picture.py`), from the DEF and netlist that the finish stage writes. Cells whose names carry no unit are given the unit of most of their netlist neighbours, which is an estimate.

**Release 1.0: commit c63eb00, signed off (SIGNOFF PASS, run r12-release).** The release holds the design (`rtl/`, `constraints/`), the hand-off views that `make handoff` builds from the signed-off layout, and the flow's first version that `make flow-release` writes (technology set-up, cell lists, layer RC and margin table). `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of c63eb00 gives SIGNOFF PASS with 28 checks passed in 125 minutes. Its figures in `runs/signoff.csv` and every figure and verdict in its report equal those of run r12-eco6, the first run that passed on this layout. The clone's build folder began empty, and only `make final` from a clean clone of commit 5f43c39 had filled it (run r12-rebuild, 3 hours 50 minutes, whose stages have the same inputs as c63eb00's), so `make final` ran nothing in the release clone. Two view stamps in that folder were written again by hand after r12-rebuild, as its record says. Setup is met at every corner in both modes (+12.9 ps at SS, on `u_spill.slot_has_group[103]` to `u_desc_cache.candidates_held[152]`), hold too (+6.1 ps at FF), with clock slew at most 50.5 ps at TT, no data slew or capacitance violation (worst 317.9 ps against 320 ps), port registers within their skew limit, and DRC, LVS, equivalence, the comparison with the RTL, gate simulation, mutants, coverage, crossings, the power grid, IR drop and the constraint checks passing. The project's own scripts pass except two flow checks, which judge the flow's estimates and not the layout: the layer RC correlation (69.2% of nets within 10%, 90% needed) and the setup margin table (+56.0, +6.9 and -135.2 ps against 100, 250 and 35 ps). Both are listed in `signoff/pending` with their cause and attempts, and with either failing `make signoff` exits non-zero after the command's SIGNOFF PASS. The hand-off views were built with `make handoff` from the release layout; the model is within 0.37 ps of the block at SS, TT and FF, and it links and times in an empty top.

**After release 1.0.** The flow on main has moved on toward release 1.1 and is not yet signed off. Placement repairs setup to the margin, the tree stage moves late SRAM clocks ahead of their registers, stitches the scan chains again along the built tree and repairs setup on live global routes, and the tree and global-route stages repair setup again after hold repair. The density values of the layer RC are fitted again on release 1.0's layout. Run r14 took this flow to global route and holds the margin table derived from r13 at every stage: +95.3, +47.9 and +20.9 ps on `clk_core` against 95, 35 and 10 ps, with one hold path at -7.6 ps at FF left for the ECO and 1,860 scan-only delay cells where r12 had 10,542 (r14b, with release 1.0's density values: +95.3, +37.8 and +18.2 ps). r14 was routed with 0 router violations and read -16.3 ps of setup at SS on its extraction before the ECO: global route lost 37.2 ps, more than its 10 ps margin, 6.4 ps of it to the shift-mode hold repair after global route. The ECO's plan, repair and check passed in one pass with +10.8 ps of setup and hold met at SS and FF. The first release run of this flow (r14-release-1, a clean clone of 5fec3fb with an empty build folder) reproduced r14 byte for byte and stopped 3 hours 23 minutes in, in the ECO's replay, on a pin without an access point (DRT-1231) on a cell that the ECO had not touched; the replay now reroutes that cell's nets and tries again by itself, up to four times. On r14, the replay with that cell's nets rerouted passed pin access and routed two passes (7,881 and 296 violations), then stopped the same way in its third pass on another untouched cell, `u_ingress.g_queue[18].stored[34]`; the rule started a second try with both cells' nets rerouted, which routed with 0 violations in 31.0 minutes (`7_eco`, 116,154 cells, +9.4 ps of setup at SS and hold met at SS and FF on its extraction in func mode, not through sign-off). The sign-off command on r14's `7_eco` (run r14-eco-signoff) was killed for memory before its verdict, after three checks had failed: 4 pins up to 334.5 ps of slew at SS on two nets that the replay had rerouted, shift hold -4.5 ps at `reg_rdata[9]`, which no ECO stage timed, and 110.7 ps of clock slew at TT on a leaf that the plan had only rerouted. The ECO now repairs slew to 15% under the limit, repairs and checks hold in shift mode, and splits off the outlying sinks of such a leaf; on r14's `6_final` its list passes the check in both modes with +10.82 ps of setup. A second release run on a clean clone of 6a22619 with an empty build folder reproduced r14 byte for byte to `6_final` and its extraction, and was stopped there so that the ECO of the later commit would run on it. No layout of this flow is signed off yet, and release 1.0 (commit c63eb00) still builds from its own commit. Those runs laid out the RTL before the spill repairs. Run r15 took the first form of the repairs to global route, which stopped on one edge of FastRoute's 2D grid one track over with no layer over; the stage now judges such edges by the overflow per layer of its last route. Run r16, of the current RTL, was stopped in the tree stage after its trial global route ran 2 hours 35 minutes without finishing. Its overflow lay over the staging SRAMs, where M6 is the only horizontal layer, and global routing now holds back 10% of M6 in place of 25% (`runs/r15-r16-spill-repair.rst`). Run r17 continued from r16's placement with that change. Its tree stage ended at +52.7 ps of setup on `clk_core`, and its global route had 0 overflow and ended at +11.4 ps, with hold met at SS and FF. It routed with 0 violations and read -46.1 ps of setup at SS on its extraction, and the ECO's check passed at +10.22 ps, but the ECO's replay, which rerouted only the changed nets, stopped in each of its four tries on a scan pin without an access point. The replay now routes every signal and clock net again on the global routes that it keeps (`ECO_REROUTE=all`); on r17 it routed with 0 violations in 90.7 minutes and wrote `7_eco` with 119,529 cells. The sign-off command on that layout (run r17-signoff, a clean clone of d597d8c with r17's build folder, 5,491 s) gave SIGNOFF FAIL: setup -52.9 ps at SS on 122 endpoints, hold -33.7 ps at FF on 9 endpoints behind a clock leaf that the ECO split, 59 pins up to 457.0 ps of slew at SS, the worst at inputs of the ECO's data buffers, clock slew 91.5 ps at TT and port skew 62.9 ps at SS; DRC, LVS, equivalence, gate simulation, mutants and the other 19 checks passed (`runs/r17-spill-layout.rst`). The ECO's check had read +10.22 ps on estimates of the changed nets, and every net of the layout was routed again after it; the run does not separate the two causes. The ECO now runs in two rounds, the second planned on `7_eco`'s own extraction. It writes `8_eco` (run r17-eco2, 119,807 cells, 0 router violations), whose sign-off run, stopped before its verdict, found setup -0.3 ps at SS on one endpoint, one pin at 324.0 ps of slew at SS and 9 clock pins at 72.0 ps at TT, with hold and port skew passing (`signoff/pending`). No layout of the current RTL is signed off yet.

![Routed layout of run r17 by unit](doc/img/layout-r17.png)

The second picture is `7_eco` of run r17, the layout of the current RTL that run r17-signoff failed, drawn the same way by `make picture PICTURE_FILE=doc/img/layout-r17.png`.

The six scripted ECOs that led to this layout are recorded in `runs/`: the first met hold but left clock slew at 105 pins, the second moved clock leaves and missed hold by 82 ps, the third missed hold by 8.2 ps behind a new leaf buffer, the fourth by 0.1 ps on a path that its hold repair had timed on a parasitic other than the extraction, the fifth missed setup by 0.88 ps through a buffer that it had put on a net to repair slew, and the sixth keeps such a net whole when its driver has under 50 ps of setup slack and repairs setup by Vt swaps on a fresh load.

The RTL is frozen. An RTL change needs a reason from a report, a review or a failing test, and its commit names that reason. Two were made after r10: each edge's port handshakes got a reset synchronizer of their own (r10 output setup at `m_axi_rready`), and the assigner's invariants are checked only after a reset has been seen. Three were made after release 1.0, in one change to the group buffer manager (commit 2786552), each for a failing test of the testbench: a GROUP_BUFFERS written before a later RESUME was never applied (`pool`, `pool_retire`), a release transferred before its program request freed the buffer (`early_release`), and a spill reference could repeat the name of a pSLC part that still waited for its merge (`spill_names`, `spill_reset`). Release 1.0 contains all three faults, and no layout of the repaired RTL is signed off yet. The outline is fixed: die 346.032 x 177.120 um, core 341.712 x 172.800 um (`flow/floorplan.tcl`), which is 52.0% starting utilization on the r11 netlist.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps uncertainty | setup +12.9 ps at SS, +162.7 ps at TT, +231.7 ps at FF; hold +20.4, +12.2 and +6.1 ps (func and shift) | r12-release sign-off `slack` |
| Through-bus clock | 800 MHz | setup WNS +161.5 ps at SS after extraction; hold met at every corner | r12-release `make handoff` (setup), sign-off `slack` (hold) |
| Register clock | 100 MHz, 300 ps uncertainty | setup WNS +5,341 ps at SS after extraction | r12-release, `make handoff` |
| Scan shift mode | 100 MHz, all checks | every check met at SS, TT and FF, from the scan inputs too (r10: -408 ps hold, -160 ps removal) | r12-release sign-off `slack` |
| Clocks | port registers within 5% of the period of the mean arrival; clock slew at most 60 ps at TT | port registers pass at every corner and in both modes; clock slew 50.5 ps at most at TT (r12 before its ECOs: 155 ps on 105 pins) | r12-release sign-off `clocks` |
| Electrical | Liberty's and the constraints' slew and capacitance, a buffer at every port | every port buffered; no slew or capacitance violation at any corner, worst data slew 317.9 ps at SS (416 pins at 570 ps before the ECOs, 2 at 323 ps after the fourth) | r12-release sign-off `electrical` |
| Throughput | at most 128.5 cycles per 4 KiB | 128.07 | sign-off bench check, `test=workload` on the RTL |
| Assigner rate | 1 append per cycle to one zone | 1.00 | sign-off bench check, `test=workload` on the RTL |
| Append to tag SRAM | at most 5 cycles | 4 edges, proved by k-induction at `NUM_OPEN_ZONES` 4 | `make formal` (passes on r12) |
| Size | about 48,000 cells (the size check's bar is 72,000 without buffers and ties) | missed: 106,889 cells after synthesis, 98,572 without buffers and ties; 124,230 in the r12 final layout of the earlier RTL | r16 synthesis, r12-release |
| Starting utilization | 52% | 52.0% at the floorplan, 56.9% after global route | r11, r12 |
| SLVT share | at most 32% of cells | 4.5% | r12-release, `make slvt-share` |
| Scan | 24 chains balanced within 5% | 24 chains of 1,057 to 1,104 flops (4.3% apart), 1 lockup latch; shift simulation passes on the routed netlist | r11 placement, r12-release `make scan-shift` |
| IR drop | at most 2.5% per rail, 1.5 mW per staging SRAM, 0.8 mW per other SRAM | 1.79% on VDD, 1.39% on VSS, at 43.3 mW | r12-release, sign-off `power`, `ir` |
| Setup margin table (requirement 4) | a table written before the run: release 1.0 was judged by r10's (100, 250 and 35 ps on `clk_core`), the flow on main by r13's losses (95, 35 and 10 ps) | release 1.0: +56.0, +6.9 and -135.2 ps (open). Flow on main: +95.3, +47.9 and +20.9 ps, met on every clock to global route; routed, -16.3 ps at SS on the extraction before the ECO; not yet signed off | r12-release; r14, `make margin-check` to global route, `flow/views.tcl` on r14's `6_final` |
| Layer RC correlation (requirement 3) | capacitance within 10% on 90% of nets over 20 um; WNS within 3% of the period | density-scaled estimate: 69.2% of nets (open); WNS 1.18% of the period on `clk_core`. Values fitted again on r12: 71.5% of nets on r14b's routed layout, which they were not fitted on (open), and a WNS gap of 0.98% once the check reads the constraints after each annotation as sign-off does (0.19% before) | r12-release; `scripts/rc_correlation.tcl` on r14b's `6_final` |
| SRAM hold cells | hold cells per SRAM input pin reported | 98 hold cells on 1,411 pins, 0.07 a pin (r10: 1.58) | r12-release, `make sram-hold` |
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

It runs `signoff run signoff/zws_top.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement and chain stitching (`4_1_global`), then the floorplan and scan target check and `signoff run --early` on that database. Its global placement runs without timing weights (`GLOBAL_TIMING_DRIVEN=0`), because its checks judge constraints, taps, supplies, keep-outs and chains, which the weights do not change; `make global` and the rest of the flow place timing-driven. On a global placement the check judges the keep-outs by the rows, which legalization keeps to, and `make check` judges cell positions after legalization. `.ci/run` on a clean clone of commit d2f4039 with an empty home folder took 2,357 s (39 minutes), of which timing-driven global placement took about 26 minutes, so CI missed its 20-minute aim. Without the timing weights, `.ci/run` took 1,082 s on a clean clone of commit 1397982 (at 8 threads and lowered priority beside a detailed route). Other targets:

| Target | What it does |
|---|---|
| `make tech` | generates the technology set-up from the installed ASAP7 platform into `build/tech` |
| `make synth`, `floorplan`, `pdn`, `global`, `place` | runs the flow one stage at a time into `build/zws_top`; `global` places globally and stitches the scan chains, `place` buffers the ports, repairs and legalizes |
| `make check` | holds the placed database to the floorplan and scan targets (`CHECK_STEM=4_1_global CHECK_GLOBAL=1` for the global placement) |
| `make early` | `signoff run --early` on the placed database |
| `make function` | the sign-off function checks (lock, design, bench, coverage, mutants) |
| `make cts`, `groute`, `droute`, `finish` | the back-end stages, to `6_final.odb`, its DEF, netlist, abstract and GDS; the tree and global-route stages are each followed by a shift-mode hold repair in a session of its own |
| `make views` | extraction, a timing report and a Liberty model of the finished layout at SS, TT and FF, each in a session of its own |
| `make eco` | the scripted timing ECO, in two rounds of four stages each: a change list planned on the extracted layout (slew, clock leaves and gates, port registers far from the mean clock arrival in the second round, data net splits, hold cells made faster on setup paths, Vt swaps, hold repair including the scan inputs); the list applied to a fresh load of the round's layout with its extraction, where only the changed nets are estimated, slew repaired again, setup repaired to 10 ps by Vt swaps and a sized delay cell put in front of each endpoint under 5 ps of hold; the same hold repair in shift mode on another fresh load; a check of the whole list in both modes (`make eco-check`); then its replay on a fresh load and the same finish. The first round starts from `6_final` and writes `7_eco`, and the second starts from `7_eco` and writes `8_eco`. Each replay routes every signal and clock net again on the kept global routes (`ECO_REROUTE=all`, `ECO2_REROUTE=all`). With `changed` it routes only the changed nets, and after a stop on a pin without an access point it tries again with that pin's cell's nets rerouted, up to `ECO_ROUTE_TRIES` times. Each replay loads the whole layout (26 GB), so run it alone. `8_eco` is the final layout that `make signoff`, the own checks (but the RC correlation and margin check, which compare the stages before the ECO) and the hand-off take; `FINAL_STEM` names an earlier one |
| `make eco-check` | the second ECO round up to its replay, with the first round before it where that is out of date: the change list applied without routing to a fresh load of the round's layout with its extraction, every changed net estimated (clock nets too), and timed for setup at SS, hold at SS and FF and slew, in func mode and then in shift mode, each in a session of its own; it fails on any miss or slew violation, and the replay waits for it |
| `make handoff` | the hand-off views from the finished layout: abstract, Liberty model and SPEF at SS, TT and FF, netlist, GDS and SDC copies, with the model compared against the block and linked in an empty top |
| `make flow-release` | the flow's first version from one run: technology set-up, cell lists, layer RC and margin table, in `build/flow_v1` |
| `make signoff` | the layout to GDS and the ECO, then `signoff run` with every check and, beside it, every own script below; the command's output is kept in `build/zws_top/logs/signoff_run.log` and printed once both end. `SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv` |
| `make backend-checks` | the own scripts: scan shift simulation, RC correlation, margin table, SLVT share, SRAM hold cells, hold cells on scan-only paths, four-state reset run, latency proof and the floorplan check |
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
