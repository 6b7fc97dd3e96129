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

.PHONY: all synth floorplan scan pdn place stitch repair image check-floorplan \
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
	$(KEY) $@ $(TOOLS) --text "timing driven $(PLACE_TIMING_DRIVEN)" --sections "COMMON,PLACEMENT" \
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
	for check in "macro u_bad" "pin sides" "reserved M6 obstructions" "reserved M6 clear" "routing layers" "macro halo"; do \
		grep -q "^FAIL $$check" $(LOGS)/check_bad.log || { echo "not detected: $$check"; cat $(LOGS)/check_bad.log; exit 1; }; \
	done
	grep -E "^FAIL" $(LOGS)/check_bad.log

early: $(FLOW)/5_3_place.odb
	signoff run signoff/herse_henc.toml --early $<

ci-flow:
	bash scripts/ci_flow.sh

# MODEL, BENCH AND MUTANTS
ci-model:
	$(PYTHON) -m unittest discover -s tests
	$(PYTHON) model/gen_cases.py --check

ci-bench:
	signoff run signoff/herse_henc.toml --only lock,design,bench,mutants --out build/signoff/ci_bench

ci: ci-model ci-bench ci-flow check-floorplan-bad

clean:
	rm -rf $(FLOW)

FORCE:
