# Kanjiroba-ROB physical flow. A stage reruns when the content of its inputs changes:
# scripts/stamp.py rewrites build/<level>/stamps/<stage> only when their hash moves.

THREADS := 4
BUILD_DIR ?= build
PYTHON ?= python3

export THREADS BUILD_DIR
export QT_QPA_PLATFORM := offscreen

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE help synth ci-bank

STAMP = $(PYTHON) scripts/stamp.py
OPENROAD = openroad -no_init -exit -threads $(THREADS)

design_rob_bank := designs/rob_bank.json
design_rob_top := design.json
common_scripts := flow/common.tcl

help:
	@echo "make synth | LEVEL-STAGE with LEVEL rob_bank or rob_top and STAGE synth, floorplan, pdn, gplace, place,"
	@echo "  cts, groute, droute or final (6_final.odb, .def, .v, .spef and .gds)"
	@echo "make rob_top_strip-STAGE, the reduced outline from the top's netlist, STAGE floorplan to final"
	@echo "make LEVEL-pins | LEVEL-final-pins | compare-pins, with LEVEL rob_top or rob_top_strip"
	@echo "make rob_bank-abstract (ABSTRACT_SOURCE=5_dplace.odb) | make ci-bank"
	@echo "make LEVEL-scan-shift | make reset-x | make flat-timing | make LEVEL-sizes | make rob_top-port-margins"
	@echo "make rob_top-ready-path"

# Runs a stage script and shows the end of its log when it fails
# $(1) build, $(2) log name, $(3) environment, $(4) script
define run_openroad
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "$(1): $(4) $(3)"
	@$($(1)_env) FLOW_SDC=$($(1)_sdc) $(3) $(OPENROAD) $(4) > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { grep -v 'STA-1212\|ODB-0227' $(BUILD_DIR)/$(1)/logs/$(2).log | tail -25; exit 1; }
endef

# Synthesis of a level
define synth_rules
.PHONY: $(1)-synth
$(1)-synth: $$($(1)_dir)/1_synth.v

$$($(1)_dir)/stamps/synth: FORCE
	@$(STAMP) $$@ flow/synth.tcl --design $(design_$(1))
$$($(1)_dir)/1_synth.v: $$($(1)_dir)/stamps/synth
	@mkdir -p $$($(1)_dir)/logs
	@echo "$(1): flow/synth.tcl"
	@LEVEL=$(1) yosys -q -l $$($(1)_dir)/logs/1_synth.log -c flow/synth.tcl > /dev/null 2>&1 \
	  || { tail -25 $$($(1)_dir)/logs/1_synth.log; exit 1; }
	@grep -E 'cells$$$$|Chip area' $$($(1)_dir)/reports/synth_stat.txt
endef

