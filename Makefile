SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PYTHON ?= python3
PYTHON_EXE ?= python3
DESIGN_JSON ?= design.json
THREADS ?= 8
FLOW ?= build/flow
export FLOW_BUILD_DIR := $(FLOW)
PLACE_TIMING_DRIVEN ?= 1
export PLACE_TIMING_DRIVEN
KEYS := $(FLOW)/keys
LOGS := $(FLOW)/logs

YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -exit
KEY := $(PYTHON) scripts/stage_key.py
TOOLS := --text "$$(yosys -V) $$(openroad -version) $(FLOW_HOME)"

LOAD := flow/load.tcl
CONSTRAINTS := constraints/herse_henc_clocks.tcl constraints/herse_henc_common.tcl \
	constraints/herse_henc_func.sdc constraints/herse_henc_shift.sdc

# Each stage has a content key: the hashes of its scripts, its settings
# sections, its input checkpoint and the tools. The key file is rewritten only
# when that content changes, so a stage reruns only then.


.PHONY: publish-views
.PHONY: all synth floorplan scan pdn place stitch repair cts global_route trunk_route route leaf eco buffers final gds lef lib netlist spef sdc views \
	check-manufacturing check-manufacturing-bad clock-inventory check-targets signoff image check-floorplan \
	check-floorplan-bad early ci-flow ci-model ci-bench ci clean FORCE

all: repair

$(KEYS) $(LOGS):
	mkdir -p $@

# SYNTHESIS
$(KEYS)/synth.key: FORCE | $(KEYS) $(LOGS)
	$(KEY) $@ $(TOOLS) --sections "COMMON,SYNTHESIS" --design $(DESIGN_JSON) \
		flow/synth.tcl flow/clock_gate_map.v

$(FLOW)/1_synth.v: $(KEYS)/synth.key
	RTL_FILES="$$($(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))" \
		$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	grep -h "VT MIX" $(LOGS)/synth.log

synth: $(FLOW)/1_synth.v

# FLOORPLAN
$(KEYS)/floorplan.key: $(FLOW)/1_synth.v FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,FLOORPLAN" flow/floorplan.tcl $(LOAD) $<

$(FLOW)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)
	grep -h -E "^(OUTLINE|MACRO|RESERVED|ROWS)" $(LOGS)/floorplan.log

floorplan: $(FLOW)/2_floorplan.odb

# SCAN FLOPS
$(KEYS)/scan.key: $(FLOW)/2_floorplan.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,SCAN" flow/scan.tcl $(LOAD) $<

$(FLOW)/3_scan.odb: $(KEYS)/scan.key
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || (tail -20 $(LOGS)/scan.log; exit 1)
	grep -h "^SCAN" $(LOGS)/scan.log

scan: $(FLOW)/3_scan.odb

# POWER GRID
$(KEYS)/pdn.key: $(FLOW)/3_scan.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,FLOORPLAN,POWER GRID" flow/pdn.tcl $(LOAD) $<

$(FLOW)/4_pdn.odb: $(KEYS)/pdn.key
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)
	grep -h "^STACKS" $(LOGS)/pdn.log

pdn: $(FLOW)/4_pdn.odb

# GLOBAL PLACEMENT
$(KEYS)/place.key: $(FLOW)/4_pdn.odb FORCE
	$(KEY) $@ $(TOOLS) --text "timing driven $(PLACE_TIMING_DRIVEN)" --sections "COMMON,PLACEMENT,CLOCK TREE,ROUTING" \
		flow/place.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/5_1_global.odb: $(KEYS)/place.key
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	cat $(FLOW)/reports/global_place.txt

place: $(FLOW)/5_1_global.odb

# SCAN CHAINS
$(KEYS)/stitch.key: $(FLOW)/5_1_global.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,SCAN" flow/scan_stitch.tcl $(LOAD) $<

