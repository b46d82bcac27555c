# Build, test and sign-off flow of the tagger

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include flow/settings.mk

export TMPDIR := /tmp
export PIP_CACHE_DIR := $(CURDIR)/build/cache/pip
export PIP_DISABLE_PIP_VERSION_CHECK := 1

SEED ?= $(shell cat flow/seed)

# sources, package files first
RTL_PKG     := $(sort $(wildcard rtl/pkg/*.sv))
RTL         := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -type f -name '*.sv' -o -type f -name '*.v')))
RTL_HEADERS := $(sort $(shell find rtl -type f -name '*.svh' -o -type f -name '*.vh'))
RTL_INCDIRS := $(sort $(patsubst %/,%,$(dir $(RTL_HEADERS))))
SIM_ECP5    := $(sort $(filter-out sim/ecp5/tb_%,$(wildcard sim/ecp5/*.sv sim/ecp5/*.v)))
TB_LIST     := $(TB_TOP_DIR)/sources.f
TB_SOURCES   = $(shell sed -e 's/\#.*//' $(TB_LIST))
SMOKE_LIST  := $(SMOKE_TOP_DIR)/sources.f
SMOKE_SOURCES = $(shell sed -e 's/\#.*//' $(SMOKE_LIST))

YOSYS_DATDIR    = $(shell yosys-config --datdir)
YOSYS_VERSION   = $(shell yosys -V)
NEXTPNR_VERSION = $(shell nextpnr-ecp5 --version 2>&1)

# Python for the scripts and tests
VENV   := build/venv
PYTHON ?= $(VENV)/bin/python
PYTHON_READY := $(if $(filter $(VENV)/bin/python,$(PYTHON)),$(VENV)/.installed)

.PHONY: all help venv lint elaborate test synth fit pnr seeds pack pack-ci flash-image ooc ooc-all model \
        coverage netlist-smoke fourstate rates crossings check-flow check-pins \
        mutations mutations-draw mutations-show release clean tb-top-exists tb-smoke-exists FORCE
FORCE:

all: lint test synth

help:
	@echo "lint test synth fit pnr seeds pack pack-ci flash-image ooc UNIT=name ooc-all model coverage"
	@echo "netlist-smoke fourstate rates crossings check-flow check-pins mutations"
	@echo "mutations-draw release clean (see README.md)"

venv: $(VENV)/.installed

$(VENV)/.installed: flow/requirements.txt
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet -r flow/requirements.txt
	touch $@

# lint

lint:
	@test -n "$(RTL)" || { echo "lint: no RTL under rtl/"; exit 1; }
	@grep -qsE '^\s*module\s+$(TOP)\b' $(RTL) || echo "lint: $(TOP) does not exist yet, every module is linted as its own top"
	verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt \
	  $(addprefix -I,$(RTL_INCDIRS)) \
	  $(if $(shell grep -lsE '^\s*module\s+$(TOP)\b' $(RTL)),--top-module $(TOP),-Wno-MULTITOP) \
	  $(RTL) $(addprefix -v ,$(SIM_ECP5))
	@echo "lint: clean"

# Elaboration only, with warnings off. The mutation run uses it to tell a
# mutant that does not build from one that a check catches.
elaborate:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing --timescale 1ns/1ps \
	  $(addprefix -I,$(RTL_INCDIRS)) \
	  $(if $(shell grep -lsE '^\s*module\s+$(TOP)\b' $(RTL)),--top-module $(TOP),-Wno-MULTITOP) \
	  $(RTL) $(addprefix -v ,$(SIM_ECP5))

check-flow: $(PYTHON_READY)
	$(PYTHON) scripts/check_flow.py --clocks flow/clocks.txt --lpf $(LPF) --io-types flow/io_types.txt \
	  --ooc-targets flow/ooc_targets.txt --crossings flow/crossings.txt \
	  --pnr-flags="$(PNR_FLAGS)" --synth-flags="$(SYNTH_FLAGS)" --device-flags="$(DEVICE_FLAGS)"

check-pins: $(PYTHON_READY) build/synth/$(TOP).json
	$(PYTHON) scripts/check_flow.py --clocks flow/clocks.txt --lpf $(LPF) --io-types flow/io_types.txt \
	  --ports build/synth/$(TOP).json --top $(TOP)

# tests

test: $(PYTHON_READY)
	$(PYTHON) scripts/run_tests.py $(if $(TB),$(addprefix --only ,$(TB)))

# synthesis

SYNTH_DIR  := build/synth
FIT_DIR    := build/fit
SYNTH_JSON := $(SYNTH_DIR)/$(TOP).json

synth: $(SYNTH_JSON) $(PYTHON_READY)
	$(PYTHON) scripts/synth_summary.py $(SYNTH_DIR)/stat.json $(SYNTH_DIR)/yosys.log | tee $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/inputs.sha256: FORCE $(PYTHON_READY)
	@$(PYTHON) scripts/stamp.py $@ --extra "$(YOSYS_VERSION)" --extra "$(TOP) $(SYNTH_FLAGS)" \
	  flow/synth.tcl $(RTL) $(RTL_HEADERS)

$(SYNTH_JSON): $(SYNTH_DIR)/inputs.sha256
	@grep -qsE '^\s*module\s+$(TOP)\b' $(RTL) || { echo "synth: no module $(TOP) under rtl/"; exit 1; }
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCDIRS)) $(RTL) > $(SYNTH_DIR)/sources.f
	TOP=$(TOP) SOURCES=$(SYNTH_DIR)/sources.f OUT=$(SYNTH_DIR) FLAGS="$(SYNTH_FLAGS)" \
	  yosys -q -c flow/synth.tcl -l $(SYNTH_DIR)/yosys.log

