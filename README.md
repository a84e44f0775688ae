# HORNERO-RANS

HORNERO-RANS is a four-lane adaptive order-0/order-1 rANS entropy encoder slice, built as a flat ASAP7 hard macro for 1.0625 GHz (941 ps) at SS. A block of up to 64 KiB arrives twice: forward for an order-1 histogram, then in reverse for encoding. The slice normalizes the counts into a rANS table held in four 256x64 SRAMs (the histogram lives in four 64x64 register files), and codes four bytes a cycle in 32 interleaved states. One 64-bit AXI4-Stream packet a block carries the renormalization words, the final states and the frequency table.

The block is **not signed off**. `make signoff` takes a clean checkout through the flow to GDS and runs the whole sign-off in both modes and the own checks (runs R2 and R3, runs/full_signoff.rst). On the latest, R3, 21 of sign-off's checks pass, the bench, coverage, mutants, gate-level simulation of the final netlist, equivalence with the RTL, power and IR drop among them, and setup is met at every corner (+8.1 ps at SS). Routing, DRC, LVS and parasitics fail on faults that R1's routed block did not have (thousands of corner-spacing and via-enclosure faults, 17 shapes missing from the GDS, two open nets). Sign-off's routing check passes on R3's database before its ECO (run R3r), so the ECO stage's incremental global route on the routed block causes them, and the next change is an ECO without it; electrical fails on 53 pins over the slew limit at FF, and hold misses by 5 ps at FF on two scan input paths. The clock tree misses its 350 ps insertion target at SS (418 ps). The open items, each with its figure, are in signoff/pending.

**RTL freeze**: the RTL of commit 7a42aaf (the `rtl/` folder, unchanged since) is frozen. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

<img src="runs/routed.png" width="420" alt="Routed HORNERO-RANS (run R2), cells coloured by unit">

## Targets and results

Figures come from the RTL of commit 7a42aaf, with the flow of commit f7df869 (P3) and of commit ef8731b (R3), in the runs named in the last column (runs/README.rst lists them; runs/full_signoff.rst records R1s, R2 and R3).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 941 ps | sign-off setup slack **+8.1 ps** at SS, +264 ps at FF | R3 |
| Hold, also at FF | uncertainty 10 ps | sign-off: +8.3 ps at SS, +1.9 ps at TT, **-5.0 ps** at FF (2 scan input paths) | R3 |
| Sustained throughput, workload | at least 2.5 symbols a cycle | 3.067 | bench, workload |
| Histogram throughput, workload | at least 3.0 (plan) | 3.573 | bench, workload |
| Cells | about 50,000 (estimate) | 93,210 synthesized, 102,108 placed at the end, **over** | R3 |
| SLVT share | at most 32% | 23.0% of the logic cells | R3, own check |
| Outline | about 1.3:1 at 54% | 1.312, 54.1% (58.3% with every repair cell) | R3, own check |
| Pin edges | inputs west, output east, clock and reset mid-south | met | R3, own check |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met | R3, own check |
| Clock tree | insertion at most 350 ps, skew within 80 ps | **missed** at SS: 418.1 ps and 70.4 ps; FF 262.0 ps and 44.1 ps | R3, own check |
| Scan | 16 chains of at most 700 flops | 16 chains of 916 and 917 flops, **over**; a sequence shifted through every chain of the final netlist | R3, own check |
| Reset | no control output unknown after reset | the five control outputs known from the first cycle; `scan_out` unknown (**fails** the own check as written) | R3, own check |
| Static IR drop | at most 2% per rail | 1.15% (8.0 mV) | R3 |
| Power at the workload | (no limit) | 43.0 mW at TT, 15.3 mW of it in the SRAMs | R3 |
| SRAM power | 3 mW per table bank, 2 mW per register file | table banks 1.06 to 1.55 mW; register files 2.35, 1.84, 2.76, 2.83 mW, **three over** | R3, own check |
| Routing, DRC, LVS | clean | **fail**: see signoff/pending | R3 |

## Tools

The project needs the machine's installed tools, used where they lie:

- `signoff`, the installed sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform (synthesis), OpenROAD (the project's own stages), Yosys with `read_slang`.
- Verilator 5 (the testbench, through `signoff`), Icarus Verilog (the own scan shift and four-state reset runs), Python 3.11 (reference model and own scripts), KLayout's Python module (GDS and layout pictures), GNU make.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the own floorplan check and its failing case, and `signoff run --early` on the placed database |
| `make place` | Synthesis and every stage through global placement, each saved as a database in `build/flow/` |
| `make route`, `make eco`, `make gds` | Scan stitching, the clock tree (with clock-gate cloning and scan reordering by clock leaf), timing repair and routing after placement; the ECO on extracted parasitics, which writes `6_final.odb`; then the GDS |
| `make signoff` | The flow to GDS from whatever `build/` holds (nothing, in a clean checkout), every check of `signoff run signoff/hornero_rans.toml` in both modes, then the own checks on the final database; fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make own-checks` | The own checks that sign-off does not make, on the final database: floorplan targets (utilization, aspect, pin sides, macro orientation, SLVT share), insertion delay and skew at SS and FF, the scan shift through every chain, the four-state reset run of the final netlist, and SRAM power against its budget |
| `make four-state`, `make scan-shift`, `make clock-check`, `make sram-power`, `make check` | Each own check on its own |
| `make function` | The sign-off checks that need only the sources |
| `python3 model/hornero_rans_model.py` | The reference model's throughput prediction for the workload |
| `python3 model/gen_cases.py` | Regenerates the test vectors in `tests/cases/` |
| `python3 scripts/ir_map.py build/signoff/hornero_rans` | A text map of the static drop that a sign-off run wrote, for the run records |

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
