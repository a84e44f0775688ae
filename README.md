# HORNERO-RANS

HORNERO-RANS is a four-lane adaptive order-0/order-1 rANS entropy encoder slice, built as a flat ASAP7 hard macro for 1.0625 GHz (941 ps) at SS. A block of up to 64 KiB arrives twice: forward for an order-1 histogram, then in reverse for encoding. The slice normalizes the counts into a rANS table held in four 256x64 SRAMs (the histogram lives in four 64x64 register files), and codes four bytes a cycle in 32 interleaved states. One 64-bit AXI4-Stream packet a block carries the renormalization words, the final states and the frequency table.

The block is **not signed off**. The flow reaches a routed database and GDS with no router violation. Sign-off's layout checks pass on it, but setup misses by 27 ps and hold by 13 ps, the clock tree misses its insertion and skew targets, and DRC, LVS, power, IR drop and the netlist checks have not been run (see signoff/pending).

<img src="runs/placement.png" width="420" alt="Placed HORNERO-RANS, cells coloured by unit">

## Targets and results

Figures come from commit 7a42aaf (RTL) with the flow of commit f7df869 (P3) and the later stages of commit 5e57754 (R1), in the runs named in the last column (runs/README.rst lists them). R1's databases were made while the new stage scripts were written, so they are not a clean rebuild of a commit.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 941 ps | sign-off timing of the routed database: WNS **-26.6 ps**, 6 endpoints (placed, ideal clocks: +44.3 ps) | R1, P3 |
| Sustained throughput, workload | at least 2.5 symbols a cycle | 3.067 | bench, workload |
| Histogram throughput, workload | at least 3.0 (plan) | 3.573 | bench, workload |
| Cells | about 50,000 (estimate) | 93,218 synthesized, 104,454 routed (about 11,100 hold buffers), **over** | S1, R1 |
| SLVT share | at most 32% | 25.8% placed, 22.5% routed | P3, R1 |
| Outline | about 1.3:1 at 54% | 1.312, 54.1% | P3 |
| Pin edges | inputs west, output east, clock and reset mid-south | met | P3, own check |
| Signal and supply layers | M1 to M7, M8 and M9 for power | set in the flow | P3 |
| Hold, also at FF | uncertainty 10 ps | sign-off: **-10.8 ps** at SS, **-12.6 ps** at FF (64 endpoints) | R1 |
| Clock tree | insertion at most 350 ps, skew within 80 ps | **missed**: 560 ps and 96 ps at SS, 368 ps and 76 ps at FF | R1, own check |
| Scan | 16 chains of at most 700 flops | 16 chains stitched and shifted in simulation, but of 916 and 917 flops, **over** | R1, own check |
| Static IR drop | at most 2% per rail | not yet run | |
| SRAM power | 3 mW per table bank, 2 mW per register file | not yet run | |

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
