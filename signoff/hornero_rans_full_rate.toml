# The static IR drop with each SRAM at the full rate of its view added to its
# power at the workload: 5.7 mW on each register file (two ports, 2.69 pJ a
# clock pulse, a pulse on each port in every cycle at 1.0627 GHz) and 3.0 mW on
# each 256x64 SRAM (one pulse a cycle, 2.86 mW, rounded up). It reads the same
# build as signoff/hornero_rans.toml and is run for its power and ir checks
# only, as information on the grid's headroom (make ir-full-rate).
include = "signoff/hornero_rans.toml"
name = "hornero_rans-full_rate"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 5.7
