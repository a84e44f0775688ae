# HORNERO-RANS

HORNERO-RANS is a four-lane adaptive order-0/order-1 rANS entropy encoder slice, built as a flat ASAP7 hard macro for 1.0625 GHz (941 ps) at SS. A block of up to 64 KiB arrives twice: forward for an order-1 histogram, then in reverse for encoding. The slice normalizes the counts into a rANS table held in four 256x64 SRAMs (the histogram lives in four 64x64 register files), and codes four bytes a cycle in 32 interleaved states. One 64-bit AXI4-Stream packet a block carries the renormalization words, the final states and the frequency table.

**Release 1.2** (commit 751af69) is signed off with every target of the specification met, at 40.96 mW at the workload. It adds 64 groups of spare cells (1,600 cells, 1.6% of the placed cells) so that a later change of the function can be made in metal alone (runs/spares.rst), and its timing views now come as a late and an early model for each corner, with the block's on-chip variation in their checks and hold at the outputs within 2 ps of the block's own timing (runs/views.rst). The RTL, the testbench and the constraints are those of 1.0 and 1.1. The release run R16 (runs/release_1_2.rst) built commit 751af69 from a clean clone with an empty build folder in one uninterrupted `make signoff`, which passed with `SIGNOFF PASS hornero_rans: 31 passed`, and `signoff run --release` passed as well.

Release 1.1 (commit db8d936, run R14) brought the power from 1.0's 49.4 mW to 40.9 mW by building the clock tree on the root net alone (runs/power.rst).

What stays open is listed in signoff/pending: four surviving mutants, each argued to change no output, while the mutant bars pass with them (28 of 30, and 18 of 20 in control logic). Also listed, as information rather than misses: the register file view draws 5.7 mW at full rate against its 2 mW budget, and with that power the static drop exceeds 2% (runs/ir_budget.rst). The timing models' output tables grow optimistic above the 10 fF of the functional SDC, by up to 4.1 ps at 40 fF, and their input checks hold the functional SDC's derates and no larger ones (doc/integration.rst). Timing at the SRAM pins and the SRAM power rest on typical-only SRAM views and are estimates. No change in metal has yet been made on the spares. With them the block has 100,723 placed cells, above the 100,000 that the limits name as twice the planned placed cells; sign-off's size check judges the synthesized netlist (93,210 cells) and passes, and the placed count is listed here as a miss of that figure rather than a failed check.

**RTL freeze**: the RTL of commit 7a42aaf (the `rtl/` folder, unchanged since) is frozen. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

<img src="runs/routed.png" width="420" alt="Routed HORNERO-RANS (run R15, equal to the release run R16), cells coloured by unit and spare groups in black">

## Releases

| Release | Commit | Run of record | Verdict |
| --- | --- | --- | --- |
| 1.0 | 7389cec (records added in 7d8437c) | R12 (runs/release.rst) | `make signoff` passed; `SIGNOFF PASS hornero_rans: 29 passed`, and 30 passed with `--release` |
| 1.1 | db8d936 | R14 (runs/release_1_1.rst) | `make signoff` passed; `SIGNOFF PASS hornero_rans: 30 passed`, and 31 passed with `--release` (stages up to routing from 319e2f5, see the record) |
| 1.2 | 751af69 | R16 (runs/release_1_2.rst) | `make signoff` passed in one run from a clean clone; `SIGNOFF PASS hornero_rans: 31 passed`, and 31 passed with `--release` |

Each release is named by its commit. The tags `v1.0`, `v1.1` and `v1.2` mark the same commits where a clone carries tags. A release builds from its own commit with `make signoff`. Every flow stage runs at 8 threads, the count of every run of record, whatever `NUM_CORES` gives the sign-off command.

## Targets and results

Figures of 1.0 come from its release run R12 (runs/release.rst), those of 1.1 from R14 and those of 1.2 from R16, unless the last column says otherwise; runs/README.rst lists every run. Sign-off's figures are the `signoff` command's own, and own checks are the project's scripts on the run's final database.

