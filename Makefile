# khamsin-tbu build

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include flow/flow.mk
-include flow/checks.mk
-include flow/backend_port.mk
-include flow/backend_top.mk
-include flow/formal.mk

.PHONY: help ci model function-port function-top restamp

help:
	@echo "make ci             checks run on every landing"
	@echo "make model          Murphi models of the walker channel and the partition pipeline"
	@echo "make function-port  design, bench and mutants of tbu_port"
	@echo "make function-top   design, bench and mutants of khamsin_tbu"
	@echo "make formal         proofs of the mutants that no input shows"
	@echo "make restamp        after a fresh checkout: unchanged files get the dates the build saw"

# Checks run on every landing
ci:
	scripts/ci.sh

# After a fresh checkout beside a kept build folder: each tracked file whose
# content is the one recorded at the last stage gets its recorded date back,
# so that make runs again only the stages whose inputs changed
restamp:
	python3 scripts/restamp.py restore

# Protocol models
model:
	model/murphi/run_models.sh

# Function checks by level
function-port:
	signoff run signoff/tbu_port.toml --only lock,design,bench,coverage,mutants --out build/signoff/tbu_port.function

function-top:
	signoff run signoff/khamsin_tbu.toml --only lock,design,bench,coverage,mutants --out build/signoff/khamsin_tbu.function

# Flow checks of every landing: the partition through placement, its floorplan
# checks and pin order, the top's synthesis on the placed partition, and early
# sign-off of both
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory place-port timing-port check-floorplan test-check-floorplan test-pin-order
	signoff run signoff/tbu_port.toml --early build/tbu_port/3_place.odb --out build/ci/tbu_port.early
	$(MAKE) --no-print-directory abstract-port synth-top
	signoff run signoff/khamsin_tbu.toml --early build/khamsin_tbu/1_synth.v --out build/ci/khamsin_tbu.early

# Layout pictures for the documents: the routed partition, the top with its
# clock tree and, once it exists, the top's final database. Run it once those
# databases exist; it builds none of them.
.PHONY: pictures
pictures:
	test -f build/tbu_port/6_final.odb && test -f build/khamsin_tbu/4_cts.odb
	mkdir -p build/pictures doc/pictures
	PICTURE_DB=build/tbu_port/6_final.odb PICTURE_DEF=build/pictures/tbu_port_final.def \
	  openroad -no_init -no_splash -exit scripts/write_def.tcl
	PICTURE_DB=build/khamsin_tbu/4_cts.odb PICTURE_DEF=build/pictures/khamsin_tbu_cts.def \
	  openroad -no_init -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_path=build/pictures/tbu_port_final.def \
	  -rd out_path=doc/pictures/tbu_port_final.png -rd width=600 -rd height=600
	klayout -zz -r scripts/layout_picture.py -rd def_path=build/pictures/khamsin_tbu_cts.def \
	  -rd extra_lef=$(abspath build/tbu_port/tbu_port.lef) \
	  -rd out_path=doc/pictures/khamsin_tbu_cts.png -rd width=1100 -rd height=600
	test ! -f build/khamsin_tbu/6_final.def || klayout -zz -r scripts/layout_picture.py \
	  -rd def_path=build/khamsin_tbu/6_final.def -rd extra_lef=$(abspath build/tbu_port/tbu_port.lef) \
	  -rd out_path=doc/pictures/khamsin_tbu_final.png -rd width=1100 -rd height=600