# place and route

$(LPF):
	@echo "$(LPF) is missing (scripts/pinplan.py writes it)"; exit 1

# $(call nextpnr,folder,seed,extra flags): nextpnr's exit code goes to folder/status,
# so that a run that misses timing still leaves its report for the summaries
nextpnr = rc=0; nextpnr-ecp5 $(PNR_FLAGS) $(3) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(2) \
  --report $(1)/report.json --detailed-timing-report --placed-svg $(1)/placed.svg \
  --textcfg $(1)/$(TOP).config -l $(1)/nextpnr.log > $(1)/nextpnr.out 2>&1 || rc=$$?; \
  echo $$rc > $(1)/status

build/pnr/seed%/inputs.sha256: $(SYNTH_JSON) $(LPF) FORCE $(PYTHON_READY)
	@$(PYTHON) scripts/stamp.py $@ --extra "$(NEXTPNR_VERSION)" --extra "$(PNR_FLAGS) --seed $*" \
	  $(SYNTH_JSON) $(LPF) $(PNR_SCRIPTS)

build/pnr/seed%/status: build/pnr/seed%/inputs.sha256 $(FIT_DIR)/status
	$(PYTHON) scripts/fit_check.py $(FIT_DIR)/nextpnr.log --status $(FIT_DIR)/status
	@echo "nextpnr seed $* (about as long as synthesis, on one core)"
	$(call nextpnr,$(@D),$*,)

pnr: build/pnr/seed$(SEED)/status
	$(PYTHON) scripts/pnr_summary.py $(<D) --clocks flow/clocks.txt | tee $(<D)/summary.txt \
	  || { test ! -f $(<D)/placed.svg || scripts/placement_png $(<D)/placed.svg $(<D)/placed.png; exit 1; }
	scripts/placement_png $(<D)/placed.svg $(<D)/placed.png

ALL_SEEDS = $(SEED) $(wordlist 1,3,$(filter-out $(SEED),$(OTHER_SEEDS)))

seeds:
	$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(ALL_SEEDS),build/pnr/seed$(seed)/status)
	$(PYTHON) scripts/pnr_summary.py --seeds --clocks flow/clocks.txt \
	  $(foreach seed,$(ALL_SEEDS),build/pnr/seed$(seed)) | tee build/pnr/seeds.txt

crossings: build/pnr/seed$(SEED)/status
	$(PYTHON) scripts/check_crossings.py $(<D)/report.json --clocks flow/clocks.txt \
	  --crossings flow/crossings.txt | tee $(<D)/crossings.txt

pack: pnr
	mkdir -p build/pack
	ecppack $(ECPPACK_FLAGS) --input build/pnr/seed$(SEED)/$(TOP).config --bit build/pack/$(TOP).bit
	@ls -l build/pack/$(TOP).bit