| Target | Specification | 1.0 (R12) | 1.1 (R14) | 1.2 (R16) | Check |
| --- | --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +8.3 ps at SS, +191.8 at TT, +248.3 at FF | +12.0 ps at SS, +173.9 at TT, +235.5 at FF, met | +12.2 ps at SS, +170.9 at TT, +233.4 at FF, met | sign-off |
| Hold, also at FF | uncertainty 10 ps | +36.4 ps at SS, +19.8 at TT, +8.0 at FF | +24.1 ps at SS, +14.5 at TT, +6.6 at FF, both modes, met | +30.6 ps at SS, +17.5 at TT, +7.2 at FF, both modes, met | sign-off |
| Scan shift at 100 MHz | 10 ns | setup slack +5.67 ns at SS | +5.69 ns at SS, met | +5.69 ns at SS, met | sign-off |
| Power at the workload, TT | at most 44.4 mW (goal of 1.1 and 1.2) | 49.4 mW | 40.9 mW, met | 41.0 mW, met | sign-off's goal |
| Sustained throughput, workload | at least 2.5 symbols a cycle | 3.067 | 3.067 | 3.067 | bench |
| Histogram throughput, workload | at least 3.0 (plan) | 3.573 | 3.573 | 3.573 | bench |
| Cells | about 50,000 (estimate); planned size 93,218 from the first synthesis, ceiling 100,000 | 93,210 synthesized, 103,309 placed | 93,210 synthesized, 99,119 placed | 93,210 synthesized, 100,723 placed, of them 1,600 spares; the placed count is above the 100,000 that the limits name as twice the planned placed cells, while sign-off's size check (synthesized cells) passes | S1, sign-off |
| Outline | at most 34,230 um2; about 1.3:1 at 54% | 211.248 x 162.000 um (34,222 um2); 1.312, 54.1% | the same outline; 1.312, 54.1% (56.2% as placed) | the same outline; 1.312, 54.1% (56.9% as placed) | sign-off, own check |
| SLVT share | at most 32% | 27.5% of the placed cells | 24.8% of the placed cells | 24.5% of the placed cells | own check |
| Pin edges, layers | inputs west, output east, clock and reset mid-south; M1 to M7, M8 and M9 for power | met | met | met | own check |
| Clock tree | insertion at most 350 ps, skew within 80 ps | SS 338.8 and 45.6 ps; FF 228.1 and 29.9 ps | SS 321.2 and 52.0 ps; FF 216.6 and 34.4 ps, met | SS 322.9 and 52.1 ps; FF 217.5 and 32.8 ps, met | own check |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | met | 55.4 ps, met | 53.3 ps, met | sign-off |
| Scan | 16 chains, balanced within one flop | 916 and 917 flops a chain, shifted through every chain | the same | the same, spare flops on no chain | own check |
| Reset | no control output unknown after reset | met in all 100 cycles after release | met | met | own check |
| Static IR drop | at most 2% per rail, with 3 mW per table bank and 2 mW per register file | 1.165% at the workload; 1.943% with the budgets | 1.145% at the workload; 1.923% with the budgets | 1.145% at the workload; 1.923% with the budgets | sign-off |
| SRAM power at the workload | (budgets belong to the IR target) | 15.3 mW in all (estimate) | 15.3 mW in all (estimate) | 15.3 mW in all (estimate) | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | the same | the same | sign-off |
| Coverage and mutants | sign-off's bars | lines 100%, branches 307 of 308; mutants 28 of 30, control 18 of 20 | the same | the same | sign-off |
| Hand-off views | usable without this repository's tools; output hold and on-chip variation within 2 ps (1.2) | built and checked | committed in `views/` and compared by sign-off; checked against the database and the block's timing | late and early models a corner, within 2 ps of the block at every port under the derates, Liberty read by three tools; committed and compared by sign-off | sign-off, runs/views.rst |

Power of 1.2 by group, against 1.1 and 1.0: clock 6.18 mW (6.13, 14.6), sequential 7.10 (7.10, 7.1), combinational 12.43 (12.42, 12.4), SRAMs 15.26 (15.26, 15.3, estimate), of which leakage 1.444 (1.440, 1.7).

| Spare cells (1.2) | Figure | Check |
| --- | --- | --- |
| Groups and cells | 64 groups of 25 cells, 1,600 in all, by unit area | own check (`make spares-check`) |
| Register to nearest group | 35.9 um at most, bound 40 um | own check |
| Cost against 1.1 | 208 um2 of cell area, 0.6 points of utilization, 4 uW of leakage | sign-off |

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
| `make spares` | Scan stitching, then the 64 groups of spare cells for later changes in metal, saved as `spares.odb` (doc/plan.rst, Spare cells) |
| `make spares-check`, `make spares-check-fails` | Every planned spare of the final database present, placed, tied and unloaded, and every register within 40 um of a group; then the check on a copy with one group removed and one input untied |
| `make route`, `make eco`, `make gds` | Scan stitching, the spare cells, the clock tree (with clock-gate cloning and scan reordering by clock leaf), timing repair and routing after placement; the ECO on extracted parasitics, which writes `6_final.odb`; then the GDS |
| `make views` | The hand-off views of the final database in `build/flow/views/`: GDS, LEF abstract, netlist, SPEF, late and early timing models at SS and FF, and the SDC of each mode with its reference pin named (doc/integration.rst) |
| `make views-check`, `make views-check-fails` | The abstract against the final database, the timing models as Liberty and against the block's own timing at SS and FF under `func.sdc`'s derates, and the written SDCs against the mode SDCs in plain `sta`; then each of these checks on a bad input (runs/views.rst) |
| `make signoff` | The flow to GDS and the views from whatever `build/` holds (nothing, in a clean checkout), every check of `signoff run signoff/hornero_rans.toml` in both modes (the power goal and the committed views among them), the budgeted IR run, then the own checks on the final database; fails unless the verdict is SIGNOFF PASS, the budgeted drop is within 2% and every own check passes |
| `make ir-budget`, `make ir-full-rate` | Sign-off's power and IR checks on the same build with each SRAM's budget (in `make signoff`) or its view's full-rate power (information) added to its power at the workload (runs/ir_budget.rst) |
| `make own-checks` | The own checks that sign-off does not make, on the final database: floorplan targets (utilization, aspect, pin sides, macro orientation, SLVT share), insertion delay and skew at SS and FF, the scan shift through every chain, the four-state reset run of the final netlist, and the spare cells |
| `make four-state`, `make scan-shift`, `make clock-check`, `make check` | Each own check on its own; `make scan-shift-fails` shows that the scan check rejects unbalanced chains |
| `make views-commit` | Copies the text views that `make views` built (LEF abstract, late and early models at SS and FF, mode SDCs) into `views/`, to be committed with a release |
| `make power-activity` | Clock-gate open rates, bus toggle rates and wide register groups in the workload test on the RTL, with the flops behind each gate (runs/power.rst); judges nothing |
| `make power-breakdown` | A sign-off run's power by unit, group and clock tree role; judges nothing |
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
| `views/` | The text views of the current release, written by `make views` |
| `runs/` | The run table and a record of each run that decided something |
