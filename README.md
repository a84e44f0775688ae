# HORNERO-RANS

HORNERO-RANS is a four-lane adaptive order-0/order-1 rANS entropy encoder slice, built as a flat ASAP7 hard macro for 1.0625 GHz (941 ps) at SS. A block of up to 64 KiB arrives twice: forward for an order-1 histogram, then in reverse for encoding. The slice normalizes the counts into a rANS table held in four 256x64 SRAMs (the histogram lives in four 64x64 register files), and codes four bytes a cycle in 32 interleaved states. One 64-bit AXI4-Stream packet a block carries the renormalization words, the final states and the frequency table.

**Release 1.0** (tag `v1.0`) is signed off. The release run R12 rebuilt commit 7389cec from a clean clone with an empty build folder (runs/release.rst). `make signoff` passed as a whole: `SIGNOFF PASS hornero_rans: 29 passed` in both modes (`func` and `shift`) at SS, TT and FF with extracted parasitics, the static drop within 2% with the specification's SRAM budgets added (1.943%), and every own check. `make views` then built every hand-off view, their checks passed, and `signoff run signoff/hornero_rans.toml --release` gave `SIGNOFF PASS hornero_rans: 30 passed`. The tagged commit adds only the run's records and documents to 7389cec. R12 repeats run R11's figures to the last digit.

What stays open is listed in signoff/pending: four surviving mutants, each argued to change no output, while the mutant bars pass with them (28 of 30, and 18 of 20 in control logic). Also listed, as information rather than misses: the register file view draws 5.7 mW at full rate against its 2 mW budget, and with that power the static drop reaches 3.52% (runs/ir_budget.rst); the timing models read hold at the outputs optimistically and carry no on-chip variation (runs/views.rst). Timing at the SRAM pins and the SRAM power rest on typical-only SRAM views and are estimates.

**RTL freeze**: the RTL of commit 7a42aaf (the `rtl/` folder, unchanged since) is frozen. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

<img src="runs/routed.png" width="420" alt="Routed HORNERO-RANS (release run R12), cells coloured by unit">

## Targets and results

Figures come from the release run R12 (runs/release.rst) unless the last column says otherwise; runs/README.rst lists every run. Sign-off's figures are the `signoff` command's own, and own checks are the project's scripts on R12's final database.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 941 ps | sign-off setup slack +8.3 ps at SS, +191.8 ps at TT, +248.3 ps at FF, met | R12 |
| Hold, also at FF | uncertainty 10 ps | sign-off: +36.4 ps at SS, +19.8 ps at TT, +8.0 ps at FF, both modes, met | R12 |
| Scan shift at 100 MHz | 10 ns | sign-off setup slack +5.67 ns at SS, met | R12 |
| Sustained throughput, workload | at least 2.5 symbols a cycle | 3.067 | R12, bench |
| Histogram throughput, workload | at least 3.0 (plan) | 3.573 | R12, bench |
| Cells | about 50,000 (estimate); planned size 93,218 from the first synthesis, ceiling 100,000 | 93,210 synthesized, 103,309 placed at the end | S1, R12 |
| Outline | at most 34,230 um2; about 1.3:1 at 54% | 211.248 x 162.000 um (34,222 um2); 1.312, 54.1% (59.6% as placed with every repair cell) | R12, own check |
| SLVT share | at most 32% | 27.5% of the placed cells | R12, own check |
| Pin edges | inputs west, output east, clock and reset mid-south | met | R12, own check |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met | R12, own check |
| Clock tree | insertion at most 350 ps, skew within 80 ps | SS 338.8 ps and 45.6 ps; FF 228.1 ps and 29.9 ps, met | R12, own check |
| Scan | 16 chains, balanced within one flop | 16 chains of 916 and 917 flops, about 9.2 us a load at 10 ns; a sequence shifted through every chain of the final netlist | R12, own check |
| Reset | no control output unknown after reset | the five control outputs and all 16 `scan_out` bits known in all 100 cycles after release | R12, own check |
| Static IR drop | at most 2% per rail, with 3 mW per table bank and 2 mW per register file | 1.165% (8.2 mV) at the workload; 1.943% (13.6 mV) with the SRAM budgets added | R12 |
| Power at the workload | (no limit) | 49.4 mW at TT, 15.3 mW of it in the SRAMs (estimate), 14.6 mW of clock | R12 |
| SRAM power at the workload | (budgets belong to the IR target) | table banks 1.06 to 1.55 mW, register files 1.84 to 2.83 mW, estimates from typical-only views; the register file view draws 5.7 mW at full rate, and the drop is then 3.52% (information) | R12, A1 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in the windows that the deck checked, LVS by the command's own tracing | R12 |
| Coverage and mutants | sign-off's bars | lines 100%, branches 307 of 308; mutants 28 of 30, control 18 of 20 | R12 |
| Hand-off views | usable without this repository's tools | GDS, LEF, netlist, SPEF, SS and FF models, stand-alone SDCs; checked against the database and the block's timing | R12, runs/views.rst |

