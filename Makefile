SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD_DIR ?= build/tte
RTL_FILE_LIST ?= rtl/files.f
DIE_AREA ?=
PYTHON_EXE ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci_parts := signoff-checks units docs laneclock fourstate response-code flow early check-floorplan check-floorplan-faults \
            check-gray-faults

export BUILD_DIR DIE_AREA
orfs_work := $(abspath $(BUILD_DIR))/orfs
orfs_results := $(orfs_work)/results/ihp-sg13g2/tte/base
stamps := $(BUILD_DIR)/stamps
logs := $(BUILD_DIR)/logs
rtl_files := $(foreach file,$(shell sed -e 's,//.*,,' -e 's,\#.*,,' -e '/^ *[+-]/d' $(RTL_FILE_LIST) 2>/dev/null),$(if $(filter /%,$(file)),$(file),$(CURDIR)/$(file)))
sdc_files := constraints/flow.sdc constraints/interface.sdc

.PHONY: all synth floorplan scan pdn place-global place scan-stitch scan-shift cts route-global route eco final ci early $(addprefix ci-,$(ci_parts)) \
        check-floorplan check-floorplan-faults check-clock-latency-faults check-gray-faults floorplan-image clean FORCE \
        gds lef lib sdc netlist spef views signoff check-model check-model-faults check-abstract check-abstract-faults drc-full

all: place

