# Project checks beside sign-off, and the full sign-off build

# Targets that build each level to GDS and views; the flow fragments define them
PORT_FINAL_TARGET ?= backend-port
TOP_FINAL_TARGET ?= backend-top

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build
CHECKS_DIR := $(CHECKS_BUILD)/checks
CHECK_TESTS := $(CHECKS_DIR)/tests
SIGNOFF_DIR := $(CHECKS_BUILD)/signoff

# Netlists and databases of each level
PORT_SYNTH ?= $(CHECKS_BUILD)/tbu_port/1_synth.v
TOP_SYNTH ?= $(CHECKS_BUILD)/khamsin_tbu/1_synth.v
PORT_FINAL ?= $(SIGNOFF_DIR)/tbu_port/layout/final.v
TOP_FINAL ?= $(SIGNOFF_DIR)/khamsin_tbu/layout/final.v
TARGETS_PORT_DB ?= $(CHECKS_BUILD)/tbu_port/6_final.odb
TARGETS_TOP_DB ?= $(CHECKS_BUILD)/khamsin_tbu/6_final.odb
TARGETS_FLOORPLAN_DB ?= $(CHECKS_BUILD)/tbu_port/2_floorplan.odb

FOURSTATE_RUNS ?= partition=rtl partition=$(PORT_SYNTH) top=rtl top=$(TOP_SYNTH),$(PORT_SYNTH)
FOURSTATE_FINAL_RUNS ?= partition=$(PORT_FINAL) top=$(TOP_FINAL),$(PORT_FINAL)
BIST_RUNS ?= partition=$(PORT_FINAL) top=$(TOP_FINAL),$(PORT_FINAL)
BIST_SYNTH_RUNS ?= partition=$(PORT_SYNTH) top=$(TOP_SYNTH),$(PORT_SYNTH)
STUCK_MODELS := $(CHECKS_ROOT)/tests/cases/fakeram7_64x256_stuck.sv $(CHECKS_ROOT)/tb/macros/fakeregfile_64x64.sv

STA = sta -no_init -exit
OPENROAD_CHECK = openroad -no_init -no_splash -exit
SCAN_PATHS = FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_paths.py

.PHONY: checks scan-shift scan-shift-port scan-shift-top scan-paths fourstate fourstate-final bist-netlist \
  bist-netlist-synth flat-timing flat-ir targets test-checks test-scan-shift test-scan-paths test-fourstate \
  test-bist-netlist test-flat-timing test-flat-ir test-targets signoff

# Scan shift through every chain of the final netlists
scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	cd $(CHECKS_ROOT) && SCAN_LEVEL=partition SCAN_NETLIST=$(PORT_FINAL) SCAN_WORK=$(CHECKS_DIR)/scan_port \
	  $(STA) scripts/scan_shift.tcl

scan-shift-top:
	cd $(CHECKS_ROOT) && SCAN_LEVEL=top SCAN_NETLIST=$(TOP_FINAL) SCAN_PORT_NETLIST=$(PORT_FINAL) \
	  SCAN_WORK=$(CHECKS_DIR)/scan_top $(STA) scripts/scan_shift.tcl

# Scan inputs reach only scan flops' SI pins and the partitions' scan_in pins,
# with a shift enable that follows scan_enable. This is the proof behind the
# func mode's false paths from scan_in.
scan-paths:
	cd $(CHECKS_ROOT) && $(SCAN_PATHS) $(PORT_FINAL)
	cd $(CHECKS_ROOT) && $(SCAN_PATHS) $(TOP_FINAL) --black-box $(PORT_FINAL)

# Four-state run after reset, on RTL and netlists
fourstate:
	cd $(CHECKS_ROOT) && FOURSTATE_WORK=$(CHECKS_DIR)/fourstate tclsh scripts/fourstate.tcl $(FOURSTATE_RUNS)

fourstate-final:
	cd $(CHECKS_ROOT) && FOURSTATE_WORK=$(CHECKS_DIR)/fourstate_final tclsh scripts/fourstate.tcl $(FOURSTATE_FINAL_RUNS)