$(FLOW)/5_2_stitched.odb: $(KEYS)/stitch.key
	$(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/stitch.log 2>&1 || (tail -20 $(LOGS)/stitch.log; exit 1)
	grep -h -E "^(SCAN|CHAIN)" $(LOGS)/stitch.log

stitch: $(FLOW)/5_2_stitched.odb

# LEGALIZATION AND TIMING REPAIR
$(KEYS)/repair.key: $(FLOW)/5_2_stitched.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,REPAIR" flow/repair.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/5_3_place.odb: $(KEYS)/repair.key
	$(OPENROAD) flow/repair.tcl > $(LOGS)/repair.log 2>&1 || (tail -20 $(LOGS)/repair.log; exit 1)
	cat $(FLOW)/reports/place.txt

repair: $(FLOW)/5_3_place.odb

# CLOCK TREE
$(KEYS)/cts.key: $(FLOW)/5_3_place.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,REPAIR,CLOCK TREE,CLOCK GATES" flow/cts.tcl flow/clock_nets.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_1_cts.odb: $(KEYS)/cts.key
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	cat $(FLOW)/reports/cts.txt $(FLOW)/reports/cts_tree.txt

cts: $(FLOW)/6_1_cts.odb

# GLOBAL ROUTE
$(KEYS)/grt.key: $(FLOW)/6_1_cts.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,REPAIR,CLOCK TREE,ROUTING" flow/global_route.tcl flow/clock_nets.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_2_grt.odb: $(KEYS)/grt.key
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)
	grep -h -A3 "Final congestion report" $(LOGS)/global_route.log | tail -2
	cat $(FLOW)/reports/global_route.txt

global_route: $(FLOW)/6_2_grt.odb

# TRUNK ROUTE
# The clock trunks route alone, on their layers, for a two-pass routing that
# is not yet part of the flow (runs/trunk_pass.rst). A database that fails
# the manufacturability check is moved aside.
$(KEYS)/trunk.key: $(FLOW)/6_2_grt.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,FLOORPLAN,PLACEMENT,CLOCK TREE,ROUTING,TRUNK PASS" \
		flow/trunk_route.tcl flow/held_routes.tcl flow/clock_nets.tcl scripts/check_manufacturing.py $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_2_trunk.odb: $(KEYS)/trunk.key
	$(OPENROAD) flow/trunk_route.tcl > $(LOGS)/trunk_route.log 2>&1 || (tail -20 $(LOGS)/trunk_route.log; exit 1)
	grep -h "^TRUNK" $(LOGS)/trunk_route.log
	$(OPENROAD_PYTHON) scripts/check_manufacturing.py $@ --report $(FLOW)/reports/manufacturing_trunk.txt \
		> $(LOGS)/manufacturing_trunk.log 2>&1 || (cat $(FLOW)/reports/manufacturing_trunk.txt; mv $@ $(FLOW)/6_2_trunk_failed.odb; exit 1)
	grep -h -E "^(TRUNK|RESERVED)" $(FLOW)/reports/manufacturing_trunk.txt

trunk_route: $(FLOW)/6_2_trunk.odb

# DETAILED ROUTE
$(KEYS)/route.key: $(FLOW)/6_2_grt.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,CLOCK TREE,ROUTING" flow/route.tcl flow/clock_nets.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_2_route.odb: $(KEYS)/route.key
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	grep -h "Number of violations" $(LOGS)/route.log | tail -1

route: $(FLOW)/6_2_route.odb

# LEAF ROUTE
# Leaf clock nets that the router took round a crowded area are routed again
# inside the box of their pins.
$(KEYS)/leaf.key: $(FLOW)/6_2_route.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,CLOCK TREE,ROUTING,LEAF ROUTE" flow/leaf_route.tcl flow/leaf_check.tcl flow/held_routes.tcl flow/clock_nets.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_2_leaf.odb: $(KEYS)/leaf.key
	rm -f $(FLOW)/6_2_leaf_unchecked.odb $(FLOW)/reports/leaf_plan.txt $(LOGS)/leaf_route_*.log
	for attempt in 1 2 3 4 5; do \
		if $(OPENROAD) flow/leaf_route.tcl > $(LOGS)/leaf_route_$$attempt.log 2>&1; then \
			cp $(LOGS)/leaf_route_$$attempt.log $(LOGS)/leaf_route.log; break; fi; \
		grep -h "^LEAF" $(LOGS)/leaf_route_$$attempt.log || true; \
		grep -q "LEAF RETRY" $(LOGS)/leaf_route_$$attempt.log || { tail -20 $(LOGS)/leaf_route_$$attempt.log; exit 1; }; \
	done
	grep -h "^LEAF" $(LOGS)/leaf_route.log
	LEAF_CHECK_STAGE=6_2_route $(OPENROAD) flow/leaf_check.tcl > $(LOGS)/leaf_check_route.log 2>&1 \
		|| (mv $@ $(FLOW)/6_2_leaf_unchecked.odb; tail -20 $(LOGS)/leaf_check_route.log; exit 1)
	LEAF_CHECK_STAGE=6_2_leaf $(OPENROAD) flow/leaf_check.tcl > $(LOGS)/leaf_check_leaf.log 2>&1 \
		|| (mv $@ $(FLOW)/6_2_leaf_unchecked.odb; tail -20 $(LOGS)/leaf_check_leaf.log; exit 1)
	grep -h "^LEAF CHECK" $(LOGS)/leaf_check_route.log $(LOGS)/leaf_check_leaf.log