# The stages of a build from its netlist: $(1) the build's folder, $(2) its level. An outline
# variant of the top (rob_top_<variant>) reads its own settings after the top's, and its
# stamps count only that variant's settings.
define level_rules
$(1)_dir := $(BUILD_DIR)/$(1)
$(1)_sdc := $$(or $$(FLOW_SDC),constraints/$(2)/flow.sdc)
$(1)_env ?= LEVEL=$(2) TOP_VARIANT=
$(1)_inputs := $(common_scripts) $$(filter-out flow/$(2)/settings_%.tcl,$$(wildcard flow/$(2)/*)) \
  $$(if $$($(1)_variant),flow/$(2)/settings_$$($(1)_variant).tcl) \
  $$(if $$(filter rob_top,$(2)),$$(bank_views) --value variant=$$($(1)_variant))

.PHONY: $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-place
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn: $$($(1)_dir)/3_pdn.odb
$(1)-gplace: $$($(1)_dir)/4_gplace.odb
$(1)-place: $$($(1)_dir)/5_dplace.odb

$$($(1)_dir)/stamps/floorplan: $$($(1)_dir)/1_synth.v $$(if $$(filter rob_top,$(2)),$$(bank_views)) FORCE
	@$(STAMP) $$@ $$($(1)_dir)/1_synth.v $$($(1)_inputs)
$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/stamps/floorplan
	$$(call run_openroad,$(1),2_floorplan,,flow/$(2)/floorplan.tcl)

$$($(1)_dir)/stamps/pdn: $$($(1)_dir)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs)
$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/stamps/pdn
	$$(call run_openroad,$(1),3_pdn,,flow/$(2)/pdn.tcl)

$$($(1)_dir)/stamps/gplace: $$($(1)_dir)/3_pdn.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $$($(1)_sdc)
$$($(1)_dir)/4_gplace.odb: $$($(1)_dir)/stamps/gplace
	$$(call run_openroad,$(1),4_gplace,PLACE_STEP=global,flow/place.tcl)
	@cat $$($(1)_dir)/reports/stages_global.txt

$$($(1)_dir)/stamps/dplace: $$($(1)_dir)/4_gplace.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs) flow/place.tcl $$($(1)_sdc)
$$($(1)_dir)/5_dplace.odb: $$($(1)_dir)/stamps/dplace
	$$(call run_openroad,$(1),5_dplace,PLACE_STEP=detail,flow/place.tcl)
	@cat $$($(1)_dir)/reports/stages_detail.txt

.PHONY: $(1)-cts $(1)-groute $(1)-droute $(1)-final
$(1)-cts: $$($(1)_dir)/6_cts.odb
$(1)-groute: $$($(1)_dir)/7_groute.odb
$(1)-droute: $$($(1)_dir)/8_droute.odb
$(1)-final: $$($(1)_dir)/6_final.gds

$$($(1)_dir)/stamps/cts: $$($(1)_dir)/5_dplace.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs) flow/cts.tcl flow/clock_gates.tcl $$($(1)_sdc)
$$($(1)_dir)/6_cts.odb: $$($(1)_dir)/stamps/cts
	$$(call run_openroad,$(1),6_cts,,flow/cts.tcl)
	@cat $$($(1)_dir)/reports/stages_cts.txt

$$($(1)_dir)/stamps/groute: $$($(1)_dir)/6_cts.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs) flow/groute.tcl $$($(1)_sdc)
$$($(1)_dir)/7_groute.odb: $$($(1)_dir)/stamps/groute
	$$(call run_openroad,$(1),7_groute,,flow/groute.tcl)
	@cat $$($(1)_dir)/reports/stages_groute.txt

$$($(1)_dir)/stamps/droute: $$($(1)_dir)/7_groute.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs) flow/droute.tcl $$($(1)_sdc)
$$($(1)_dir)/8_droute.odb: $$($(1)_dir)/stamps/droute
	$$(call run_openroad,$(1),8_droute,,flow/droute.tcl)
	@grep -h 'Router DRC markers\|Antenna violations' $$($(1)_dir)/logs/8_droute.log
	@cat $$($(1)_dir)/reports/stages_droute.txt

# Routing ECO on the routed database
.PHONY: $(1)-eco
$(1)-eco: $$($(1)_dir)/9_eco.odb
$$($(1)_dir)/stamps/eco: $$($(1)_dir)/8_droute.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs) flow/eco.tcl flow/extract.tcl $$($(1)_sdc)
$$($(1)_dir)/9_eco.odb: $$($(1)_dir)/stamps/eco
	$$(call run_openroad,$(1),9_eco,,flow/eco.tcl)
	@grep -h 'ECO:\|Router DRC markers' $$($(1)_dir)/logs/9_eco.log
	@cat $$($(1)_dir)/reports/stages_eco.txt

# The final database, DEF, netlist and SPEF, then the GDS streamed from the DEF
$$($(1)_dir)/stamps/final: $$($(1)_dir)/9_eco.odb $$(if $$(filter rob_top,$(2)),$(BUILD_DIR)/rob_bank/6_final.gds) FORCE
	@$(STAMP) $$@ $$< $$($(1)_inputs) flow/final.tcl flow/stream_gds.py $$($(1)_sdc) \
	  $$(if $$(filter rob_top,$(2)),$(BUILD_DIR)/rob_bank/6_final.gds)
$$($(1)_dir)/6_final.odb: $$($(1)_dir)/stamps/final
	$$(call run_openroad,$(1),6_final,,flow/final.tcl)
	@cat $$($(1)_dir)/reports/stages_final.txt
	@echo "$(1): flow/stream_gds.py"
	@$$($(1)_env) klayout -zz -r flow/stream_gds.py > $$($(1)_dir)/logs/6_final_gds.log 2>&1 \
	  || { tail -25 $$($(1)_dir)/logs/6_final_gds.log; rm -f $$($(1)_dir)/6_final.gds; exit 1; }
	@tail -1 $$($(1)_dir)/logs/6_final_gds.log
$$($(1)_dir)/6_final.gds: $$($(1)_dir)/6_final.odb
	@test -f $$@
endef

# The bank's abstract: LEF and a Liberty view a corner, each corner in a session of its own, from
# the routed bank. CI makes them from the placed bank, so the top's figures there are estimates.
ABSTRACT_SOURCE ?= 6_final.odb
bank_abstract := $(BUILD_DIR)/rob_bank/abstract
bank_views := $(bank_abstract)/rob_bank.lef $(foreach corner,SS TT FF,$(bank_abstract)/rob_bank_$(corner).lib)

.PHONY: rob_bank-abstract
rob_bank-abstract: $(bank_views)

$(BUILD_DIR)/rob_bank/stamps/abstract: $(BUILD_DIR)/rob_bank/$(ABSTRACT_SOURCE) FORCE
	@$(STAMP) $@ $< flow/abstract.tcl $(common_scripts) $(rob_bank_sdc) --value source=$(ABSTRACT_SOURCE)
$(bank_abstract)/rob_bank_%.lib: $(BUILD_DIR)/rob_bank/stamps/abstract
	$(call run_openroad,rob_bank,abstract_$*,CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),flow/abstract.tcl)
$(bank_abstract)/rob_bank.lef: $(bank_abstract)/rob_bank_SS.lib
	@test -f $@

$(foreach level,rob_bank rob_top,$(eval $(call level_rules,$(level),$(level))))
$(foreach level,rob_bank rob_top,$(eval $(call synth_rules,$(level))))

# The reduced outline, rob_top_strip, is built from the top's netlist. The stage scripts and
# the GDS stream write to $BUILD_DIR/$LEVEL, so the strip's stages run with a BUILD_DIR of
# two links, rob_top to the strip's own folder and rob_bank to the bank's.
strip_dir := $(BUILD_DIR)/rob_top_strip
strip_levels := $(strip_dir)/levels
rob_top_strip_variant := strip
rob_top_strip_env := LEVEL=rob_top TOP_VARIANT=strip BUILD_DIR=$(strip_levels)
$(eval $(call level_rules,rob_top_strip,rob_top))

$(strip_dir)/1_synth.v: $(BUILD_DIR)/rob_top/1_synth.v
	@mkdir -p $(strip_levels)
	@ln -sfn .. $(strip_levels)/rob_top
	@ln -sfn ../../rob_bank $(strip_levels)/rob_bank
	cp $< $@

synth: rob_bank-synth rob_top-synth

# CI: the bank through global placement. The stage scripts stop on an SDC query that matches
# nothing, an unconstrained endpoint, an illegal macro placement or an unconnected supply pin.
ci-bank: rob_bank-gplace

FORCE:

# Floorplan and scan check of a placed level. The top's chains are ordered by clock arrival
# in the clock-tree stage, which writes the scan report again, so the top is checked on that
# stage's database.
.PHONY: rob_bank-check rob_top-check rob_top_strip-check
rob_bank-check: $(BUILD_DIR)/rob_bank/5_dplace.odb
	LEVEL=rob_bank openroad -no_init -exit scripts/check_floorplan.tcl
rob_top-check: $(BUILD_DIR)/rob_top/6_cts.odb
	LEVEL=rob_top CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl
rob_top_strip-check: $(strip_dir)/6_cts.odb
	LEVEL=rob_top TOP_VARIANT=strip CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# Pin files of both outlines from the floorplan and from the final database, and the reduced
# outline's pins against the base's
.PHONY: rob_top-pins rob_top_strip-pins rob_top-final-pins rob_top_strip-final-pins compare-pins compare-final-pins
rob_top-pins rob_top_strip-pins: %-pins: $(BUILD_DIR)/%/pins_floorplan.txt
rob_top-final-pins rob_top_strip-final-pins: %-final-pins: $(BUILD_DIR)/%/pins_final.txt

$(BUILD_DIR)/%/pins_floorplan.txt: $(BUILD_DIR)/%/2_floorplan.odb scripts/pin_file.tcl
	PIN_DB=$< PIN_FILE=$@ openroad -no_init -exit -threads 1 scripts/pin_file.tcl
$(BUILD_DIR)/%/pins_final.txt: $(BUILD_DIR)/%/6_final.odb scripts/pin_file.tcl
	PIN_DB=$< PIN_FILE=$@ openroad -no_init -exit -threads 1 scripts/pin_file.tcl

compare-pins: $(BUILD_DIR)/rob_top/pins_floorplan.txt $(strip_dir)/pins_floorplan.txt
	$(PYTHON) scripts/compare_pins.py $^
compare-final-pins: $(BUILD_DIR)/rob_top/pins_final.txt $(strip_dir)/pins_final.txt
	$(PYTHON) scripts/compare_pins.py $^

# Scan shift simulation of a placed level (SCAN_SHIFT_ARGS="--db FILE" for a later database),
# and the four-state reset simulation of the RTL
.PHONY: rob_bank-scan-shift rob_top-scan-shift reset-x
rob_bank-scan-shift rob_top-scan-shift: %-scan-shift:
	$(PYTHON) scripts/scan_shift.py $* $(SCAN_SHIFT_ARGS)

reset-x:
	$(PYTHON) scripts/reset_x.py $(RESET_X_ARGS)

# Flat timing of the finished top with the banks' netlists and SPEF and the delivered SDC, a session for each mode
# and corner (FLAT_MODES, FLAT_CORNERS), and the size figures of a finished level
.PHONY: flat-timing rob_bank-sizes rob_top-sizes
flat-timing: $(BUILD_DIR)/handoff/rob_top_func.sdc $(BUILD_DIR)/handoff/rob_top_shift.sdc
	FLAT_THREADS=$(THREADS) sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The flush pin registers must not reach disp_ready in the synthesized top
.PHONY: rob_top-ready-path
rob_top-ready-path: $(BUILD_DIR)/rob_top/1_synth.v $(bank_views)
	LEVEL=rob_top openroad -no_init -exit -threads 1 scripts/ready_path.tcl > $(BUILD_DIR)/rob_top/logs/ready_path.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/rob_top/logs/ready_path.log; exit 1; }
	@grep '^worst\|^FIGURE\|^PASS' $(BUILD_DIR)/rob_top/logs/ready_path.log

# Worst slack of each interface's ports on the top's final database, a session a corner
.PHONY: rob_top-port-margins
rob_top-port-margins:
	@for corner in SS TT FF; do \
	  LEVEL=rob_top PORT_DB=$(BUILD_DIR)/rob_top/6_final.odb PORT_SPEF=$(BUILD_DIR)/rob_top/6_final.spef \
	    PORT_CORNER=$$corner $(OPENROAD) scripts/port_margins.tcl > $(BUILD_DIR)/rob_top/logs/port_margins_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/rob_top/logs/port_margins_$$corner.log; exit 1; }; \
	  sed -n '/^Port margins/,$$p' $(BUILD_DIR)/rob_top/logs/port_margins_$$corner.log; \
	done

rob_bank-sizes rob_top-sizes: %-sizes:
	LEVEL=$* openroad -no_init -exit -threads 1 scripts/check_sizes.tcl

# Worst slack of the paths that a level's macros launch or capture, at SS and FF
.PHONY: rob_bank-macro-paths rob_top-macro-paths
rob_bank-macro-paths rob_top-macro-paths: %-macro-paths:
	@for corner in SS FF; do \
	  LEVEL=$* MACRO_CORNER=$$corner $(OPENROAD) scripts/macro_paths.tcl > $(BUILD_DIR)/$*/logs/macro_paths_$$corner.log 2>&1; \
	  status=$$?; grep '^FIGURE\|^PASS\|^FAIL\|worst slack' $(BUILD_DIR)/$*/logs/macro_paths_$$corner.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(BUILD_DIR)/$*/logs/macro_paths_$$corner.log; exit 1; fi; \
	done

# The README's test command, run by CI: the specification's model, the bench and its mutants at
# both levels, and the flow through global placement of the bank with the checks that need it.
# The three parts run side by side: 5 + 5 cores of sign-off and 4 threads of flow.
SIGNOFF_CORES := 5
ci_dir := $(BUILD_DIR)/ci

.PHONY: test test-model test-function test-function-bank test-function-top test-flow
test:
	$(MAKE) -j3 ABSTRACT_SOURCE=5_dplace.odb test-model test-function-bank test-function-top test-flow

test-model:
	$(PYTHON) -m unittest discover -s model

test-function: test-function-bank test-function-top
test-function-bank test-function-top: test-function-%:
	signoff run signoff/rob_$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(ci_dir)/rob_$*_function

test-flow: ci-bank rob_bank-place rob_top-synth rob_top-floorplan $(BUILD_DIR)/rob_top/pins_floorplan.txt \
  $(strip_dir)/pins_floorplan.txt
	signoff run signoff/rob_bank.toml --early $(BUILD_DIR)/rob_bank/4_gplace.odb --out $(ci_dir)/rob_bank_early
	signoff run signoff/rob_top.toml --early $(BUILD_DIR)/rob_top/1_synth.v --out $(ci_dir)/rob_top_early
	LEVEL=rob_bank CHECK_DB=$(BUILD_DIR)/rob_bank/4_gplace.odb openroad -no_init -exit scripts/check_floorplan.tcl
	tests/cases/floorplan_bad/run.sh $(BUILD_DIR)/rob_top/2_floorplan.odb
	tests/cases/pin_compare_bad/run.sh
	$(MAKE) rob_top-ready-path
	tests/cases/ready_path_bad/run.sh

# Every level from a clean checkout to GDS, the bank's views from its routed database, sign-off
# at each level in both modes and the project's own scripts on the final databases of both
# outlines. Every part runs; the target fails at the end if any part failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. The two outlines of the top are built side
# by side from the top's netlist, and each is signed off as soon as it is built. make
# handoff then writes the views of both.
SIGNOFF_JOBS := 8
SIGNOFF_ARGS ?=
# One sign-off run at a time: each one with --record rewrites its rows of runs/signoff.csv
SIGNOFF_RUN = flock $(BUILD_DIR)/signoff.lock signoff run
own_checks := reset-x rob_bank-check rob_top-check rob_top_strip-check rob_bank-final-scan-shift \
  rob_top-final-scan-shift flat-timing rob_bank-sizes rob_top-sizes compare-final-pins \
  rob_bank-macro-paths rob_top-macro-paths rob_top-ready-path
strip_checks := rob_top-final-scan-shift flat-timing rob_top-sizes rob_top-macro-paths

.PHONY: signoff own-checks rob_bank-final-scan-shift rob_top-final-scan-shift
# The bank's views are built before the two outlines: side by side, each outline's build would
# write them while the other hashed them for its floorplan stamp.
signoff:
	$(MAKE) THREADS=8 rob_bank-final rob_bank-abstract rob_top-synth
	@status=0; \
	$(SIGNOFF_RUN) signoff/rob_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD_DIR)/signoff_rob_bank.log 2>&1 & \
	bank_run=$$!; \
	{ $(MAKE) THREADS=8 rob_top_strip-final && \
	  $(SIGNOFF_RUN) signoff/rob_top_strip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); } \
	  > $(BUILD_DIR)/signoff_rob_top_strip.log 2>&1 & \
	strip_run=$$!; \
	{ $(MAKE) THREADS=8 rob_top-final && \
	  $(SIGNOFF_RUN) signoff/rob_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); } || status=1; \
	wait $$bank_run || status=1; \
	cat $(BUILD_DIR)/signoff_rob_bank.log; \
	wait $$strip_run || status=1; \
	cat $(BUILD_DIR)/signoff_rob_top_strip.log; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k BUILD_DIR=$(strip_levels) $(strip_checks) || status=1; \
	exit $$status