# BIST of all 40 macros on the netlists
bist-netlist:
	cd $(CHECKS_ROOT) && BIST_WORK=$(CHECKS_DIR)/bist tclsh scripts/bist_netlist.tcl $(BIST_RUNS)

bist-netlist-synth:
	cd $(CHECKS_ROOT) && BIST_WORK=$(CHECKS_DIR)/bist_synth tclsh scripts/bist_netlist.tcl $(BIST_SYNTH_RUNS)

# Flat timing and flat IR from both levels' sign-off runs
flat-timing:
	cd $(CHECKS_ROOT) && FLAT_WORK=$(CHECKS_DIR)/flat_timing tclsh scripts/flat_timing.tcl

flat-ir:
	cd $(CHECKS_ROOT) && TOP_SIGNOFF=$(SIGNOFF_DIR)/khamsin_tbu PORT_SIGNOFF=$(SIGNOFF_DIR)/tbu_port tclsh scripts/flat_ir.tcl

# Floorplan and cell targets of both levels
targets:
	cd $(CHECKS_ROOT) && PORT_DB=$(TARGETS_PORT_DB) TOP_DB=$(TARGETS_TOP_DB) PORT_FLOORPLAN_DB=$(TARGETS_FLOORPLAN_DB) \
	  $(OPENROAD_CHECK) scripts/targets.tcl

checks: scan-shift scan-paths fourstate fourstate-final bist-netlist flat-timing flat-ir targets

# Show each check failing on a broken input
test-checks: test-scan-shift test-scan-paths test-fourstate test-bist-netlist test-flat-timing test-flat-ir \
  test-targets

# A flop whose shift enable is tied low breaks chain 2 of the small partition
test-scan-shift:
	mkdir -p $(CHECK_TESTS)/scan
	cd $(CHECKS_ROOT) && SCAN_LEVEL=partition SCAN_NETLIST=tests/cases/scan_chains_port.v \
	  SCAN_WORK=$(CHECK_TESTS)/scan/port $(STA) scripts/scan_shift.tcl
	cd $(CHECKS_ROOT) && SCAN_LEVEL=top SCAN_NETLIST=tests/cases/scan_chains_top.v \
	  SCAN_PORT_NETLIST=tests/cases/scan_chains_port.v SCAN_WORK=$(CHECK_TESTS)/scan/top $(STA) scripts/scan_shift.tcl
	sed "/chain2_flop1/s/\.SE(scan_enable)/.SE(1'b0)/" $(CHECKS_ROOT)/tests/cases/scan_chains_port.v \
	  > $(CHECK_TESTS)/scan/enable_cut.v
	cd $(CHECKS_ROOT) && ! SCAN_LEVEL=partition SCAN_NETLIST=$(CHECK_TESTS)/scan/enable_cut.v \
	  SCAN_WORK=$(CHECK_TESTS)/scan/enable_cut $(STA) scripts/scan_shift.tcl > $(CHECK_TESTS)/scan/enable_cut.log 2>&1
	grep "CHAIN 2 FAIL" $(CHECK_TESTS)/scan/enable_cut.log
	@echo "scan_shift passes the small chains and fails on a cut shift enable, as it must"