leaf: $(FLOW)/6_2_leaf.odb

# TRUNK REPAIR
# Not part of the flow: the trunk nets that stray below M5 on the leaf route
# stage's database, routed again with the free M4 tracks round their guides
# blocked (runs/trunk_repair.rst). Its one run left more pieces than it
# found, so the stage stopped and wrote 6_2_trunks_failed.odb.
.PHONY: trunk-repair
trunk-repair: $(FLOW)/6_2_leaf.odb | $(LOGS)
	$(OPENROAD) flow/trunk_repair.tcl > $(LOGS)/trunk_repair.log 2>&1 || (tail -20 $(LOGS)/trunk_repair.log; exit 1)
	grep -h "^TRUNK REPAIR" $(LOGS)/trunk_repair.log

# THRESHOLD PATCH
# Setup and hold on the extracted wires, mended by threshold swaps only, so
# that the routed wires stay valid. The extraction check also writes the
# list of drivers without parasitics that the buffer patch is held to.
$(KEYS)/eco.key: $(FLOW)/6_2_leaf.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,CLOCK TREE,ROUTING,PATCH" flow/extract_check.tcl flow/eco.tcl flow/clock_nets.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_2_eco.odb: $(KEYS)/eco.key
	$(OPENROAD) flow/extract_check.tcl > $(LOGS)/extract_check.log 2>&1 || (tail -20 $(LOGS)/extract_check.log; exit 1)
	grep -h "^EXTRACTED" $(LOGS)/extract_check.log
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; exit 1)
	grep -h "^ECO" $(LOGS)/eco.log
	cat $(FLOW)/reports/eco.txt

eco: $(FLOW)/6_2_eco.odb

# BUFFER PATCH
# After the threshold swaps, buffers and delay cells for the last hold and
# electrical misses, with the changed nets routed again on the routed
# database; its extraction must leave no driver or load open that the routed
# database had connected.
$(KEYS)/buffers.key: $(FLOW)/6_2_eco.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,CLOCK TREE,ROUTING,PATCH,BUFFER PATCH" flow/eco_buffers.tcl flow/extract_check.tcl flow/held_routes.tcl flow/clock_nets.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_2_eco_buffers.odb: $(KEYS)/buffers.key
	rm -f $(FLOW)/reports/eco_plan.txt $(LOGS)/eco_buffers_*.log
	for attempt in 1 2 3 4 5; do \
		if $(OPENROAD) flow/eco_buffers.tcl > $(LOGS)/eco_buffers_$$attempt.log 2>&1; then \
			cp $(LOGS)/eco_buffers_$$attempt.log $(LOGS)/eco_buffers.log; break; fi; \
		grep -h "^ECO attempt" $(LOGS)/eco_buffers_$$attempt.log || true; \
		grep -q "ECO RETRY" $(LOGS)/eco_buffers_$$attempt.log || { tail -20 $(LOGS)/eco_buffers_$$attempt.log; exit 1; }; \
	done
	EXTRACT_STAGE=6_2_eco_buffers $(OPENROAD) flow/extract_check.tcl > $(LOGS)/extract_buffers.log 2>&1 \
		|| (mv $@ $(FLOW)/6_2_eco_buffers_unchecked.odb; tail -20 $(LOGS)/extract_buffers.log; exit 1)
	grep -h "^ECO\|^EXTRACTED" $(LOGS)/eco_buffers.log $(LOGS)/extract_buffers.log

buffers: $(FLOW)/6_2_eco_buffers.odb
.PHONY: eco-buffers
eco-buffers: buffers

# FILL AND EXTRACTION
$(KEYS)/fill.key: $(FLOW)/6_2_eco_buffers.odb FORCE
	$(KEY) $@ $(TOOLS) --sections "COMMON,PLACEMENT,CLOCK TREE,ROUTING" flow/fill.tcl flow/clock_nets.tcl $(LOAD) $(CONSTRAINTS) $<