own-checks: $(own_checks)

# These read the final databases as they stand and fail when one is missing; they never build.
rob_bank-final-scan-shift:
	$(PYTHON) scripts/scan_shift.py rob_bank --db $(BUILD_DIR)/rob_bank/6_final.odb
rob_top-final-scan-shift:
	$(PYTHON) scripts/scan_shift.py rob_top --db $(BUILD_DIR)/rob_top/6_final.odb \
	  --bank-db $(BUILD_DIR)/rob_bank/6_final.odb

# Hand-off views for chip integration from the final databases as they stand. Like the own
# checks these never build a level: the stamps hash the final files and stop when one is missing.
handoff_dir := $(BUILD_DIR)/handoff
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_helper := /opt/signoff/sdc.tcl
STA = sta -no_init -no_splash -exit -threads $(THREADS)
top_final := $(BUILD_DIR)/rob_top/6_final
bank_final := $(BUILD_DIR)/rob_bank/6_final

handoff_views := $(handoff_dir)/rob_top.gds $(handoff_dir)/rob_bank.gds $(handoff_dir)/rob_top.lef \
  $(handoff_dir)/rob_top.v $(handoff_dir)/rob_bank.v \
  $(foreach corner,$(handoff_corners),$(foreach side,early late,$(handoff_dir)/rob_top_$(corner)_$(side).lib) \
    $(handoff_dir)/rob_top_$(corner).spef) \
  $(foreach level,rob_top rob_bank,$(foreach mode,$(handoff_modes),$(handoff_dir)/$(level)_$(mode).sdc))