# Flash image of a release: the committed seed's bitstream as the primary at 0 and,
# unless GOLDEN names another bitstream, as the golden image. ecpmulti rewrites both
# images uncompressed and keeps only the configuration clock of ecppack's options.
flash-image: pnr
	mkdir -p build/flash
	ecppack $(ECPPACK_FLAGS) --freq 38.8 --input build/pnr/seed$(SEED)/$(TOP).config --bit build/flash/$(TOP).bit
	scripts/flash_image.sh build/flash/$(TOP).bit $(or $(GOLDEN),build/flash/$(TOP).bit) build/flash/$(TOP)_flash.bin

# CI checks that the netlist packs into the device's cells. The full place, route
# and pack of the whole design take longer than CI allows and run in make release.
$(FIT_DIR)/inputs.sha256: $(SYNTH_JSON) $(LPF) FORCE $(PYTHON_READY)
	@$(PYTHON) scripts/stamp.py $@ --extra "$(NEXTPNR_VERSION)" --extra "$(DEVICE_FLAGS) --pack-only" \
	  $(SYNTH_JSON) $(LPF) $(PACK_SCRIPT)

$(FIT_DIR)/status: $(FIT_DIR)/inputs.sha256
	rc=0; nextpnr-ecp5 $(DEVICE_FLAGS) --pack-only --pre-pack $(PACK_SCRIPT) --json $(SYNTH_JSON) --lpf $(LPF) \
	  -l $(@D)/nextpnr.log > $(@D)/nextpnr.out 2>&1 || rc=$$?; echo $$rc > $@

fit: $(FIT_DIR)/status
	$(PYTHON) scripts/fit_check.py $(FIT_DIR)/nextpnr.log --status $< | tee $(FIT_DIR)/summary.txt

# A routed and packed result without judging its timing: one run on the committed
# seed with --timing-allow-fail and router2, kept apart from the release runs.
build/pnr-ci/inputs.sha256: $(SYNTH_JSON) $(LPF) FORCE $(PYTHON_READY)
	@$(PYTHON) scripts/stamp.py $@ --extra "$(NEXTPNR_VERSION)" \
	  --extra "$(PNR_FLAGS) --timing-allow-fail $(CI_PNR_FLAGS) --seed $(SEED)" $(SYNTH_JSON) $(LPF) \
	  $(PNR_SCRIPTS)

build/pnr-ci/status: build/pnr-ci/inputs.sha256 $(FIT_DIR)/status
	$(PYTHON) scripts/fit_check.py $(FIT_DIR)/nextpnr.log --status $(FIT_DIR)/status
	$(call nextpnr,$(@D),$(SEED),--timing-allow-fail $(CI_PNR_FLAGS))

pack-ci: build/pnr-ci/status
	$(PYTHON) scripts/pnr_summary.py build/pnr-ci --clocks flow/clocks.txt --no-timing | tee build/pnr-ci/summary.txt
	mkdir -p build/pack-ci
	ecppack $(ECPPACK_FLAGS) --input build/pnr-ci/$(TOP).config --bit build/pack-ci/$(TOP).bit
	@ls -l build/pack-ci/$(TOP).bit

# units out of context

OOC_UNITS = $(sort $(shell sed -e 's/\#.*//' flow/ooc_targets.txt | awk 'NF == 4 { print $$1 }'))

build/ooc/%/synth.sha256: FORCE $(PYTHON_READY)
	@$(PYTHON) scripts/stamp.py $@ --extra "$(YOSYS_VERSION)" --extra "$* $(SYNTH_FLAGS)" \
	  flow/synth.tcl $(RTL) $(RTL_HEADERS)

build/ooc/%/synth.done: build/ooc/%/synth.sha256
	@grep -qsE '^\s*module\s+$*\b' $(RTL) || { echo "ooc: no module $* under rtl/"; exit 1; }
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCDIRS)) $(RTL) > $(@D)/sources.f
	TOP=$* SOURCES=$(@D)/sources.f OUT=$(@D) FLAGS="$(SYNTH_FLAGS)" yosys -q -c flow/synth.tcl -l $(@D)/yosys.log
	touch $@

build/ooc/%/pnr.sha256: build/ooc/%/synth.done FORCE
	@$(PYTHON) scripts/stamp.py $@ --extra "$(NEXTPNR_VERSION)" --extra "$(OOC_FLAGS) --seed $(SEED)" \
	  $(@D)/$*.json flow/ooc_targets.txt flow/ooc_clocks.py $(PACK_SCRIPT)

