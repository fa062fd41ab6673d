SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci bench mutants early signoff clean

all: signoff

include flow/flow.mk
include model/model.mk
include scripts/checks.mk

# CHECKS RUN ON EVERY LANDING
bench:
	signoff run signoff/l2c.toml --only lock,design,bench --out build/signoff/l2c.bench

mutants:
	signoff run signoff/l2c.toml --only mutants --out build/signoff/l2c.mutants

early: bank-place top-synth
	signoff run signoff/l2c_bank.toml --early build/l2c_bank/3_place.odb
	signoff run signoff/l2c.toml --early build/l2c/1_synth.v

ci: bench mutants ci-flow early

# FULL SIGN-OFF
signoff: bank-final top-final
	signoff run signoff/l2c_bank.toml
	signoff run signoff/l2c.toml

clean:
	rm -rf build/*