# Pin files (name, direction, layer, x, y, edge and order) of the final database as it stands
handoff_pin_files := $(handoff_dir)/rob_top_pins.txt
$(handoff_dir)/stamps/rob_top_pins: FORCE
	@$(STAMP) $@ $(top_final).odb scripts/pin_file.tcl
$(handoff_dir)/rob_top_pins.txt: $(handoff_dir)/stamps/rob_top_pins
	PIN_DB=$(top_final).odb PIN_FILE=$@ openroad -no_init -exit -threads 1 scripts/pin_file.tcl

# Both outlines: the reduced outline's views come from its own folder, whose links name the
# strip's top rob_top and the bank rob_bank, into its own handoff folder
.PHONY: handoff handoff-outline
handoff:
	$(MAKE) handoff-outline
	$(MAKE) BUILD_DIR=$(strip_levels) handoff-outline

handoff-outline: $(handoff_views) $(handoff_pin_files)
	@cat $(foreach corner,$(handoff_corners),$(handoff_dir)/checks/rob_top_$(corner)_model_compare.txt) \
	  > $(handoff_dir)/rob_top_model_compare.txt
	@ls -l $^

# GDS, netlists and SPEF as the final stage wrote them. Extraction has one set of RC figures
# in the kit's rules, so the top's SPEF is the same file under each corner's name; only the
# cell libraries and the Liberty models differ between corners.
$(handoff_dir)/stamps/rob_top_copies: FORCE
	@$(STAMP) $@ $(top_final).gds $(top_final).v $(top_final).spef