# content stamps
# A stamp holds the digest of a stage's inputs and is rewritten only when that digest changes,
# so a stage is redone when the content of its inputs changes, not their dates.
define stamp
$(stamps)/$(1).sha256: FORCE $(2) | $(stamps)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# one openroad stage: script, input stamp, output database
define stage
$(BUILD_DIR)/$(3): $(stamps)/$(1).sha256 | $(logs)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	if ! $(4) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/$(2) > $(logs)/$(1).log 2>&1; then \
	  tail -40 $(logs)/$(1).log; echo "$(1) failed, see $(logs)/$(1).log"; rm -f $$@; exit 1; fi; \
	test -f $$@ || { echo "$(1) wrote no $$@"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(logs)/times.txt
endef

$(stamps) $(logs):
	@mkdir -p $@

# synthesis (ORFS yosys)
$(eval $(call stamp,synth,$(RTL_FILE_LIST) $(rtl_files) flow/config.mk flow/synth.tcl constraints/flow.sdc,$(THREADS)))
$(BUILD_DIR)/1_synth.v: $(stamps)/synth.sha256 | $(logs)
	@test -f $(RTL_FILE_LIST) || { echo "no RTL file list at $(RTL_FILE_LIST)"; exit 1; }
	@echo "== synth"
	@start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(orfs_work) PROJECT_ROOT=$(CURDIR) RTL_FILE_LIST=$(abspath $(RTL_FILE_LIST)) \
	    NUM_CORES=$(THREADS) YOSYS_EXE=$$(command -v yosys) \
	    do-yosys-canonicalize do-yosys > $(logs)/synth.log 2>&1; then \
	  tail -40 $(logs)/synth.log; echo "synthesis failed, see $(logs)/synth.log"; exit 1; fi; \
	cp $(orfs_results)/1_2_yosys.v $@; \
	cp $(orfs_work)/reports/ihp-sg13g2/tte/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(logs)/times.txt

# physical stages
$(eval $(call stamp,floorplan,$(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl $(sdc_files),$(DIE_AREA)))
$(eval $(call stage,floorplan,floorplan.tcl,2_floorplan.odb))
$(eval $(call stamp,scan,$(BUILD_DIR)/2_floorplan.odb flow/setup.tcl flow/scan.tcl $(sdc_files)))
$(eval $(call stage,scan,scan.tcl,3_scan.odb))
$(eval $(call stamp,pdn,$(BUILD_DIR)/3_scan.odb flow/setup.tcl flow/pdn.tcl))
$(eval $(call stage,pdn,pdn.tcl,4_pdn.odb))
$(eval $(call stamp,place_global,$(BUILD_DIR)/4_pdn.odb flow/setup.tcl flow/place_global.tcl $(sdc_files)))
$(eval $(call stage,place_global,place_global.tcl,5_1_place_global.odb))
$(eval $(call stamp,place,$(BUILD_DIR)/5_1_place_global.odb flow/setup.tcl flow/place.tcl $(sdc_files)))
$(eval $(call stage,place,place.tcl,5_2_place.odb))
$(eval $(call stamp,scan_stitch,$(BUILD_DIR)/5_2_place.odb flow/setup.tcl flow/scan_stitch.tcl $(sdc_files)))
$(eval $(call stage,scan_stitch,scan_stitch.tcl,5_3_scan.odb))
$(eval $(call stamp,cts,$(BUILD_DIR)/5_3_scan.odb flow/setup.tcl flow/lane_fences.tcl flow/corner_rc.tcl flow/cts.tcl $(sdc_files)))
$(eval $(call stage,cts,cts.tcl,6_cts.odb))
$(eval $(call stamp,route_global,$(BUILD_DIR)/6_cts.odb flow/setup.tcl flow/lane_fences.tcl flow/corner_rc.tcl flow/route_global.tcl flow/report_timing.tcl $(sdc_files)))
$(eval $(call stage,route_global,route_global.tcl,7_route_global.odb))
$(eval $(call stamp,route_detail,$(BUILD_DIR)/7_route_global.odb flow/setup.tcl flow/route_detail.tcl $(sdc_files)))
$(eval $(call stage,route_detail,route_detail.tcl,8_route.odb))
eco_inputs := flow/setup.tcl flow/corner_rc.tcl flow/eco.tcl flow/extract.tcl $(sdc_files)
$(eval $(call stamp,eco_1,$(BUILD_DIR)/8_route.odb $(eco_inputs)))
$(eval $(call stage,eco_1,eco.tcl,9_eco_1.odb,ECO_ROUND=1))
$(eval $(call stamp,eco_2,$(BUILD_DIR)/9_eco_1.odb $(eco_inputs)))
$(eval $(call stage,eco_2,eco.tcl,9_eco_2.odb,ECO_ROUND=2))
sizing_inputs := flow/setup.tcl flow/corner_rc.tcl flow/eco_sizing.tcl flow/extract.tcl $(sdc_files)
$(eval $(call stamp,eco_sizing_1,$(BUILD_DIR)/9_eco_2.odb $(sizing_inputs)))
$(eval $(call stage,eco_sizing_1,eco_sizing.tcl,9_eco_sizing_1.odb,SIZING_ROUND=1))
$(eval $(call stamp,eco_sizing_2,$(BUILD_DIR)/9_eco_sizing_1.odb $(sizing_inputs)))
$(eval $(call stage,eco_sizing_2,eco_sizing.tcl,9_eco_sizing_2.odb,SIZING_ROUND=2))
$(eval $(call stamp,eco_3,$(BUILD_DIR)/9_eco_sizing_2.odb $(eco_inputs) flow/eco_stages.tcl))
$(eval $(call stage,eco_3,eco.tcl,9_eco_3.odb,ECO_ROUND=3))
$(eval $(call stamp,eco_4,$(BUILD_DIR)/9_eco_3.odb $(eco_inputs) flow/eco_stages.tcl))
$(eval $(call stage,eco_4,eco.tcl,9_eco_4.odb,ECO_ROUND=4))
$(eval $(call stamp,final,$(BUILD_DIR)/9_eco_4.odb flow/setup.tcl flow/final.tcl flow/extract.tcl $(sdc_files)))
$(eval $(call stage,final,final.tcl,final.odb))
$(eval $(call stamp,gds,$(BUILD_DIR)/final.odb scripts/stream_gds.sh))
$(BUILD_DIR)/final.gds: $(stamps)/gds.sha256 | $(logs)
	@echo "== gds"
	@start=$$(date +%s); \
	if ! scripts/stream_gds.sh > $(logs)/gds.log 2>&1; then \
	  tail -40 $(logs)/gds.log; echo "gds failed, see $(logs)/gds.log"; rm -f $@; exit 1; fi; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(logs)/times.txt

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place-global: $(BUILD_DIR)/5_1_place_global.odb
place: $(BUILD_DIR)/5_2_place.odb
	STAGE_DB=5_2_place $(OPENROAD) -no_init -threads $(THREADS) -exit flow/report.tcl > $(logs)/report_place.log 2>&1
	@cat $(BUILD_DIR)/reports/5_2_place.summary.txt
scan-stitch: $(BUILD_DIR)/5_3_scan.odb
	@cat $(BUILD_DIR)/reports/5_3_scan.chains.txt
scan-shift: $(BUILD_DIR)/5_3_scan.odb
	tests/scan/run.sh
cts: $(BUILD_DIR)/6_cts.odb
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner STAGE_DB=6_cts $(OPENROAD) -no_init -exit scripts/clock_latency.tcl \
	    > $(logs)/clock_latency_$$corner.log 2>&1 || status=1; \
	  echo "== $$corner corner"; cat $(BUILD_DIR)/reports/6_cts.clocks_$$corner.txt || status=1; \
	done; \
	STAGE_DB=6_cts PROPAGATED=1 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/report.tcl > $(logs)/report_cts.log 2>&1 || status=1; \
	cat $(BUILD_DIR)/reports/6_cts.summary.txt; \
	exit $$status
route-global: $(BUILD_DIR)/7_route_global.odb
	@cat $(BUILD_DIR)/reports/route_global.summary.txt
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/9_eco_4.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# The committed faulty tree must be caught: clk_core has to fail on insertion and clk_lane2 on skew,
# and the clocks left alone have to pass.
check-clock-latency-faults: $(BUILD_DIR)/6_cts.odb
	@report=$(BUILD_DIR)/reports/6_cts.clocks_slow_faults.txt; rm -f $$report; \
	CORNER=slow STAGE_DB=6_cts FAULTS=tests/cases/clock_latency_faults.tcl \
	  $(OPENROAD) -no_init -exit scripts/clock_latency.tcl > $(logs)/clock_latency_faults.log 2>&1; \
	status=$$?; tail -3 $(logs)/clock_latency_faults.log; \
	if [ $$status -eq 0 ]; then echo "clock latency check passed a faulty tree"; exit 1; fi; \
	test -f $$report || { echo "no report at $$report"; exit 1; }; \
	cat $$report; \
	for clock in clk_core clk_lane2; do \
	  grep -q "^$$clock .* FAIL$$" $$report || { echo "fault on $$clock not reported"; exit 1; }; \
	done; \
	for clock in clk_lane0 clk_lane1 clk_lane3; do \
	  grep -q "^$$clock .* pass$$" $$report || { echo "$$clock fails without a fault"; exit 1; }; \
	done; \
	echo "clock latency check caught both planted faults"

# The committed faulty case must be caught: the report has to fail on each planted fault and pass
# the buses left alone.
GRAY_FAULT_DB ?= 5_1_place_global
check-gray-faults: $(BUILD_DIR)/$(GRAY_FAULT_DB).odb
	@report=$(BUILD_DIR)/reports/$(GRAY_FAULT_DB).gray_slow_faults.txt; rm -f $$report; \
	CORNER=slow STAGE_DB=$(GRAY_FAULT_DB) FAULTS=tests/cases/gray_faults.tcl \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/gray_report.tcl > $(logs)/gray_faults.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "gray report passed a faulty design"; exit 1; fi; \
	test -f $$report || { tail -20 $(logs)/gray_faults.log; echo "no report at $$report"; exit 1; }; \
	cat $$report; \
	for fault in "lane1_wr_gray .* FAIL spread" "lane2_rd_gray .* FAIL delay" "lane3_wr_gray .* FAIL bits" \
	    "lane3_rd_gray .* FAIL unmeasured" "lane0_wr_gray .* pass" "lane0_rd_gray .* pass" \
	    "lane1_rd_gray .* pass" "lane2_wr_gray .* pass"; do \
	  grep -qE "^$$fault$$" $$report || { echo "expected '$$fault' in the report"; exit 1; }; \
	done; \
	echo "gray report caught every planted fault"

# floorplan and scan targets
check-floorplan: $(BUILD_DIR)/5_1_place_global.odb $(BUILD_DIR)/3_scan.odb
	PLACED_DB=$(BUILD_DIR)/5_1_place_global.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The committed faulty case must be caught: the check has to fail and name each planted fault.
check-floorplan-faults: $(BUILD_DIR)/5_1_place_global.odb $(BUILD_DIR)/3_scan.odb
	@PLACED_DB=$(BUILD_DIR)/5_1_place_global.odb FAULTS=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(logs)/check_floorplan_faults.log 2>&1; \
	status=$$?; cat $(logs)/check_floorplan_faults.log; \
	if [ $$status -eq 0 ]; then echo "floorplan check passed a faulty design"; exit 1; fi; \
	for rule in outline keepout pins macros layers utilization scan; do \
	  grep -q "^FAIL $$rule:" $(logs)/check_floorplan_faults.log || { echo "fault in $$rule not reported"; exit 1; }; \
	done; \
	echo "floorplan check caught every planted fault"

# layout picture of the placed design, and a small copy for the README
floorplan-image: $(BUILD_DIR)/5_1_place_global.odb
	$(OPENROAD) -no_init -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/floorplan_image.py $(BUILD_DIR)/5_1_place_global.def $(BUILD_DIR)/floorplan.png 1800
	$(PYTHON_EXE) scripts/floorplan_image.py $(BUILD_DIR)/5_1_place_global.def runs/tte_placed.png 900

# continuous integration
# Every part runs and is timed, so one failure does not hide the others. Parts that need the placed
# design fail at once when the flow failed, rather than running it again.
ci-signoff-checks:
	$(SIGNOFF) run signoff/tte.toml --only $(CI_SIGNOFF_CHECKS)

ci-flow: place-global

ci-response-code: check-response-code check-response-code-faults

ci-early: early
ci-check-floorplan: check-floorplan
ci-check-floorplan-faults: check-floorplan-faults
ci-check-gray-faults: check-gray-faults

early: $(BUILD_DIR)/5_1_place_global.odb
	$(SIGNOFF) run signoff/tte.toml --early $(BUILD_DIR)/5_1_place_global.odb

ci: | $(logs)
	@failed=""; total=$$(date +%s); \
	for part in $(ci_parts); do \
	  start=$$(date +%s); \
	  if [ "$$part" != flow ] && [ "$$part" != signoff-checks ] && [[ " $$failed " == *" flow "* ]]; then \
	    echo "ci: $$part not run, the flow failed"; status=FAIL; \
	  elif $(MAKE) --no-print-directory ci-$$part; then status=pass; else status=FAIL; fi; \
	  [ $$status = pass ] || failed="$$failed $$part"; \
	  echo "ci: $$part $$status $$(( $$(date +%s) - start )) s" | tee -a $(logs)/ci_times.txt; \
	done; \
	echo "ci: all parts $$(( $$(date +%s) - total )) s" | tee -a $(logs)/ci_times.txt; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi

# hand-off views
# Every view is written from the final database into build/tte/views. Each timing model takes
# sessions of its own: the port slews under the chip's drivers, the model, then its correction for
# the drivers and loads of the port constraints (scripts/model_context.tcl).
view_dir := $(BUILD_DIR)/views
view_modes := func shift
view_corners := slow fast
view_slow := slow_1p08V_125C
view_fast := fast_1p32V_m40C
view_libs := $(foreach mode,$(view_modes),$(foreach corner,$(view_corners),$(view_dir)/tte_$(mode)_$(view_$(corner)).lib))
view_sdcs := $(foreach mode,$(view_modes),$(view_dir)/tte_$(mode).sdc)
view_spefs := $(view_dir)/tte_slow.spef $(view_dir)/tte_typical.spef $(view_dir)/tte_fast.spef
view_netlists := $(view_dir)/tte.v $(view_dir)/tte_pg.v
view_chains := $(view_dir)/tte_scan_chains.csv $(view_dir)/tte_scan_order.csv
view_files := $(view_dir)/tte.gds $(view_dir)/tte.lef $(view_libs) $(view_sdcs) $(view_spefs) $(view_netlists) $(view_chains)
view_inputs := $(BUILD_DIR)/final.odb scripts/write_views.tcl scripts/model_context.tcl tests/cases/model_top.v constraints/interface.sdc

$(view_dir):
	@mkdir -p $@

$(view_dir)/tte.gds: $(BUILD_DIR)/final.gds | $(view_dir)
	cp $< $@

$(view_dir)/tte.lef: $(view_inputs) | $(view_dir) $(logs)
	@VIEW=lef $(OPENROAD) -no_init -exit scripts/write_views.tcl > $(logs)/view_lef.log 2>&1 || { tail -20 $(logs)/view_lef.log; exit 1; }
	@test -f $@ || { echo "no $@"; exit 1; }

define view_lib
$(view_dir)/tte_$(1)_$(view_$(2)).lib: $(view_inputs) constraints/$(1).sdc | $(view_dir) $(logs)
	@echo "== timing model, $(1) at the $(2) corner"
	@for view in slews model; do \
	  VIEW=$$$$view MODE=$(1) CORNER=$(2) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/write_views.tcl \
	    > $(logs)/view_$$$${view}_$(1)_$(2).log 2>&1 || { tail -20 $(logs)/view_$$$${view}_$(1)_$(2).log; exit 1; }; \
	done
	@for role in driven ideal top; do \
	  ROLE=$$$$role MODE=$(1) CORNER=$(2) $$(STA) -no_init -exit scripts/model_context.tcl \
	    > $(logs)/view_context_$$$${role}_$(1)_$(2).log 2>&1 || { tail -20 $(logs)/view_context_$$$${role}_$(1)_$(2).log; exit 1; }; \
	done
	@tail -1 $(logs)/view_context_top_$(1)_$(2).log
	@test -f $$@ || { echo "no $$@"; exit 1; }
endef
$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),$(eval $(call view_lib,$(mode),$(corner)))))