$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.spef &: $(KEYS)/fill.key
	$(OPENROAD) flow/fill.tcl > $(LOGS)/fill.log 2>&1 || (tail -20 $(LOGS)/fill.log; exit 1)
	cat $(FLOW)/reports/final.txt

final: $(FLOW)/6_final.odb

# HAND-OFF VIEWS
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(KIT_LEF_DIR)/$(macro).lef)

# The fakeregfile has no layout in the kit, so its cell may stay empty.
$(FLOW)/6_final.gds: $(FLOW)/6_final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $@ --top herse_henc --allow-empty "fake.*" \
		--lef $(KIT_LEFS) \
		> $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	tail -1 $(LOGS)/gds.log

VIEWS := $(FLOW)/views
VIEW_SOURCES := flow/views.tcl flow/settings.tcl $(FLOW)/6_final.odb

$(VIEWS)/herse_henc.v $(VIEWS)/herse_henc_power.v &: $(VIEW_SOURCES)
	VIEW=netlist $(OPENROAD) flow/views.tcl > $(LOGS)/view_netlist.log 2>&1 || (tail -20 $(LOGS)/view_netlist.log; exit 1)

$(VIEWS)/herse_henc_%.sdc: $(VIEW_SOURCES) $(CONSTRAINTS) $(FLOW)/6_final.spef
	VIEW=sdc_$* $(OPENROAD) flow/views.tcl > $(LOGS)/view_sdc_$*.log 2>&1 || (tail -20 $(LOGS)/view_sdc_$*.log; exit 1)

$(VIEWS)/herse_henc_%.lib: $(VIEW_SOURCES) $(CONSTRAINTS) $(FLOW)/6_final.spef
	VIEW=lib_$* $(OPENROAD) flow/views.tcl > $(LOGS)/view_lib_$*.log 2>&1 || (tail -20 $(LOGS)/view_lib_$*.log; exit 1)
	grep -h "^MODEL" $(LOGS)/view_lib_$*.log

$(VIEWS)/herse_henc.lef: $(VIEW_SOURCES) flow/abstract.tcl
	VIEW=lef $(OPENROAD) flow/views.tcl > $(LOGS)/view_lef.log 2>&1 || (tail -20 $(LOGS)/view_lef.log; exit 1)
	grep -h "^ABSTRACT" $(LOGS)/view_lef.log

$(VIEWS)/herse_henc.gds: $(FLOW)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS)/herse_henc.spef: $(FLOW)/6_final.spef
	mkdir -p $(VIEWS)
	cp $< $@

# The hand-off copy keeps the report whether the check passes or not, with its
# verdict; a report without its four counts fails.
$(VIEWS)/herse_henc_manufacturing.txt: $(FLOW)/6_final.odb scripts/check_manufacturing.py | $(LOGS)
	mkdir -p $(VIEWS)
	rm -f $@.part
	-$(OPENROAD_PYTHON) scripts/check_manufacturing.py $< --report $@.part > $(LOGS)/view_manufacturing.log 2>&1
	for count in TRUNK TRUNK_SPACING RESERVED PADDING; do \
		grep -q "^$$count [0-9]" $@.part || { echo "manufacturing report without $$count"; tail -5 $(LOGS)/view_manufacturing.log; exit 1; }; \
	done
	grep -h -E "^(PASS|FAIL) manufacturability" $(LOGS)/view_manufacturing.log >> $@.part
	mv $@.part $@
	grep -h -E "^(TRUNK|TRUNK_SPACING|RESERVED|PADDING|PASS|FAIL) " $@

gds: $(FLOW)/6_final.gds $(VIEWS)/herse_henc.gds
lef: $(VIEWS)/herse_henc.lef
lib: $(VIEWS)/herse_henc_ss.lib $(VIEWS)/herse_henc_tt.lib $(VIEWS)/herse_henc_ff.lib
netlist: $(VIEWS)/herse_henc.v $(VIEWS)/herse_henc_power.v
spef: $(FLOW)/6_final.spef $(VIEWS)/herse_henc.spef
sdc: $(VIEWS)/herse_henc_func.sdc $(VIEWS)/herse_henc_shift.sdc
views: gds lef lib netlist spef sdc $(VIEWS)/herse_henc_manufacturing.txt