$(handoff_dir)/stamps/rob_bank_copies: FORCE
	@$(STAMP) $@ $(bank_final).gds $(bank_final).v
$(handoff_dir)/rob_top.gds: $(handoff_dir)/stamps/rob_top_copies
	cp $(top_final).gds $@
$(handoff_dir)/rob_top.v: $(handoff_dir)/stamps/rob_top_copies
	cp $(top_final).v $@
$(handoff_dir)/rob_top_%.spef: $(handoff_dir)/stamps/rob_top_copies
	cp $(top_final).spef $@
$(handoff_dir)/rob_bank.gds: $(handoff_dir)/stamps/rob_bank_copies
	cp $(bank_final).gds $@
$(handoff_dir)/rob_bank.v: $(handoff_dir)/stamps/rob_bank_copies
	cp $(bank_final).v $@

# The top's abstract, with its pins, obstructions and notch checked
$(handoff_dir)/stamps/rob_top_lef: FORCE
	@$(STAMP) $@ $(top_final).odb $(bank_abstract)/rob_bank.lef flow/handoff.tcl $(common_scripts)
$(handoff_dir)/rob_top.lef: $(handoff_dir)/stamps/rob_top_lef
	$(call run_openroad,rob_top,handoff_lef,VIEW=lef,flow/handoff.tcl)
	@grep '^Handoff LEF' $(BUILD_DIR)/rob_top/logs/handoff_lef.log

