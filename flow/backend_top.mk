# Top placement, clock tree, routing and GDS

# Ten threads, the count of the top's routes in the run records: a route
# repeats exactly only at the same count
TOP_THREADS ?= 10
TOP_STAGE_ENV = $(TOP_ENV) NUM_CORES=$(TOP_THREADS) PARTITION_VIEWS=$(PORT_DIR)

# Run one top stage with the top's thread count
define top_stage
	mkdir -p $(TOP_DIR)/logs
	cd $(FLOW_ROOT) && python3 scripts/restamp.py save > /dev/null
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) $(TOP_STAGE_ENV) $(2) \
	  /usr/bin/time -f '$(basename $(1)) %e s, %M kB' \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(STAGES)/$(1) \
	  > $(TOP_DIR)/logs/$(basename $(1))$(3).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(basename $(1))$(3).log; exit 1; }
	tail -1 $(TOP_DIR)/logs/$(basename $(1))$(3).log
endef

.PHONY: place-top cts-top grt-top route-top eco-top eco2-top eco3-top eco4-top final-top gds-top views-top \
  pin-order-top backend-top test-pin-order signoff-top-layout

place-top: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb $(TOP_SDC) $(STAGES)/top_place.tcl
	$(call top_stage,top_place.tcl)

# Clock tree: trunk, H-tree, column and hub trees balanced to the partitions
cts-top: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_SDC) $(STAGES)/top_cts.tcl $(STAGES)/top_corners.tcl \
  $(STAGES)/top_reset_removal.tcl $(STAGES)/top_clock_fix.tcl $(STAGES)/top_rc.tcl $(PORT_DIR)/6_final.odb
	$(call top_stage,top_cts.tcl)

# Global route with slew repair, then detailed route
grt-top: $(TOP_DIR)/5_1_grt.odb
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(STAGES)/top_route.tcl $(STAGES)/top_rc.tcl $(STAGES)/top_clock_fix.tcl \
  $(STAGES)/top_dma_guides.tcl $(STAGES)/top_dma_buffers.tcl
	mkdir -p $(TOP_DIR)/reports
	$(call top_stage,top_route.tcl)

route-top: $(TOP_DIR)/5_route.odb
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb $(STAGES)/top_droute.tcl $(STAGES)/top_dma_guides.tcl
	$(call top_stage,top_droute.tcl)

# Setup and hold ECO on the extracted routed database, in three sessions:
# extraction, the edits with their global routes, and a detailed route on
# the kept wires of every net that the edits leave alone. ECO_SCOPE=timing
# (the default) sizes for setup and buffers for hold; ECO_SCOPE=full also
# repairs slew and the clocks and routes the whole block again, which the
# sixth and seventh passes found not to converge (seventh-pass record).
# In the chain to the final database from the tenth pass on: its routed
# timing ECO met hold (+4.59 ps, was -12.40), left 41 pins over the slew
# limit (62) and 12 router markers (34), with setup 3 ps worse (-30.90 ps,
# was -27.64). In the ninth pass its route stopped in pass 2 on a pin with
# no access point (DRT-1231): ECO_NO_ACCESS names such pins for the route's
# next start (top_droute.tcl), and the recipe below adds them itself.
ECO_SCOPE ?= timing

# On this layout the first and second rounds' routes stop in pass 0 on a
# scan-enable pin with no access point (DRT-1231), the first round's at
# u_fill_distribution's message register, the second's in column 2's
# message FIFO (record "Repair round", sections "First ECO round" and
# "Second ECO round"). Each is named here, so that the route's first start
# is the start that the recipe below would make second.
export ECO_NO_ACCESS_eco ?= u_fill_distribution.u_message.q\[78\]$$_SDFF_PP0_/SE
export ECO_NO_ACCESS_eco2 ?= u_column2.g_message\[0\].u_message_fifo.g_entry\[1\].u_entry.q\[54\]$$_DFF_P_/SE

# The ECO's detailed route, started again up to three times: a start that
# stops on a pin with no access point (DRT-1231) adds the pin to
# ECO_NO_ACCESS for the next, and its log is kept beside the next one's.
# $(1) is the route step: eco, or eco2 for the second round.
define top_eco_route
	mkdir -p $(TOP_DIR)/logs
	cd $(FLOW_ROOT) && python3 scripts/restamp.py save > /dev/null
	pins="$${ECO_NO_ACCESS}$${ECO_NO_ACCESS_$(1):+ $${ECO_NO_ACCESS_$(1)}}"; log=$(TOP_DIR)/logs/top_droute_$(1).log; \
	for start in 1 2 3; do \
	  ( cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) $(TOP_STAGE_ENV) ROUTE_STEP=$(1) ECO_NO_ACCESS="$$pins" \
	    /usr/bin/time -f 'top_droute %e s, %M kB' \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(STAGES)/top_droute.tcl > $$log 2>&1 ) \
	    && { tail -1 $$log; exit 0; }; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then tail -20 $$log; exit 1; fi; \
	  echo "ECO route start $$start stopped on DRT-1231 at $$pin; starting again"; \
	  cp $$log $(TOP_DIR)/logs/top_droute_$(1)_start$$start.log; pins="$$pins $$pin"; \
	done; exit 1