# The LEF abstract and the timing views are committed under views/; sign-off
# compares them with the ones just built.
publish-views: lef lib sdc
	mkdir -p views
	cp $(VIEWS)/herse_henc.lef $(VIEWS)/herse_henc_ss.lib $(VIEWS)/herse_henc_tt.lib $(VIEWS)/herse_henc_ff.lib \
		$(VIEWS)/herse_henc_func.sdc $(VIEWS)/herse_henc_shift.sdc views/

# The integration notes' pin tables, from the published abstract
doc/pins.rst: views/herse_henc.lef scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< $@

# TIMING MODEL CHECK
# Each corner's model, put in place of the block, against flat timing of the
# routed netlist and its parasitics under the functional constraints.
.PHONY: model-check model-check-bad
MODEL_CHECK := $(FLOW)/model_check
STA := sta -no_init -no_splash -threads $(THREADS) -exit

$(MODEL_CHECK)/flat_%.tcl: scripts/check_timing_model.tcl $(VIEWS)/herse_henc.v $(FLOW)/6_final.spef $(CONSTRAINTS) | $(LOGS)
	mkdir -p $(MODEL_CHECK)
	MODEL_SIDE=flat MODEL_CORNER=$* MODEL_NETLIST=$(VIEWS)/herse_henc.v MODEL_SPEF=$(FLOW)/6_final.spef MODEL_FIGURES=$@ \
		$(STA) scripts/check_timing_model.tcl > $(LOGS)/model_check_flat_$*.log 2>&1 || (tail -20 $(LOGS)/model_check_flat_$*.log; exit 1)

model-check: $(MODEL_CHECK)/flat_ss.tcl $(MODEL_CHECK)/flat_tt.tcl $(MODEL_CHECK)/flat_ff.tcl lib
	status=0; \
	for corner in ss tt ff; do \
		report=$(MODEL_CHECK)/report_$$corner.txt; \
		rm -f $$report; \
		MODEL_SIDE=model MODEL_CORNER=$$corner MODEL_LIB=$(VIEWS)/herse_henc_$$corner.lib MODEL_FLAT_FIGURES=$(MODEL_CHECK)/flat_$$corner.tcl \
			MODEL_FIGURES=$(MODEL_CHECK)/model_$$corner.tcl MODEL_REPORT=$$report \
			$(STA) scripts/check_timing_model.tcl > $(LOGS)/model_check_$$corner.log 2>&1 || status=1; \
		[ -s $$report ] || { tail -20 $(LOGS)/model_check_$$corner.log; status=1; continue; }; \
		grep -h -E "^(PASS|FAIL|INFO|TIMING MODEL) " $$report; \
	done; \
	exit $$status

# A copy of the SS model whose tok_ready clock-to-output (rise) is 20 ps
# slower must fail on that port alone.
model-check-bad: $(MODEL_CHECK)/flat_ss.tcl $(VIEWS)/herse_henc_ss.lib
	mkdir -p $(MODEL_CHECK)/bad
	awk '/pin\("tok_ready"\)/ {inside = 1} inside && /cell_rise\(/ {rise = 1} \
		inside && rise && /values\(/ { \
			split($$0, part, "\""); count = split(part[2], value, ","); text = ""; \
			for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", value[i] + 20); \
			sub(/"[^"]*"/, "\"" text "\""); inside = 0; rise = 0 } \
		{print}' $(VIEWS)/herse_henc_ss.lib > $(MODEL_CHECK)/bad/herse_henc_ss.lib
	! cmp -s $(VIEWS)/herse_henc_ss.lib $(MODEL_CHECK)/bad/herse_henc_ss.lib
	for model in clean damaged; do \
		lib=$$([ $$model = clean ] && echo $(VIEWS)/herse_henc_ss.lib || echo $(MODEL_CHECK)/bad/herse_henc_ss.lib); \
		rm -f $(MODEL_CHECK)/bad/report_$$model.txt; \
		MODEL_SIDE=model MODEL_CORNER=ss MODEL_LIB=$$lib MODEL_FLAT_FIGURES=$(MODEL_CHECK)/flat_ss.tcl \
			MODEL_FIGURES=$(MODEL_CHECK)/bad/model_$$model.tcl MODEL_REPORT=$(MODEL_CHECK)/bad/report_$$model.txt \
			$(STA) scripts/check_timing_model.tcl > $(LOGS)/model_check_$$model.log 2>&1 || true; \
		[ -s $(MODEL_CHECK)/bad/report_$$model.txt ] || { tail -20 $(LOGS)/model_check_$$model.log; exit 1; }; \
	done
	grep -q "^PASS ss tok_ready " $(MODEL_CHECK)/bad/report_clean.txt || { echo "tok_ready fails on the clean model"; exit 1; }
	grep -q "^FAIL ss tok_ready " $(MODEL_CHECK)/bad/report_damaged.txt || { echo "not detected: tok_ready"; exit 1; }
	grep -q "^  tok_ready clock-to-output rise: model" $(MODEL_CHECK)/bad/report_damaged.txt
	grep -q "^TIMING MODEL FAIL ss" $(MODEL_CHECK)/bad/report_damaged.txt
	diff <(grep -E "^(PASS|FAIL) " $(MODEL_CHECK)/bad/report_clean.txt | grep -v " tok_ready ") \
		<(grep -E "^(PASS|FAIL) " $(MODEL_CHECK)/bad/report_damaged.txt | grep -v " tok_ready ") \
		|| { echo "the damaged model changed other ports"; exit 1; }
	grep -h -A1 "^FAIL ss tok_ready " $(MODEL_CHECK)/bad/report_damaged.txt
	grep -h "^TIMING MODEL" $(MODEL_CHECK)/bad/report_damaged.txt