build/ooc/%/status: build/ooc/%/pnr.sha256
	rc=0; OOC_UNIT=$* OOC_TARGETS=flow/ooc_targets.txt nextpnr-ecp5 $(OOC_FLAGS) --json $(@D)/$*.json \
	  --pre-pack flow/ooc_clocks.py --seed $(SEED) --report $(@D)/report.json \
	  -l $(@D)/nextpnr.log > $(@D)/nextpnr.out 2>&1 || rc=$$?; echo $$rc > $@

ooc: $(PYTHON_READY)
	@test -n "$(UNIT)" || { echo "ooc: name the unit, for example make ooc UNIT=dpll"; exit 1; }
	$(MAKE) --no-print-directory build/ooc/$(UNIT)/status
	$(PYTHON) scripts/pnr_summary.py build/ooc/$(UNIT) --ooc $(UNIT) --ooc-targets flow/ooc_targets.txt \
	  | tee build/ooc/$(UNIT)/summary.txt

ooc-all: $(PYTHON_READY)
	$(MAKE) --no-print-directory -k -j$(shell nproc) $(foreach unit,$(OOC_UNITS),build/ooc/$(unit)/status) || true
	@failed=""; for unit in $(OOC_UNITS); do \
	  echo "== $$unit"; \
	  $(PYTHON) scripts/pnr_summary.py build/ooc/$$unit --ooc $$unit --ooc-targets flow/ooc_targets.txt \
	    > build/ooc/$$unit/summary.txt 2>&1 || failed="$$failed $$unit"; \
	  grep -E 'met|short|pnr_summary' build/ooc/$$unit/summary.txt || true; \
	done; test -z "$$failed" || { echo "ooc-all: failed:$$failed"; exit 1; }

# models and simulation

model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@test -x murphi/run.sh || { echo "model: murphi/run.sh is missing"; exit 1; }
	murphi/run.sh

tb-top-exists:
	@test -f $(TB_LIST) || { echo "$(MAKECMDGOALS): the top-level testbench is missing ($(TB_LIST) lists its files)"; exit 1; }

tb-smoke-exists:
	@test -f $(SMOKE_LIST) || { echo "$(MAKECMDGOALS): the smoke testbench is missing ($(SMOKE_LIST) lists its files)"; exit 1; }

# $(call verilate,folder,extra flags)
verilate = verilator --binary --timing --timescale 1ns/1ps -j $(or $(BUILD_JOBS),0) -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) \
  -Mdir $(1)/obj $(2) $(addprefix -I,$(RTL_INCDIRS)) $(RTL) $(addprefix -v ,$(SIM_ECP5)) $(TB_SOURCES) \
  > $(1)/verilator.log 2>&1 || { tail -30 $(1)/verilator.log; exit 1; }

COVERAGE_DIR := build/coverage

coverage: tb-top-exists $(PYTHON_READY)
	rm -rf $(COVERAGE_DIR) && mkdir -p $(COVERAGE_DIR)
	$(call verilate,$(COVERAGE_DIR),--coverage-line)
	$(PYTHON) scripts/run_sim.py --log $(COVERAGE_DIR)/sim.log --timeout $(SIM_TIMEOUT) --pass '$(TB_PASS)' -- \
	  $(COVERAGE_DIR)/obj/V$(TB_TOP) +mode=short +verilator+coverage+file+$(COVERAGE_DIR)/coverage.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/coverage.info $(COVERAGE_DIR)/coverage.dat
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_DIR)/coverage.info --under rtl --min $(COVERAGE_MIN) \
	  | tee $(COVERAGE_DIR)/summary.txt

rates: tb-top-exists $(PYTHON_READY)
	rm -rf build/rates && mkdir -p build/rates
	$(call verilate,build/rates,-O3)
	$(PYTHON) scripts/run_sim.py --log build/rates/sim.log --timeout $(RATES_TIMEOUT) --pass '$(TB_PASS)' -- \
	  build/rates/obj/V$(TB_TOP) +mode=full

# The netlist runs under Icarus, because Verilator rejects the tristate pads
# (TRELLIS_IO) of yosys' cell library.
NETLIST_DIR := build/netlist-smoke

