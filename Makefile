# khamsin-tbu build

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include flow/flow.mk

.PHONY: help ci model function-port function-top

help:
	@echo "make ci             checks run on every landing"
	@echo "make model          Murphi models of the walker channel and the partition pipeline"
	@echo "make function-port  design, bench and mutants of tbu_port"
	@echo "make function-top   design, bench and mutants of khamsin_tbu"

# Checks run on every landing
ci:
	scripts/ci.sh

# Protocol models
model:
	model/murphi/run_models.sh

# Function checks by level
function-port:
	signoff run signoff/tbu_port.toml --only lock,design,bench,mutants --out build/signoff/tbu_port.function

function-top:
	signoff run signoff/khamsin_tbu.toml --only lock,design,bench,mutants --out build/signoff/khamsin_tbu.function