# SDC by level and mode with the clock references written out, then read in a session of its
# own with the netlist, libraries and SPEF, and its port figures held to the flow's
define handoff_sdc_rules
$(handoff_dir)/stamps/$(1)_$(2)_sdc: FORCE
	@$(STAMP) $$@ $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef constraints/$(1)/$(2).sdc \
	  $(handoff_helper) flow/handoff.tcl scripts/port_timing.tcl scripts/check_handoff_sdc.tcl $(common_scripts) \
	  $$(if $$(filter rob_top,$(1)),$(bank_views))
$(handoff_dir)/$(1)_$(2).sdc: $(handoff_dir)/stamps/$(1)_$(2)_sdc $(handoff_dir)/$(1).v \
  $$(if $$(filter rob_top,$(1)),$(foreach corner,$(handoff_corners),$(handoff_dir)/rob_top_$(corner).spef))
	$$(call run_openroad,$(1),handoff_sdc_$(2),VIEW=sdc MODE=$(2),flow/handoff.tcl)
	@grep '^Handoff SDC' $(BUILD_DIR)/$(1)/logs/handoff_sdc_$(2).log
	@mkdir -p $(handoff_dir)/logs
	@LEVEL=$(1) MODE=$(2) $(STA) scripts/check_handoff_sdc.tcl > $(handoff_dir)/logs/$(1)_$(2)_sdc_check.log 2>&1; \
	  status=$$$$?; grep -A9 '^Sample\|^FAIL\|^PASS' $(handoff_dir)/logs/$(1)_$(2)_sdc_check.log | grep -v '^--'; \
	  if [ $$$$status -ne 0 ]; then mv $$@ $$@.bad; exit 1; fi
