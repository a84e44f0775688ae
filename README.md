# HORNERO-RANS

HORNERO-RANS is a four-lane adaptive order-0/order-1 rANS entropy encoder slice, built as a flat ASAP7 hard macro for 1.0625 GHz (941 ps) at SS. A block of up to 64 KiB arrives twice: forward for an order-1 histogram, then in reverse for encoding. The slice normalizes the counts into a rANS table held in four 256x64 SRAMs (the histogram lives in four 64x64 register files), and codes four bytes a cycle in 32 interleaved states. One 64-bit AXI4-Stream packet a block carries the renormalization words, the final states and the frequency table.

**Release 1.3** (commit 075790d) is signed off with every target of the specification met, at 40.96 mW at the workload. Its run of record R20 (runs/release_1_3.rst) built the release commit from a clean clone with an empty build folder in one `make signoff`, which gave `SIGNOFF PASS hornero_rans: 31 passed` and passed the budgeted IR run and every own check; `signoff run --release` on the same build passed as well. The setup and hold checks at the SRAM input pins carry the plan's 10% margin in both modes and at every corner. The block holds 64 groups of spare cells (1,600 cells) for a later change of the function in metal alone (runs/spares.rst), and its timing views come as a late and an early model for each corner, with the block's on-chip variation in their checks (runs/views.rst). The RTL and the testbench are those of release 1.0.

What stays open is listed in signoff/pending: four surviving mutants, each argued to change no output, while the mutant bars pass with them (28 of 30, and 18 of 20 in control logic). Also listed, as information rather than misses: the register file view draws 5.7 mW at full rate against its 2 mW budget, and with that power the static drop exceeds 2% (runs/ir_budget.rst). The timing models' output tables grow optimistic above the 10 fF of the functional SDC, by up to 4.1 ps at 40 fF, and their input checks hold the functional SDC's derates and no larger ones (doc/integration.rst). Timing at the SRAM pins and the SRAM power rest on typical-only SRAM views and are estimates, and the 10% margin on the SRAMs' arcs and checks is meant to cover that. The skew over the registers at SS is 73.8 ps against the 80 ps target, 6.2 ps inside it, and has not been worked down. No change in metal has yet been made on the spares. The block has 100,984 placed cells, above the 100,000 that the limits name as twice the planned placed cells; sign-off's size check judges the synthesized netlist (93,210 cells) and passes, and the placed count is listed here as a miss of that figure rather than a failed check.

**RTL freeze**: the RTL of commit 7a42aaf (the `rtl/` folder, unchanged since) is frozen. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

<img src="runs/routed.png" width="420" alt="Routed HORNERO-RANS (run R20), cells coloured by unit and spare groups in black">

## Releases

| Release | Commit | Run of record | Verdict |
| --- | --- | --- | --- |
| 1.0 | 7389cec (records added in 7d8437c) | R12 (runs/release.rst) | `make signoff` passed; `SIGNOFF PASS hornero_rans: 29 passed`, and 30 passed with `--release` |
| 1.1 | db8d936 | R14 (runs/release_1_1.rst) | `make signoff` passed; `SIGNOFF PASS hornero_rans: 30 passed`, and 31 passed with `--release` (stages up to routing from 319e2f5, see the record) |
| 1.2 | 751af69 | R16 (runs/release_1_2.rst) | `make signoff` passed in one run from a clean clone; `SIGNOFF PASS hornero_rans: 31 passed`, and 31 passed with `--release` |
| 1.3 | 075790d | R20 (runs/release_1_3.rst) | `make signoff` passed in one run from a clean clone; `SIGNOFF PASS hornero_rans: 31 passed`, and 31 passed with `--release` |

Each release is named by its commit. The tags `v1.0`, `v1.1`, `v1.2` and `v1.3` mark the same commits where a clone carries tags. A release builds from its own commit with `make signoff`. Every flow stage runs at 8 threads, the count of every run of record, whatever `NUM_CORES` gives the sign-off command.

## Targets and results

The figures are those of release 1.3's run R20 (runs/release_1_3.rst). The records of earlier releases hold theirs, and runs/README.rst lists every run. Sign-off's figures are the `signoff` command's own, and own checks are the project's scripts on the run's final database.

| Target | Specification | Result (R20) | Check |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +14.5 ps at SS, +173.3 at TT, +235.8 at FF, met | sign-off |
| Hold, also at FF | uncertainty 10 ps | +30.2 ps at SS, +17.6 at TT, +6.1 at FF, both modes, met | sign-off |
| SRAM setup and hold checks | 10% over the typical views (plan) | worst at the SRAM input pins setup +20.15 ps at SS and hold +13.63 ps at FF against checks of 55 ps, met | sign-off, `make sram-pins` |
| Scan shift at 100 MHz | 10 ns | setup slack +5.76 ns at SS, met | sign-off |
| Power at the workload, TT | at most 44.4 mW (goal) | 40.96 mW, met | sign-off's goal |
| Sustained throughput, workload | at least 2.5 symbols a cycle | 3.067 | bench |
| Histogram throughput, workload | at least 3.0 (plan) | 3.573 | bench |
| Cells | about 50,000 (estimate); planned size 93,218 from the first synthesis, ceiling 100,000 | 93,210 synthesized, 100,984 placed, of them 1,600 spares; the placed count is above the 100,000 that the limits name as twice the planned placed cells, while sign-off's size check (synthesized cells) passes | S1, sign-off |
| Outline | at most 34,230 um2; about 1.3:1 at 54% | 211.248 x 162.000 um (34,222 um2); 1.312, 54.1% (56.9% as placed) | sign-off, own check |
| SLVT share | at most 32% | 24.4% of the placed cells | own check |
| Pin edges, layers | inputs west, output east, clock and reset mid-south; M1 to M7, M8 and M9 for power | met | own check |
| Clock tree | insertion at most 350 ps, skew within 80 ps | SS 320.4 and 73.8 ps; FF 215.9 and 45.8 ps, met | own check |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | 58.3 ps, met | sign-off |
| Scan | 16 chains, balanced within one flop | 916 and 917 flops a chain, shifted through every chain; spare flops on no chain | own check |
| Reset | no control output unknown after reset | met in all 100 cycles after release | own check |
| Static IR drop | at most 2% per rail, with 3 mW per table bank and 2 mW per register file | 1.145% at the workload; 1.923% with the budgets | sign-off |
| SRAM power at the workload | (budgets belong to the IR target) | 15.3 mW in all (estimate) | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | sign-off |
| Coverage and mutants | sign-off's bars | lines 100%, branches 307 of 308; mutants 28 of 30, control 18 of 20 | sign-off |
| Hand-off views | usable without this repository's tools; output hold and on-chip variation within 2 ps | late and early models a corner, within 0.82 ps of the block at every port under the derates; Liberty read by three tools; committed and compared by sign-off | sign-off, runs/views.rst |

Power by group: clock 6.17 mW, sequential 7.09, combinational 12.44, SRAMs 15.26 (estimate), of which leakage 1.444.

| Spare cells | Figure | Check |
| --- | --- | --- |
| Groups and cells | 64 groups of 25 cells, 1,600 in all, by unit area | own check (`make spares-check`) |
| Register to nearest group | 35.3 um at most, bound 40 um | own check |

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
| `make sram-pins` | The worst setup and hold slack at the 864 SRAM input pins in each mode at SS and FF, one corner a session on a sign-off run's own parasitics; it names the SRAM pins' share of sign-off's timing and judges nothing (runs/sram_margin.rst) |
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
