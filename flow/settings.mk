# Flow settings, included by the Makefile

# device
DEVICE_FLAGS := --85k --package CABGA554 --speed 8

# synthesis
TOP         := tcspc_top
# -cmp2softlogic builds compares with constants from LUTs, since a short carry
# chain costs two more cells after packing than yosys counts
SYNTH_FLAGS := -nowidelut -cmp2softlogic

# placement and routing
LPF         := constraints/tcspc.lpf
# flow/gearbox_eclk.py puts the gearboxes of links 1 and 3 on the edge-clock
# tree that drives their divider (doc/clocking.rst, Link edge clocks)
PNR_SCRIPTS := flow/gearbox_eclk.py flow/carry_chains.py
# flow/carry_chains.py saves the feed-in and feed-out cells that nextpnr puts at
# the ends of carry chains
PACK_SCRIPT := flow/carry_chains.py
PNR_FLAGS   := $(DEVICE_FLAGS) --placer static --pre-pack $(PACK_SCRIPT) --pre-route flow/gearbox_eclk.py
# CI's pack only needs a legal route. router2 negotiates congestion and
# finishes the full design in a fraction of router1's time, at some cost in
# timing, which CI does not judge.
CI_PNR_FLAGS := --router router2
# make seeds takes the first three of these that differ from flow/seed
OTHER_SEEDS := 2 3 4 5

# Out-of-context runs reuse the placer setting. They take no LPF, so the
# clocks come from flow/ooc_targets.txt through flow/ooc_clocks.py.
OOC_FLAGS   := $(DEVICE_FLAGS) --placer static --out-of-context --pre-pack $(PACK_SCRIPT)

# bitstream
ECPPACK_FLAGS := --compress

# simulation
TB_TOP_DIR   := tb/top
TB_TOP       := tb_top
TB_PASS      := ^PASS
SIM_TIMEOUT  := 1800
RATES_TIMEOUT := 14400
# The netlist smoke test and the four-state run use the smaller smoke testbench,
# which Icarus compiles.
SMOKE_TOP_DIR := tb/smoke
SMOKE_TOP    := tb_smoke
FOURSTATE_RESET := tb_smoke.dut.rst_por
COVERAGE_MIN := 90