endef
$(foreach level,rob_top rob_bank,$(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# The top's early and late Liberty models at each corner, fitted to flat timing, and their port
# arcs against flat timing
$(handoff_dir)/stamps/rob_top_model: FORCE
	@$(STAMP) $@ $(top_final).v $(top_final).spef $(bank_final).v $(bank_final).spef constraints/rob_top/func.sdc \
	  $(handoff_helper) flow/handoff_model.tcl flow/handoff_model_fit.tcl scripts/port_timing.tcl \
	  scripts/check_handoff_model.tcl
$(handoff_dir)/rob_top_%_late.lib $(handoff_dir)/rob_top_%_early.lib: $(handoff_dir)/stamps/rob_top_model $(handoff_dir)/rob_top.v
	@mkdir -p $(handoff_dir)/logs
	@echo "rob_top: flow/handoff_model.tcl CORNER=$*"
	@CORNER=$* $(STA) flow/handoff_model.tcl > $(handoff_dir)/logs/model_$*.log 2>&1 \
	  || { grep -v 'Warning 1212\|Warning 1111\|Warning 1140' $(handoff_dir)/logs/model_$*.log | tail -25; exit 1; }
	@echo "rob_top: flow/handoff_model_fit.tcl CORNER=$*"
	@CORNER=$* $(STA) flow/handoff_model_fit.tcl > $(handoff_dir)/logs/model_fit_$*.log 2>&1 \
	  || { grep -v '^Warning' $(handoff_dir)/logs/model_fit_$*.log | tail -25; exit 1; }
	@grep '^Handoff model' $(handoff_dir)/logs/model_fit_$*.log
	@CORNER=$* $(STA) scripts/check_handoff_model.tcl > $(handoff_dir)/logs/model_check_$*.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(handoff_dir)/logs/model_check_$*.log; \
	  if [ $$status -ne 0 ]; then for lib in $(handoff_dir)/rob_top_$*_late.lib $(handoff_dir)/rob_top_$*_early.lib; \
	  do mv $$lib $$lib.bad; done; exit 1; fi