endef

eco-top: $(TOP_DIR)/5_3_eco.odb
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_route.odb $(TOP_SDC) $(STAGES)/top_eco.tcl $(STAGES)/top_reset_removal.tcl \
  $(STAGES)/top_clock_fix.tcl $(STAGES)/top_dma_guides.tcl $(STAGES)/top_dma_buffers.tcl $(STAGES)/top_droute.tcl $(STAGES)/top_rc.tcl \
  $(STAGES)/top_eco_layout.tcl
	$(call top_stage,top_eco.tcl,ECO_EXTRACT=1,_extract)
	$(call top_stage,top_eco.tcl,ECO_SCOPE=$(ECO_SCOPE))
	$(call top_eco_route,eco)

# A second ECO round on the first round's routed database (ECO_ROUND=2 in
# top_eco.tcl): timing and slew repair again on its own extraction, the
# nets that the first round's route brought through a partition guided
# anew, and the long nets still near the slew limit guided straight over a
# partition on M7 or up a channel with M7 open (top_eco_layout.tcl)
eco2-top: $(TOP_DIR)/5_5_eco2.odb
$(TOP_DIR)/5_5_eco2.odb: $(TOP_DIR)/5_3_eco.odb $(TOP_SDC) $(STAGES)/top_eco.tcl $(STAGES)/top_reset_removal.tcl \
  $(STAGES)/top_clock_fix.tcl $(STAGES)/top_dma_guides.tcl $(STAGES)/top_dma_buffers.tcl $(STAGES)/top_droute.tcl $(STAGES)/top_rc.tcl \
  $(STAGES)/top_eco_layout.tcl $(STAGES)/top_pdn_trim.tcl
	$(call top_stage,top_eco.tcl,ECO_EXTRACT=1 ECO_ROUND=2,_extract2)
	$(call top_stage,top_eco.tcl,ECO_SCOPE=$(ECO_SCOPE) ECO_ROUND=2,2)
	$(call top_eco_route,eco2)

# A third round on the second round's routed database (ECO_ROUND=3): slew
# upsizes from 25 ps under the limit, with an SLVT step; the channel run of
# long nets on M7 alone; and partition inputs with a slow edge at a tight
# pin guided alone in an M7 column with a spacing rule (top_eco.tcl)
eco3-top: $(TOP_DIR)/5_7_eco3.odb
$(TOP_DIR)/5_7_eco3.odb: $(TOP_DIR)/5_5_eco2.odb $(TOP_SDC) $(STAGES)/top_eco.tcl $(STAGES)/top_reset_removal.tcl \
  $(STAGES)/top_clock_fix.tcl $(STAGES)/top_dma_guides.tcl $(STAGES)/top_dma_buffers.tcl $(STAGES)/top_droute.tcl $(STAGES)/top_rc.tcl \
  $(STAGES)/top_eco_layout.tcl $(STAGES)/top_pdn_trim.tcl
	$(call top_stage,top_eco.tcl,ECO_EXTRACT=1 ECO_ROUND=3,_extract3)
	$(call top_stage,top_eco.tcl,ECO_SCOPE=$(ECO_SCOPE) ECO_ROUND=3,3)
	$(call top_eco_route,eco3)

# A fourth round on the third round's routed database (ECO_ROUND=4): the
# same, with slew upsizes only where a load is over the limit
eco4-top: $(TOP_DIR)/5_9_eco4.odb
$(TOP_DIR)/5_9_eco4.odb: $(TOP_DIR)/5_7_eco3.odb $(TOP_SDC) $(STAGES)/top_eco.tcl $(STAGES)/top_reset_removal.tcl \
  $(STAGES)/top_clock_fix.tcl $(STAGES)/top_dma_guides.tcl $(STAGES)/top_dma_buffers.tcl $(STAGES)/top_droute.tcl $(STAGES)/top_rc.tcl \
  $(STAGES)/top_eco_layout.tcl $(STAGES)/top_pdn_trim.tcl
	$(call top_stage,top_eco.tcl,ECO_EXTRACT=1 ECO_ROUND=4,_extract4)
	$(call top_stage,top_eco.tcl,ECO_SCOPE=$(ECO_SCOPE) ECO_ROUND=4,4)
	$(call top_eco_route,eco4)

