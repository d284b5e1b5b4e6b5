SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := build
RTL := $(shell find rtl -name '*.v' | sort)
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
LPF := constraints/scaler.lpf
DEVICE := --85k --package CABGA554 --speed 7
SEEDS := 1 2 3 4
SEED ?= 1

.PHONY: test lint unit model-test pins sim synth pack mutants model full clean

test:
	bash scripts/run_tests.sh

lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --timing --top-module scaler_top -GCI=0 $(SIM_MODELS) $(RTL)
	verilator --lint-only -Wall -Wno-PROCASSINIT --timing --top-module scaler_top -GCI=1 $(SIM_MODELS) $(RTL)

pins:
	python3 scripts/check_pins.py --lpf $(LPF)

model-test:
	python3 -m pytest -q tests

unit:
	bash tb/unit/lanes/run.sh
	bash tb/unit/core/run.sh
	bash tb/unit/buffers/run.sh
	bash tb/unit/fstore/run.sh --quick
	bash tb/unit/cdc/run.sh
	bash tb/unit/classifier/run.sh
	bash tb/unit/tilemap/run.sh
	bash tb/unit/source/run.sh
	bash tb/unit/host/run.sh

sim:
	bash tb/run_sim.sh

synth: $(BUILD)/synth/ci0.stamp

$(BUILD)/synth/ci0.stamp: $(RTL) flow/synth.sh
	python3 flow/cached.py --stamp $@ --inputs $(RTL) flow/synth.sh -- \
	    bash flow/synth.sh $(BUILD)/synth 0 $(RTL)

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/scaler_top.json --lpf $(LPF) \
	    --pack-only -l $(BUILD)/synth/pack.log > /dev/null
	grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:|TRELLIS_IO:|EHXPLLL:|IOLOGIC:|SIOLOGIC:" $(BUILD)/synth/pack.log

mutants:
	python3 scripts/mutants.py run

model:
	bash formal/run_models.sh

full:
	bash flow/full.sh

clean:
	rm -rf $(BUILD)/*