$(view_sdcs): $(view_dir)/tte_%.sdc: $(view_inputs) constraints/%.sdc | $(view_dir) $(logs)
	@VIEW=sdc MODE=$* CORNER=slow $(OPENROAD) -no_init -exit scripts/write_views.tcl > $(logs)/view_sdc_$*.log 2>&1 || { tail -20 $(logs)/view_sdc_$*.log; exit 1; }
	@test -f $@ || { echo "no $@"; exit 1; }

$(view_dir)/tte.v: $(BUILD_DIR)/final.odb | $(view_dir)
	cp $(BUILD_DIR)/final.v $@
$(view_dir)/tte_pg.v: $(BUILD_DIR)/final.odb | $(view_dir)
	cp $(BUILD_DIR)/final_pg.v $@
$(view_dir)/tte_typical.spef: $(BUILD_DIR)/final.odb | $(view_dir)
	cp $(BUILD_DIR)/final.spef $@
$(view_dir)/tte_slow.spef $(view_dir)/tte_fast.spef: $(view_dir)/tte_%.spef: $(BUILD_DIR)/final.odb | $(view_dir)
	cp $(BUILD_DIR)/final_$*.spef $@

# The chain table is traced on the final database through the repair buffers.
$(view_chains) &: $(BUILD_DIR)/final.odb scripts/scan_chains.tcl | $(view_dir) $(logs)
	@$(OPENROAD) -no_init -exit scripts/scan_chains.tcl > $(logs)/view_scan_chains.log 2>&1 || { tail -20 $(logs)/view_scan_chains.log; exit 1; }
	@tail -1 $(logs)/view_scan_chains.log