# The small netlists pass. Then a scan input on a D pin, a shift enable from
# rst_n and an inverted one in the partition, and a scan input on a
# partition's test_mode at the top, each give their own failure. At the top,
# assigns that alias a scan input, a shift enable and a scan output still
# pass, a shift enable tied by an assign fails, and an assign with logic in it
# cannot be checked.
test-scan-paths:
	mkdir -p $(CHECK_TESTS)/scan_paths
	cd $(CHECKS_ROOT) && $(SCAN_PATHS) tests/cases/scan_chains_port.v
	cd $(CHECKS_ROOT) && $(SCAN_PATHS) tests/cases/scan_chains_top.v --black-box tests/cases/scan_chains_port.v
	sed -e "/chain1_flop1 /s/\.D(data\[0\])/.D(scan_in[1])/" \
	  -e "/chain2_flop0 /s/\.SE(scan_enable)/.SE(rst_n)/" \
	  -e "/chain3_flop0 /s/\.SE(scan_enable)/.SE(enable_inverted)/" \
	  -e "/wire clk_root;/a\  wire enable_inverted;" \
	  -e "/chain3_flop0 /i\  INVx1_ASAP7_75t_R enable_invert (.A(scan_enable), .Y(enable_inverted));" \
	  $(CHECKS_ROOT)/tests/cases/scan_chains_port.v > $(CHECK_TESTS)/scan_paths/port_faults.v
	cd $(CHECKS_ROOT) && ! $(SCAN_PATHS) $(CHECK_TESTS)/scan_paths/port_faults.v > $(CHECK_TESTS)/scan_paths/port_faults.log 2>&1
	grep "FAIL scan_in\[1\] reaches D of chain1_flop1 " $(CHECK_TESTS)/scan_paths/port_faults.log
	grep "FAIL scan_in\[2\]: SE of chain2_flop0 comes from port rst_n" $(CHECK_TESTS)/scan_paths/port_faults.log
	grep "FAIL scan_in\[3\]: SE of chain3_flop0 is scan_enable inverted" $(CHECK_TESTS)/scan_paths/port_faults.log
	grep "FAIL tbu_port: 3 faults," $(CHECK_TESTS)/scan_paths/port_faults.log
	sed "/u_port2 /s/\.test_mode(test_mode)/.test_mode(scan_in[32])/" $(CHECKS_ROOT)/tests/cases/scan_chains_top.v \
	  > $(CHECK_TESTS)/scan_paths/top_faults.v
	cd $(CHECKS_ROOT) && ! $(SCAN_PATHS) $(CHECK_TESTS)/scan_paths/top_faults.v --black-box tests/cases/scan_chains_port.v \
	  > $(CHECK_TESTS)/scan_paths/top_faults.log 2>&1
	grep "FAIL scan_in\[32\] reaches test_mode of u_port2 (tbu_port)" $(CHECK_TESTS)/scan_paths/top_faults.log
	grep "FAIL khamsin_tbu: 1 fault," $(CHECK_TESTS)/scan_paths/top_faults.log
	sed -e "/chain32_flop0 /s/\.SI(scan_in\[32\])/.SI(scan_in32)/" \
	  -e "/chain33_flop0 /s/\.QN(scan_out\[33\])/.QN(c33)/" \
	  -e "/chain35_flop0 /s/\.SE(scan_enable)/.SE(ring_enable)/" \
	  -e "/wire c34_inverted;/a\  wire scan_in32;\n  wire c33;\n  wire ring_enable;" \
	  -e "/^endmodule/i\  assign scan_in32 = scan_in[32];\n  assign scan_out[33] = c33;\n  assign ring_enable = scan_enable;" \
	  $(CHECKS_ROOT)/tests/cases/scan_chains_top.v > $(CHECK_TESTS)/scan_paths/top_aliases.v
	cd $(CHECKS_ROOT) && $(SCAN_PATHS) $(CHECK_TESTS)/scan_paths/top_aliases.v --black-box tests/cases/scan_chains_port.v \
	  > $(CHECK_TESTS)/scan_paths/top_aliases.log 2>&1
	grep "khamsin_tbu: .*, 3 assigned bits" $(CHECK_TESTS)/scan_paths/top_aliases.log
	grep "PASS khamsin_tbu: 36 scan_in ports, 4 scan flops, 32 of 32 partition scan_in pins" \
	  $(CHECK_TESTS)/scan_paths/top_aliases.log
	sed "s/assign ring_enable = scan_enable;/assign ring_enable = 1'b0;/" $(CHECK_TESTS)/scan_paths/top_aliases.v \
	  > $(CHECK_TESTS)/scan_paths/top_tied.v
	cd $(CHECKS_ROOT) && ! $(SCAN_PATHS) $(CHECK_TESTS)/scan_paths/top_tied.v --black-box tests/cases/scan_chains_port.v \
	  > $(CHECK_TESTS)/scan_paths/top_tied.log 2>&1
	grep "FAIL scan_in\[35\]: SE of chain35_flop0 is tied to 1'b0" $(CHECK_TESTS)/scan_paths/top_tied.log
	grep "FAIL khamsin_tbu: 1 fault," $(CHECK_TESTS)/scan_paths/top_tied.log
	sed "s/assign scan_out\[33\] = c33;/assign scan_out[33] = c33 \& test_mode;/" $(CHECK_TESTS)/scan_paths/top_aliases.v \
	  > $(CHECK_TESTS)/scan_paths/top_logic.v
	cd $(CHECKS_ROOT) && ! $(SCAN_PATHS) $(CHECK_TESTS)/scan_paths/top_logic.v --black-box tests/cases/scan_chains_port.v \
	  > $(CHECK_TESTS)/scan_paths/top_logic.log 2>&1
	grep "FAIL cannot check: .*top_logic.v:[0-9]*: assign with '&' is not a plain net alias" \
	  $(CHECK_TESTS)/scan_paths/top_logic.log
	@echo "scan_paths passes the small netlists, with and without aliases, and fails on each stray scan path and on logic in an assign"