# MANUFACTURABILITY AND TARGETS
# A failing check keeps its report beside the target, so that the next make
# runs the check again instead of taking the report as up to date.
$(FLOW)/reports/manufacturing.txt: $(FLOW)/6_final.odb scripts/check_manufacturing.py
	$(OPENROAD_PYTHON) scripts/check_manufacturing.py $< --report $@.part || { mv $@.part $@.failed; exit 1; }
	mv $@.part $@

check-manufacturing: $(FLOW)/reports/manufacturing.txt

# A damaged copy must fail, with each of the five counts above the clean
# database's, and the short M4 jog beside a pin must be listed among the
# stray pieces of its net.
check-manufacturing-bad: $(FLOW)/6_final.odb | $(LOGS)
	mkdir -p $(FLOW)/tests
	-$(OPENROAD_PYTHON) scripts/check_manufacturing.py $< --report $(FLOW)/tests/manufacturing_clean.txt > /dev/null 2>&1
	$(OPENROAD_PYTHON) tests/cases/damage_manufacturing.py $< $(FLOW)/tests/damaged.odb | tee $(FLOW)/tests/damage.txt
	jog="$$(sed -n 's/^DAMAGE trunk jog: //p' $(FLOW)/tests/damage.txt)"; \
	[ -n "$$jog" ] || { echo "no jog in the damaged copy"; exit 1; }; \
	! $(OPENROAD_PYTHON) scripts/check_manufacturing.py $(FLOW)/tests/damaged.odb --net "$${jog%%:*}" \
		--report $(FLOW)/tests/manufacturing_damaged.txt > $(LOGS)/check_manufacturing_bad.log 2>&1 \
		|| { echo "the damaged copy passed"; exit 1; }; \
	grep -F "  $$jog" $(FLOW)/tests/manufacturing_damaged.txt || { echo "not detected: $$jog"; exit 1; }
	for count in TRUNK TRUNK_SPACING TRUNK_NEIGHBOUR RESERVED PADDING; do \
		clean=$$(awk -v name=$$count '$$1 == name {print $$2}' $(FLOW)/tests/manufacturing_clean.txt); \
		damaged=$$(awk -v name=$$count '$$1 == name {print $$2}' $(FLOW)/tests/manufacturing_damaged.txt); \
		[ -n "$$clean" ] && [ -n "$$damaged" ] && [ "$$damaged" -gt "$$clean" ] || { echo "not detected: $$count ($$clean clean, $$damaged damaged)"; exit 1; }; \
		echo "$$count $$clean clean, $$damaged damaged"; \
	done

# CLOCK INVENTORY
# Trunk nets, their pins and stray pieces, clock buffers and utilization by
# 10 um bin. Any stage's database may be given, the placed one included.
INVENTORY_DATABASE ?= $(FLOW)/6_final.odb
clock-inventory: $(INVENTORY_DATABASE)
	mkdir -p $(FLOW)/reports
	$(OPENROAD_PYTHON) scripts/clock_inventory.py $< --out $(FLOW)/reports/clock_inventory_$(basename $(notdir $<)).csv