lef: $(view_dir)/tte.lef
lib: $(view_libs)
sdc: $(view_sdcs)
netlist: $(view_netlists) $(view_chains)
spef: $(view_spefs)
views: $(view_files)
	@ls -l $(view_dir)

# model check
# Each timing model against the flat routed block in both modes at both corners. The committed
# fault moves one setup value of afe_sample2[3] by 50 ps, and the check must fail on it there.
STA ?= sta
model_check_dir := $(BUILD_DIR)/model_check
model_runs := $(foreach mode,$(view_modes),$(foreach corner,$(view_corners),$(mode)_$(corner)))

$(model_check_dir)/flat_%.txt: $(BUILD_DIR)/final.odb scripts/model_check.tcl constraints/interface.sdc $(addprefix constraints/,$(addsuffix .sdc,$(view_modes))) | $(logs)
	@mkdir -p $(model_check_dir)
	@run=$*; ROLE=flat MODE=$${run%_*} CORNER=$${run#*_} $(STA) -no_init -exit scripts/model_check.tcl > $(logs)/model_check_flat_$*.log 2>&1 || { tail -20 $(logs)/model_check_flat_$*.log; exit 1; }
	@test -f $@ || { echo "no $@"; exit 1; }

check-model: $(view_libs) $(foreach run,$(model_runs),$(model_check_dir)/flat_$(run).txt) | $(logs)
	@status=0; \
	for run in $(model_runs); do \
	  ROLE=model MODE=$${run%_*} CORNER=$${run#*_} $(STA) -no_init -exit scripts/model_check.tcl > $(logs)/model_check_$$run.log 2>&1 || status=1; \
	  report=$(model_check_dir)/report_$$run.txt; \
	  if [ -f $$report ]; then cat $$report; else tail -20 $(logs)/model_check_$$run.log; echo "no report at $$report"; status=1; fi; \
	done; \
	exit $$status

check-model-faults: $(view_dir)/tte_func_$(view_slow).lib $(model_check_dir)/flat_func_slow.txt | $(logs)
	@report=$(model_check_dir)/report_func_slow_fault.txt; rm -f $$report; \
	FAULT=tests/cases/model_fault.txt ROLE=model MODE=func CORNER=slow \
	  $(STA) -no_init -exit scripts/model_check.tcl > $(logs)/model_check_fault.log 2>&1; \
	status=$$?; grep "^fault:" $(logs)/model_check_fault.log; \
	test -f $$report || { tail -20 $(logs)/model_check_fault.log; echo "no report at $$report"; exit 1; }; \
	cat $$report; \
	if [ $$status -eq 0 ]; then echo "model check passed a faulty model"; exit 1; fi; \
	grep -qE '^afe_sample2 +-[4-9][0-9]\.[0-9] .* afe_sample2\[3\] rise clk_lane2 setup$$' $$report || { echo "fault on afe_sample2[3] not reported"; exit 1; }; \
	echo "model check caught the planted fault"

# abstract check
# The LEF in a small top: keep-out, routing to every signal pin and a TopMetal2 grid on the supply
# pins. The committed faults put an obstruction into the keep-out and bury dec_valid.
check-abstract: $(view_dir)/tte.lef scripts/abstract_check.tcl tests/cases/model_top.v | $(logs)
	@$(OPENROAD) -no_init -threads $(THREADS) -exit scripts/abstract_check.tcl > $(logs)/abstract_check.log 2>&1; \
	status=$$?; grep -E '^(keepout|route|supply|FAIL|ABSTRACT)' $(logs)/abstract_check.log || tail -20 $(logs)/abstract_check.log; \
	exit $$status

check-abstract-faults: $(view_dir)/tte.lef scripts/abstract_check.tcl tests/cases/model_top.v | $(logs)
	@FAULTS=tests/cases/abstract_faults.tcl $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/abstract_check.tcl \
	  > $(logs)/abstract_check_faults.log 2>&1; \
	status=$$?; grep -E '^(applying|keepout|route|supply|FAIL|ABSTRACT)|DRT-0073' $(logs)/abstract_check_faults.log; \
	if [ $$status -eq 0 ]; then echo "abstract check passed a faulty LEF"; exit 1; fi; \
	grep -q "^FAIL keepout: " $(logs)/abstract_check_faults.log || { echo "obstruction in the keep-out not reported"; exit 1; }; \
	grep -q "No access point for u_tte/dec_valid" $(logs)/abstract_check_faults.log || { echo "buried dec_valid not reported"; exit 1; }; \
	grep -q "^FAIL route: " $(logs)/abstract_check_faults.log || { echo "routing failure not reported"; exit 1; }; \
	echo "abstract check caught both planted faults"

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# own checks of the RTL
# Unit benches run from the repository root, each in its own build folder.
unit_benches := buffers lane regs tap_transfer training

.PHONY: units docs model laneclock fourstate ci-units ci-docs $(addprefix unit-,$(unit_benches))

units: $(addprefix unit-,$(unit_benches))

$(addprefix unit-,$(unit_benches)): unit-%:
	BUILD_DIR=$(abspath $(BUILD_DIR))/../tests/$* LANE_BUILD=$(abspath $(BUILD_DIR))/../tests/lane tests/$*/run.sh

docs:
	doc/check.sh

# protocol model, run outside CI
model:
	BUILD_DIR=$(abspath $(BUILD_DIR))/../model model/run.sh

laneclock:
	tests/laneclock/run.sh

fourstate:
	tests/fourstate/run.sh

ci-laneclock: laneclock
ci-fourstate: fourstate
ci-units:
	$(MAKE) --no-print-directory -j5 units
ci-docs: docs

# sign-off
# The command first, then the project's own scripts on the final database. A script that misses is
# accepted only while signoff/pending lists it under its own key; the command's misses are judged
# by the command itself against the same file.
own_checks := fourstate scan-final gray-slow gray-fast gray-faults clocks-slow clocks-fast clock-faults utilization laneclock \
              model model-faults abstract abstract-faults response-code response-code-faults
pending_file := signoff/pending

.PHONY: signoff signoff-base signoff-command views $(addprefix own-,$(own_checks))

own-fourstate:
	tests/fourstate/run.sh

own-scan-final: $(BUILD_DIR)/final.odb
	SCAN_NETLIST=$(BUILD_DIR)/final.v SCAN_BUILD=$(abspath $(BUILD_DIR))/../tests/scan_final tests/scan/run.sh

own-gray-slow own-gray-fast: own-gray-%: $(BUILD_DIR)/final.odb
	CORNER=$* STAGE_DB=final SPEF=$(BUILD_DIR)/final_$*.spef $(OPENROAD) -no_init -threads 4 -exit scripts/gray_report.tcl

own-clocks-slow own-clocks-fast: own-clocks-%: $(BUILD_DIR)/final.odb
	CORNER=$* STAGE_DB=final SPEF=$(BUILD_DIR)/final_$*.spef $(OPENROAD) -no_init -exit scripts/clock_latency.tcl

own-utilization: $(BUILD_DIR)/5_1_place_global.odb $(BUILD_DIR)/3_scan.odb
	PLACED_DB=$(BUILD_DIR)/5_1_place_global.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

own-gray-faults: check-gray-faults
own-clock-faults: check-clock-latency-faults
own-model: check-model
own-model-faults: check-model-faults
own-abstract: check-abstract
own-abstract-faults: check-abstract-faults

own-laneclock:
	tests/laneclock/run.sh

own-response-code: check-response-code
own-response-code-faults: check-response-code-faults

signoff-command: $(BUILD_DIR)/final.gds
	$(SIGNOFF) run signoff/tte.toml

signoff: signoff-base

signoff-base: $(BUILD_DIR)/final.gds | $(logs)
	@failed=""; \
	if $(MAKE) --no-print-directory signoff-command 2>&1 | tee $(logs)/signoff.log; then status=done; else status=FAIL; fi; \
	verdict=$$(grep -E '^SIGNOFF ' $(logs)/signoff.log | tail -n 1); \
	echo "signoff: command $${verdict:-no verdict}"; \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed="$$failed command";; esac; \
	for check in $(own_checks); do \
	  if $(MAKE) --no-print-directory own-$$check > $(logs)/own_$$check.log 2>&1; then \
	    echo "signoff: $$check pass"; \
	  elif grep -qE "^$$check[[:space:]]" $(pending_file) 2> /dev/null; then \
	    echo "signoff: $$check FAIL, pending"; tail -n 5 $(logs)/own_$$check.log; \
	  else \
	    echo "signoff: $$check FAIL, see $(logs)/own_$$check.log"; tail -n 5 $(logs)/own_$$check.log; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# picture of the routed layout for the README, made from the final GDS
layout-image: $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp runs/tte_routed.png 900

# the kit's extra DRC rules, which the sign-off configuration leaves out above 10,000 cells, run
# once on the final GDS from a copy of that configuration with them switched on
drc-full: $(BUILD_DIR)/final.gds
	@mkdir -p $(BUILD_DIR)/drc_full
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/tte.toml > $(BUILD_DIR)/tte_full_drc.toml
	@grep -q '^extra_rules = true$$' $(BUILD_DIR)/tte_full_drc.toml || { echo "extra rules not switched on"; exit 1; }
	$(SIGNOFF) run $(BUILD_DIR)/tte_full_drc.toml --only drc --out $(BUILD_DIR)/drc_full/run

# response code of the check field, and the same script on two weak codes
check-response-code:
	$(PYTHON_EXE) model/tte_model/response_check.py

check-response-code-faults:
	$(PYTHON_EXE) model/tte_model/response_check_faults.py tests/cases/response_check_faults.txt

.PHONY: check-response-code check-response-code-faults