## Tools

The project needs the machine's installed tools, used where they lie:

- `signoff`, the installed sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform (synthesis), OpenROAD (the project's own stages), Yosys with `read_slang`.
- Verilator 5 (the testbench, through `signoff`), Icarus Verilog (the own scan shift and four-state reset runs), Python 3.11 (reference model and own scripts), KLayout's Python module (GDS and layout pictures), GNU make.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants,faults`, the SRAM access count, the scan check's failing case, the flow through global placement with the own floorplan check and its failing case, and `signoff run --early` on the placed database |
| `make place` | Synthesis and every stage through global placement, each saved as a database in `build/flow/` |
| `make route`, `make eco`, `make gds` | Scan stitching, the clock tree (with clock-gate cloning and scan reordering by clock leaf), timing repair and routing after placement; the ECO on extracted parasitics, which writes `6_final.odb`; then the GDS |
| `make views` | The hand-off views of the final database in `build/flow/views/`: GDS, LEF abstract, netlist, SPEF, timing models at SS and FF, and the SDC of each mode with its reference pin named (doc/integration.rst) |
| `make views-check`, `make views-check-fails` | The abstract against the final database, the timing models against the block's own timing at SS and FF, and the written SDCs against the mode SDCs in plain `sta`; then each of these checks on a bad input (runs/views.rst) |
| `make signoff` | The flow to GDS from whatever `build/` holds (nothing, in a clean checkout), every check of `signoff run signoff/hornero_rans.toml` in both modes, the budgeted IR run, then the own checks on the final database; fails unless the verdict is SIGNOFF PASS, the budgeted drop is within 2% and every own check passes |
| `make ir-budget`, `make ir-full-rate` | Sign-off's power and IR checks on the same build with each SRAM's budget (in `make signoff`) or its view's full-rate power (information) added to its power at the workload (runs/ir_budget.rst) |
| `make own-checks` | The own checks that sign-off does not make, on the final database: floorplan targets (utilization, aspect, pin sides, macro orientation, SLVT share), insertion delay and skew at SS and FF, the scan shift through every chain, and the four-state reset run of the final netlist |
| `make four-state`, `make scan-shift`, `make clock-check`, `make check` | Each own check on its own; `make scan-shift-fails` shows that the scan check rejects unbalanced chains |
| `make sram-access` | Counts each SRAM port's clock pulses in the workload test on the RTL and, given a sign-off power table, the energy a pulse; it explains the SRAM power figures and judges nothing (runs/sram_access.rst) |
| `make function` | The sign-off checks that need only the sources |
| `python3 model/hornero_rans_model.py` | The reference model's throughput prediction for the workload |
| `python3 model/gen_cases.py` | Regenerates the test vectors in `tests/cases/` |
| `python3 scripts/ir_map.py build/signoff/hornero_rans` | A text map of the static drop that a sign-off run wrote, for the run records |
| `python3 scripts/route_map.py build/flow/6_final.def` | A text map of the routed signal wiring against the tracks, for the run records |

`.ci/run` installs what is missing and calls `make ci`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan, the interface specification, the design review table and the integration notes |
| `rtl/` | The SystemVerilog RTL, one module a file |
| `tb/` | The self-checking testbench and the SRAM models |
| `model/` | The Python reference model, its self-checks and the vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own |
| `flow/` | ORFS synthesis settings and one OpenROAD script a stage |
| `scripts/` | Own checks and the layout picture |
| `signoff/` | The sign-off configuration, the locked limits and the open items |
| `runs/` | The run table and a record of each run that decided something |