check-targets: $(FLOW)/6_final.odb
	$(OPENROAD_PYTHON) scripts/check_targets.py $<

# ROUTED PICTURE
doc/images/routed.png: $(FLOW)/6_final.def scripts/routed_image.py
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/routed_image.py $< $@ --lef $(KIT_LEFS)

# SIGN-OFF
# From a clean checkout: every stage to GDS, the views, the project's own
# checks (each run even if another fails), then the sign-off command. The
# target fails if any of them fails.
signoff:
	$(MAKE) final
	$(MAKE) views
	status=0; \
	$(MAKE) -k check-manufacturing check-manufacturing-bad check-targets check-floorplan check-floorplan-bad \
		scan-check scan-check-bad four-state four-state-bad || status=1; \
	signoff run signoff/herse_henc.toml -j $(THREADS) --out build/signoff/herse_henc || status=1; \
	exit $$status

# PICTURE
doc/images/placed.png: $(FLOW)/5_3_place.odb
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW)/5_3_place.def $@

image: doc/images/placed.png

# CHECKS
check-floorplan: $(FLOW)/5_3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< --chains

# The tiny damaged floorplan must fail, each fault on its own check.
check-floorplan-bad: | $(LOGS)
	$(OPENROAD) tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW)/tests/bad_floorplan.odb > $(LOGS)/check_bad.log 2>&1
	for check in "macro u_bad" "pin sides" "reserved M6 obstructions" "reserved M6 clear" "reserved M7 clear" "routing layers" "macro halo" \
		"rail stacks" "macro supply pins" "frozen outline"; do \
		grep -q "^FAIL $$check" $(LOGS)/check_bad.log || { echo "not detected: $$check"; cat $(LOGS)/check_bad.log; exit 1; }; \
	done
	grep -E "^FAIL" $(LOGS)/check_bad.log

# STATIC DROP
# Own estimate on the placed database at the sign-off power, fed at the M9
# pins. It fails above the limit or when a supply pin is left off the grid.
.PHONY: grid-drop
grid-drop: $(FLOW)/5_1_global.odb | $(LOGS)
	$(OPENROAD) scripts/grid_drop.tcl > $(LOGS)/grid_drop.log 2>&1 || (tail -20 $(LOGS)/grid_drop.log; exit 1)
	grep -h -E "^(POWER|DROP)" $(LOGS)/grid_drop.log

early: $(FLOW)/5_3_place.odb
	signoff run signoff/herse_henc.toml --early $<

ci-flow:
	bash scripts/ci_flow.sh

# MODEL, BENCH AND MUTANTS
ci-model:
	$(PYTHON) -m unittest discover -s tests
	$(PYTHON) model/gen_cases.py --check

ci-bench:
	signoff run signoff/herse_henc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

ci: ci-model ci-bench ci-flow check-floorplan-bad

clean:
	rm -rf $(FLOW)

FORCE:

# SCAN SHIFT CHECK
# A random pattern shifts through every chain of the placed database. The
# damaged copy has chain 7 cut in the middle and must fail on that chain alone.
.PHONY: scan-check scan-check-bad

scan-check: $(FLOW)/6_final.odb
	bash scripts/scan_shift.sh $<

scan-check-bad: $(FLOW)/6_final.odb
	mkdir -p build/scan
	! bash scripts/scan_shift.sh --cut 7 $< > build/scan/cut_7.log 2>&1
	grep -q "^FAIL chain 7: pin SI of .* is open" build/scan/cut_7.log
	grep -q "^FAIL chain 7: scan_out\[7\] is" build/scan/cut_7.log
	grep -q "^SCAN SHIFT FAIL 1 of 16 chains" build/scan/cut_7.log
	grep -E "^(CUT|FAIL|SCAN)" build/scan/cut_7.log

# Four-state simulation after reset, on the RTL where Icarus compiles it and
# else on the synthesized netlist. The damaged copy drives tok_ready X.
.PHONY: four-state four-state-bad

four-state: $(FLOW)/1_synth.v
	bash scripts/four_state.sh $<

four-state-bad: $(FLOW)/1_synth.v
	mkdir -p build/four_state
	! bash scripts/four_state.sh --x-output tok_ready $< > build/four_state/x_tok_ready.log 2>&1
	grep -q "^FAIL tok_ready: unknown" build/four_state/x_tok_ready.log
	grep -E "^(FAIL|FOUR STATE)" build/four_state/x_tok_ready.log