netlist-smoke: tb-smoke-exists $(SYNTH_JSON) $(PYTHON_READY)
	rm -rf $(NETLIST_DIR) && mkdir -p $(NETLIST_DIR)
	$(PYTHON) scripts/netlist_models.py $(SYNTH_DIR)/$(TOP)_netlist.v --library $(YOSYS_DATDIR)/ecp5/cells_sim.v \
	  --cells $(NETLIST_DIR)/cells.v $(SIM_ECP5) > $(NETLIST_DIR)/models.f
	timeout 1800 iverilog -g2012 -DTB_NETLIST -s $(SMOKE_TOP) -o $(NETLIST_DIR)/tb.vvp $(NETLIST_DIR)/cells.v \
	  $(SYNTH_DIR)/$(TOP)_netlist.v $$(cat $(NETLIST_DIR)/models.f) $(RTL_PKG) $(SMOKE_SOURCES) \
	  > $(NETLIST_DIR)/iverilog.log 2>&1 \
	  || { tail -30 $(NETLIST_DIR)/iverilog.log; echo "netlist-smoke: the Icarus build failed or timed out"; exit 1; }
	$(PYTHON) scripts/run_sim.py --log $(NETLIST_DIR)/sim.log --timeout $(SIM_TIMEOUT) --pass '$(TB_PASS)' -- \
	  vvp -n $(NETLIST_DIR)/tb.vvp

FOURSTATE_DIR := build/fourstate

fourstate: tb-smoke-exists $(PYTHON_READY)
	rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -o $(FOURSTATE_DIR)/tb.vvp -s $(SMOKE_TOP) -s fourstate_dump \
	  -DFOURSTATE_VCD='"$(FOURSTATE_DIR)/dut.vcd"' -DFOURSTATE_SCOPE=$(SMOKE_TOP).dut -DFOURSTATE_RESET=$(FOURSTATE_RESET) \
	  $(addprefix -I,$(RTL_INCDIRS)) $(RTL) $(addprefix -l ,$(SIM_ECP5)) $(SMOKE_SOURCES) flow/fourstate_dump.sv \
	  > $(FOURSTATE_DIR)/iverilog.log 2>&1 || { grep -v 'sorry: constant selects' $(FOURSTATE_DIR)/iverilog.log | tail -30; exit 1; }
	$(PYTHON) scripts/run_sim.py --log $(FOURSTATE_DIR)/sim.log --timeout $(SIM_TIMEOUT) --pass '$(TB_PASS)' -- \
	  vvp -n $(FOURSTATE_DIR)/tb.vvp
	$(PYTHON) scripts/check_fourstate.py $(FOURSTATE_DIR)/dut.vcd --scope $(SMOKE_TOP).dut \
	  --reset $(FOURSTATE_RESET) --outputs flow/control_outputs.txt

# planted faults

# MUTATION_FLAGS=--baseline-passed=test skips the baseline test run where the
# caller has just run make test on the same tree (CI)
mutations: $(PYTHON_READY)
	$(PYTHON) scripts/mutations.py run --python $(abspath $(PYTHON)) $(MUTATION_FLAGS)

mutations-draw: $(PYTHON_READY)
	$(PYTHON) scripts/mutations.py draw --rtl $(or $(RTL_ROWS),3) --constraints $(or $(LPF_ROWS),1) \
	  --flow $(or $(FLOW_ROWS),1)

mutations-show: $(PYTHON_READY)
	$(PYTHON) scripts/mutations.py show

# release

RELEASE_STEPS := lint check-flow test check-pins seeds crossings pack flash-image rates coverage netlist-smoke \
                 fourstate mutations

release:
	@test -z "$$(git status --porcelain)" || { git status --short; echo "release: run it from a clean checkout"; exit 1; }
	rm -rf build/synth build/pnr build/pack build/flash build/ooc build/coverage build/rates build/netlist-smoke \
	  build/fourstate
	@failed=""; for step in $(RELEASE_STEPS); do \
	  echo "==== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: every step passed at $$(git rev-parse --short HEAD)"

clean:
	rm -rf build/synth build/pnr build/pnr-ci build/pack build/pack-ci build/ooc build/coverage build/rates \
	  build/netlist-smoke build/fourstate build/mutations build/test build/tb
