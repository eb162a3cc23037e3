# Formal proofs beside the benches

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: formal

# Each proof runs on the shipped RTL, and its variant with the mutant must fail
formal:
	cd $(FORMAL_ROOT) && tb/formal/run_formal.sh