# Grid via stacks left against signals taken out, fill, netlist, parasitics
# and final timing, on the second ECO round's routed database
# (TOP_FINAL_FROM=5_9_eco4 takes the fourth round's, 5_7_eco3 the third's,
# 5_3_eco the first's, 5_route the route without the ECO). The third and
# fourth rounds stay outside the chain: on this floorplan 25 of the 26
# violations that the second round's route leaves lie between a signal and
# a grid via stack's pad, which the trim takes out, and the third round's
# slew upsizes left a hold miss (record "Repair round")
TOP_FINAL_FROM ?= 5_5_eco2
final-top: $(TOP_DIR)/6_final.odb
$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: \
  $(TOP_DIR)/$(TOP_FINAL_FROM).odb \
  $(STAGES)/top_final.tcl $(STAGES)/top_pdn_trim.tcl
	$(call top_stage,top_final.tcl,FINAL_FROM=$(TOP_FINAL_FROM))

# GDS, streamed beside the DEF with the platform's layer map. The
# partition's GDS is merged once it exists; without it the partitions stay
# empty cells and the GDS is incomplete.
TOP_ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_GDS_IN = $(TOP_ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(TOP_ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds $(wildcard $(PORT_DIR)/6_final.gds)
gds-top: $(TOP_DIR)/6_final.gds
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(wildcard $(PORT_DIR)/6_final.gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_ASAP7)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --reference-dir $(TOP_DIR) \
	  --lef-files $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef $(TOP_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(TOP_ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PORT_DIR)/tbu_port.lef
	cd $(TOP_DIR) && GDS_ALLOW_EMPTY='tbu_port|fake.*' /usr/bin/time -f 'gds %e s, %M kB' klayout -zz \
	  -rd design_name=khamsin_tbu -rd in_def=6_final.def -rd seal_file= \
	  -rd layer_map= \
	  -rd in_files="$(TOP_GDS_IN)" \
	  -rd out_file=6_final.gds -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	tail -1 $(TOP_DIR)/logs/gds.log

# View SDC: without driving cells, which the timing model would count into every arc
TOP_VIEW_SDC := $(TOP_DIR)/views.sdc
$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(TOP_DIR)
	grep -v '^set_driving_cell' $< > $@

# Views for the chip from the final database, one corner a session
views-top: $(TOP_DIR)/views.done
$(TOP_DIR)/views.done: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_VIEW_SDC) $(STAGES)/top_views.tcl \
  $(STAGES)/top_corners.tcl $(PORT_DIR)/views.done
	$(call top_stage,top_views.tcl,VIEW_SDC=$(TOP_VIEW_SDC) CORNERS=slow,_slow)
	$(call top_stage,top_views.tcl,VIEW_SDC=$(TOP_VIEW_SDC) CORNERS=typical,_typical)
	$(call top_stage,top_views.tcl,VIEW_SDC=$(TOP_VIEW_SDC) CORNERS=fast,_fast)
	touch $@

# Signal pins of each edge in order, from the final database
pin-order-top: $(TOP_DIR)/khamsin_tbu_pin_order.txt
$(TOP_DIR)/khamsin_tbu_pin_order.txt: $(TOP_DIR)/6_final.odb $(STAGES)/pin_order.tcl
	$(call top_stage,pin_order.tcl,PIN_DB=$(TOP_DIR)/6_final.odb PIN_ORDER=$@)

backend-top: gds-top views-top pin-order-top

# Show that the pin order lists every pin of the placed partition once, and
# that it stops on a pin without a placement
PIN_TEST_DIR := $(BUILD_DIR)/tests/unplaced_pin
test-pin-order: $(PORT_DIR)/3_place.odb
	mkdir -p $(PIN_TEST_DIR)
	cd $(FLOW_ROOT) && PIN_DB=$(PORT_DIR)/3_place.odb PIN_ORDER=$(PIN_TEST_DIR)/placed.txt \
	  openroad -no_init -no_splash -exit $(STAGES)/pin_order.tcl
	cd $(FLOW_ROOT) && PLACED_DB=$(PORT_DIR)/3_place.odb PIN_ORDER=$(PIN_TEST_DIR)/placed.txt \
	  COPY_DB=$(PIN_TEST_DIR)/3_place.odb openroad -no_init -no_splash -exit tests/cases/unplaced_pin.tcl
	cd $(FLOW_ROOT) && ! PIN_DB=$(PIN_TEST_DIR)/3_place.odb PIN_ORDER=$(PIN_TEST_DIR)/unplaced.txt \
	  openroad -no_init -no_splash -exit $(STAGES)/pin_order.tcl > $(PIN_TEST_DIR)/unplaced.log 2>&1
	grep "FAIL pin order: .* is not placed" $(PIN_TEST_DIR)/unplaced.log
	test ! -e $(PIN_TEST_DIR)/unplaced.txt
	@echo "pin_order lists every pin once and fails on an unplaced pin, as it must"

# Bump feed points for sign-off's IR analysis, from the built grid. The
# output is committed; rerun this when the top grid changes.
.PHONY: bump-sources
bump-sources: $(TOP_DIR)/2_pdn.odb
	cd $(FLOW_ROOT) && BUMP_DB=$(TOP_DIR)/2_pdn.odb BUMP_OUT=signoff/khamsin_tbu.power.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl
