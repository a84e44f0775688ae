# The static IR drop with each SRAM's budget from the block specification's
# IR-drop target (3 mW per 256x64 SRAM, 2 mW per two-port register file at
# full rate) added to its power at the workload. It reads the same build as
# signoff/hornero_rans.toml and is run for its power and ir checks only
# (make signoff, with its own output folder). The SRAMs' workload power is
# counted as well, so the drop bounds the budget case from above.
include = "signoff/hornero_rans.toml"
name = "hornero_rans-budget"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0