# A response valid without reset stays unknown
test-fourstate:
	mkdir -p $(CHECK_TESTS)/fourstate
	cd $(CHECKS_ROOT) && ! FOURSTATE_WORK=$(CHECK_TESTS)/fourstate tclsh scripts/fourstate.tcl \
	  partition=tests/cases/fourstate_unreset_port.sv > $(CHECK_TESTS)/fourstate/unreset.log 2>&1
	grep "FOURSTATE FAIL" $(CHECK_TESTS)/fourstate/unreset.log
	@echo "fourstate fails on an unreset response valid, as it must"

# A stuck SRAM cell sets exactly its own fail flag: the partition's data RAM
# (bit 1) and the tag RAM of port 5 at the top (bit 25)
test-bist-netlist:
	mkdir -p $(CHECK_TESTS)/bist
	cd $(CHECKS_ROOT) && ! BIST_WORK=$(CHECK_TESTS)/bist/port BIST_MODELS="$(STUCK_MODELS)" \
	  BIST_PLUSARGS=+stuck_macro=u_data_ram tclsh scripts/bist_netlist.tcl partition=$(PORT_SYNTH) \
	  > $(CHECK_TESTS)/bist/port.log 2>&1
	grep "FAIL partition=.*: fail flags 00010, held 00010$$" $(CHECK_TESTS)/bist/port.log
	cd $(CHECKS_ROOT) && ! BIST_WORK=$(CHECK_TESTS)/bist/top BIST_MODELS="$(STUCK_MODELS)" \
	  BIST_PLUSARGS=+stuck_macro=u_port5.u_tag_ram tclsh scripts/bist_netlist.tcl top=$(TOP_SYNTH),$(PORT_SYNTH) \
	  > $(CHECK_TESTS)/bist/top.log 2>&1
	grep "FAIL top=.*: fail flags 0000000000000010000000000000000000000000, running 0$$" $(CHECK_TESTS)/bist/top.log
	@echo "bist_netlist fails on a stuck cell and names exactly its macro, as it must"

# Parasitics of another design leave the flat netlist unannotated
test-flat-timing:
	mkdir -p $(CHECK_TESTS)/flat_timing
	cd $(CHECKS_ROOT) && ! FLAT_TOP_NETLIST=$(TOP_SYNTH) FLAT_PORT_NETLIST=$(PORT_SYNTH) \
	  FLAT_TOP_SPEF=tests/cases/flat_timing_foreign FLAT_PORT_SPEF=tests/cases/flat_timing_foreign \
	  FLAT_MODES=func FLAT_ROLES=slow FLAT_WORK=$(CHECK_TESTS)/flat_timing tclsh scripts/flat_timing.tcl \
	  > $(CHECK_TESTS)/flat_timing/foreign.log 2>&1
	grep "drivers have no parasitics" $(CHECK_TESTS)/flat_timing/foreign.log
	@echo "flat_timing fails on parasitics that do not fit the netlist, as it must"

