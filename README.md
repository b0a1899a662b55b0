# Zoned write staging unit

`zws_top` is the zoned-namespace write staging unit of a QLC SSD controller. It takes zone-append commands and their data from the NVMe front end, gives each append its zone's write pointer, holds the data in a 32 KiB staging buffer, writes every 4 KiB unit to its zone's page-group buffer in DRAM over a 256-bit AXI4 master, and asks the flash scheduler to program each full QLC group, spilling partial groups to pSLC when the group buffers run out. A 552-bit read-return bus passes through on its own clock. The block is implemented flat on ASAP7 at 850 MHz with the project's own Yosys and OpenROAD flow, and it is the first block through that flow.

![Placed layout](doc/img/placed.png)

The picture is the placed database of run r07 (346.0 x 177.1 um), made by `make picture` (scripts/layout_picture.py): the eight staging SRAMs in a row across the middle, the descriptor and tag SRAMs at the west end and the page-group and spill-map SRAMs at the east end, under the power grid.

**The design is not signed off.** It has been taken through placement only, where it meets timing at the slow corner. The open items are listed in `signoff/pending`, and the runs in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps uncertainty | placed WNS +31.7 ps, TNS 0 (before the clock tree) | r07-place-timing-driven |
| Through-bus clock | 800 MHz | placed WNS +204 ps | r07-place-timing-driven |
| Register clock | 100 MHz, 300 ps uncertainty | placed WNS +5,349 ps | r07-place-timing-driven |
| Throughput | at most 128.5 cycles per 4 KiB | 128.07 | sign-off bench check, `test=workload` on the RTL |
| Assigner rate | 1 append per cycle to one zone | 1.00 | sign-off bench check, `test=workload` on the RTL |
| Append to tag SRAM | at most 5 cycles | 4 edges, proved by k-induction at `NUM_OPEN_ZONES` 4 | `formal/assigner_latency.sby` |
| Size | about 48,000 cells planned, corrected in the specification | 103,751 cells, 25,433 flops at `NUM_OPEN_ZONES` 24 | r06-place |
| Starting utilization | 52% | 51.9% at the floorplan, 52.7% placed; die 346.0 x 177.1 um | r07-place-timing-driven |
| SLVT share | at most 32% of cells | 9.2% after synthesis | r06-place |
| Scan | 24 chains balanced within 5% | 24 chains of 1,057 to 1,104 flops (4.3% apart), 1 lockup latch; shift simulation not yet run | r07-place-timing-driven |
| IR drop | at most 2.5% per rail | not yet run | none |
| Setup margin table, RC correlation | requirements 3 and 4 | not yet run on this design | none |
| Testbench | every run passes | 9 of 9 runs pass in about 40 s | sign-off bench check |
| Mutants | 85% of 30, 70% of 20 in control logic | 23 of 30 (76.7%, open), 16 of 20 | sign-off mutant check |
| Four-state reset | no control output unknown after reset | passes; fails when `rst_core_n` is left unknown | `tests/reset_x/run.sh` |

Figures from the testbench rest on the kit's typical-only SRAM views and are estimates where they involve timing.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

```
make ci
```

It runs `signoff run signoff/zws_top.toml --only lock,design,bench`, the flow through placement with the floorplan and scan target check, and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make tech` | generates the technology set-up from the installed ASAP7 platform into `build/tech` |
| `make synth`, `floorplan`, `pdn`, `place` | runs the flow one stage at a time into `build/zws_top` |
| `make check` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make function` | the sign-off function checks (lock, design, bench) |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not part of CI) |
| `make -C tb all` | the testbench runs with a local Verilator build |

A stage is rebuilt when the content of its inputs changes, not their dates. `THREADS` (default 8) pins the thread count of OpenROAD.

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
| `runs/` | the run table and a record of each run that decided something |