# Port 3 over the limit on VDD
test-flat-ir:
	mkdir -p $(CHECK_TESTS)/flat_ir
	cd $(CHECKS_ROOT) && ! TOP_SIGNOFF=tests/cases/flat_ir_high/khamsin_tbu PORT_SIGNOFF=tests/cases/flat_ir_high/tbu_port \
	  tclsh scripts/flat_ir.tcl > $(CHECK_TESTS)/flat_ir/high.log 2>&1
	grep "u_port3  VDD .* FAIL" $(CHECK_TESTS)/flat_ir/high.log
	@echo "flat_ir fails on a partition over the limit, as it must"

# Column 1 moved east widens a channel to 18 um
test-targets:
	mkdir -p $(CHECK_TESTS)/wide_channel
	cd $(CHECKS_ROOT) && TOP_DB=$(TARGETS_TOP_DB) COPY_DB=$(CHECK_TESTS)/wide_channel/top.odb \
	  $(OPENROAD_CHECK) tests/cases/wide_channel.tcl
	cd $(CHECKS_ROOT) && ! PORT_DB=$(TARGETS_PORT_DB) TOP_DB=$(CHECK_TESTS)/wide_channel/top.odb \
	  PORT_FLOORPLAN_DB=$(TARGETS_FLOORPLAN_DB) $(OPENROAD_CHECK) scripts/targets.tcl \
	  > $(CHECK_TESTS)/wide_channel/targets.log 2>&1
	grep -E "FAIL top channel: east of u_port0 to u_port2: 1[78]\.[0-9]+ um" $(CHECK_TESTS)/wide_channel/targets.log
	@echo "targets fails on a widened channel, as it must"

# Rebuild both levels from a clean state to GDS, run sign-off on each and
# every project check. A failure stops nothing: each is reported at the end.
# The whole run is longer than a working session (the top's chain alone
# holds five detailed routes): SIGNOFF_FRESH=0 keeps the build folder, so
# that after make restamp a run cut off goes on from the stage it reached;
# sign-off and the checks then run in full. SIGNOFF_JOBS is sign-off's cores.
SIGNOFF_FRESH ?= 1
SIGNOFF_JOBS ?= 12
SIGNOFF_STEPS := port-build top-build signoff-run-port signoff-run-top scan-shift-port scan-shift-top scan-paths \
  fourstate fourstate-final bist-netlist flat-timing flat-ir targets
signoff:
	test "$(SIGNOFF_FRESH)" = 0 || rm -rf $(CHECKS_BUILD)/tbu_port $(CHECKS_BUILD)/khamsin_tbu
	rm -rf $(SIGNOFF_DIR)/tbu_port $(SIGNOFF_DIR)/khamsin_tbu $(CHECKS_DIR)/signoff
	mkdir -p $(CHECKS_DIR)/signoff
	@cd $(CHECKS_ROOT) && failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(CHECKS_DIR)/signoff/$$step.log; \
	  echo "signoff: $$step, log $$log"; \
	  case $$step in \
	    port-build) command="$(MAKE) --no-print-directory $(PORT_FINAL_TARGET)" ;; \
	    top-build) command="$(MAKE) --no-print-directory $(TOP_FINAL_TARGET)" ;; \
	    signoff-run-port) command="signoff run signoff/tbu_port.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/tbu_port" ;; \
	    signoff-run-top) command="signoff run signoff/khamsin_tbu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/khamsin_tbu" ;; \
	    *) command="$(MAKE) --no-print-directory $$step" ;; \
	  esac; \
	  if $$command > $$log 2>&1; then \
	    echo "signoff: PASS $$step"; \
	  else \
	    echo "signoff: FAIL $$step (last lines of $$log)"; \
	    tail -n 15 $$log | sed 's/^/    /'; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
