# ------------------------------------------------------------------------------
# Makefile
# Build, flow and check targets of cbca
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

# Each stage runs again only when the hash of its inputs changes. The hash is
# kept beside the stage's output, and a stage that fails leaves none.

# Inputs and build folder, which a development run may point elsewhere
DESIGN_JSON ?= design.json
RTL_FILES   ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC         ?= constraints/func.sdc
FLOW_DIR    ?= build/cbca
THREADS     ?= 4

# Project views and scripts that more than one stage reads
MONITOR_LEF   := views/pvt_monitor.lef
MONITOR_LIBS  := views/pvt_monitor_ss.lib views/pvt_monitor_tt.lib views/pvt_monitor_ff.lib
FLOW_COMMON   := flow/settings.tcl flow/common.tcl
CONSTRAINTS   := $(sort $(SDC) $(wildcard constraints/*.sdc constraints/*.tcl))

# Tools, at a fixed thread count so that runs repeat exactly
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Detailed routing takes most of the flow's time and gets more threads: 14
# leave one core free and peaked below the machine's 48 GB (run 21). Each
# count is part of its stages' hashes, so a changed count reruns them.
ROUTE_THREADS ?= 14
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)

# The ECO holds three corners' timing beside the router: at 14 threads, next
# to a sign-off run, it ran out of memory (43 GB, run 23). It runs alone at 8.
ECO_THREADS ?= 8
OPENROAD_ECO := openroad -exit -no_init -threads $(ECO_THREADS)
STAGE    := $(PYTHON) flow/stage.py --build $(FLOW_DIR) --value FLOW_HOME=$(FLOW_HOME)

export BUILD_DIR := $(FLOW_DIR)
export RTL_FILES
export SDC_FILE  := $(SDC)

IMAGE_STAGE ?= 4_place

# The checks of a placed design read the global placement, where CI's flow
# stops, unless PLACED_STAGE names 4_place.
PLACED_STAGE  ?= 4_1_gpl
PLACED_TARGET := $(if $(filter 4_place,$(PLACED_STAGE)),place,gpl)
IMAGE_ROUTING ?=

.PHONY: synth floorplan pdn gpl place cts-lower cts grt hold route eco final gds views flow-image clean-flow

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files ($(DESIGN_JSON) missing or without \"files\")"; exit 1; }
	@$(STAGE) 1_synth --out $(FLOW_DIR)/1_synth.v \
	  --inputs flow/synth.tcl flow/synth_report.py flow/settings.tcl $(RTL_FILES) $(MONITOR_LEF) $(MONITOR_LIBS) \
	  -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) 2_floorplan --prev 1_synth --out $(FLOW_DIR)/2_floorplan.odb \
	  --inputs flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) 3_pdn --prev 2_floorplan --out $(FLOW_DIR)/3_pdn.odb \
	  --inputs flow/pdn.tcl $(FLOW_COMMON) $(MONITOR_LEF) \
	  -- $(OPENROAD) flow/pdn.tcl

gpl: pdn
	@$(STAGE) 4_1_gpl --prev 3_pdn --out $(FLOW_DIR)/4_1_gpl.odb \
	  --inputs flow/gpl.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/repair.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/gpl.tcl

place: gpl
	@$(STAGE) 4_place --prev 4_1_gpl --out $(FLOW_DIR)/4_place.odb \
	  --inputs flow/place.tcl flow/repair.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/place.tcl

cts-lower: place
	@$(STAGE) 5_1_cts_lower --prev 4_place --out $(FLOW_DIR)/5_1_cts_lower.odb \
	  --inputs flow/cts_lower.tcl flow/repair.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/cts_lower.tcl

cts: cts-lower
	@$(STAGE) 5_cts --prev 5_1_cts_lower --out $(FLOW_DIR)/5_cts.odb \
	  --inputs flow/cts.tcl flow/clock_balance.tcl flow/scan_restitch.tcl flow/scan_common.tcl flow/report.tcl flow/repair.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/cts.tcl

grt: cts
	@$(STAGE) 6_1_grt --prev 5_cts --out $(FLOW_DIR)/6_1_grt.odb \
	  --inputs flow/grt.tcl flow/report.tcl flow/repair.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/grt.tcl

hold: grt
	@$(STAGE) 6_1_hold --prev 6_1_grt --out $(FLOW_DIR)/6_1_hold.odb \
	  --inputs flow/hold.tcl flow/late_repair.tcl flow/report.tcl flow/repair.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/hold.tcl

route: hold
	@$(STAGE) 6_2_route --prev 6_1_hold --out $(FLOW_DIR)/6_2_route.odb \
	  --inputs flow/route.tcl flow/routed.tcl $(FLOW_COMMON) $(MONITOR_LEF) \
	  -- $(OPENROAD_ROUTE) flow/route.tcl

# Setup, hold and drive repair on the routed database. The final stage reads
# the database that FINAL_FROM names: 6_3_eco, which is the best of the routed
# layout, the layout with the ECO's swaps alone and its repaired layout if
# that routed clean (reports/6_3_eco_changes.rpt says which), or 6_2_route to
# leave the ECO out.
FINAL_FROM ?= 6_3_eco
export FINAL_FROM

eco: route
	@$(STAGE) 6_3_eco --prev 6_2_route --out $(FLOW_DIR)/6_3_eco.odb \
	  --inputs flow/eco.tcl flow/eco_swap.tcl flow/late_repair.tcl flow/extract.tcl flow/report.tcl flow/repair.tcl flow/routed.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD_ECO) flow/eco.tcl

final: $(if $(filter 6_3_eco,$(FINAL_FROM)),eco,route)
	@$(STAGE) 6_final --prev $(FINAL_FROM) --out $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v \
	  --inputs flow/finish.tcl flow/report.tcl flow/routed.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/finish.tcl

gds: final
	@$(STAGE) 6_gds --prev 6_final --out $(FLOW_DIR)/6_final.gds \
	  --inputs flow/gds.sh $(MONITOR_LEF) \
	  -- bash flow/gds.sh

VIEW_FILES := cbca.lef cbca.v cbca_pg.v cbca.sdc cbca_shift.sdc \
              cbca_ss.lib cbca_tt.lib cbca_ff.lib cbca_shift_ss.lib cbca_shift_tt.lib cbca_shift_ff.lib \
              cbca_ss.spef cbca_tt.spef cbca_ff.spef

# Hand-off views for chip integration, each timing view from a session of its own
views: final
	@$(STAGE) views --prev 6_final --out $(addprefix $(FLOW_DIR)/views/,$(VIEW_FILES)) \
	  --inputs flow/views.tcl flow/views_timing.tcl $(FLOW_COMMON) $(MONITOR_LEF) $(MONITOR_LIBS) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/views.tcl

# Picture of a stage's layout, macros and cells without the grid
flow-image:
	@test -f $(FLOW_DIR)/$(IMAGE_STAGE).odb || { echo "flow-image: no $(FLOW_DIR)/$(IMAGE_STAGE).odb"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_ROUTING=$(IMAGE_ROUTING) $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1
	@echo "flow-image: $(FLOW_DIR)/reports/$(IMAGE_STAGE).png"

clean-flow:
	rm -rf $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

CASES_DIR := build/cases

.PHONY: model-test cases cases-check

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# The committed cases must equal what the generator writes now.
cases:
	$(PYTHON) -m model.gen_cases --out tests/cases

cases-check:
	rm -rf $(CASES_DIR)
	$(PYTHON) -m model.gen_cases --out $(CASES_DIR)
	@for case in $$(ls $(CASES_DIR)); do \
	  diff -r -q tests/cases/$$case $(CASES_DIR)/$$case || { echo "cases-check: $$case differs from its generator"; exit 1; }; \
	done
	@echo "cases-check: every case equals its generator's output"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF      := signoff run signoff/cbca.toml
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: function early signoff

# Each run gets its own folder, since a run empties the one it writes.
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_JOBS)

early: $(PLACED_TARGET)
	$(SIGNOFF) --early $(FLOW_DIR)/$(PLACED_STAGE).odb --out build/signoff/early -j $(SIGNOFF_JOBS)

# The whole sign-off of the routed layout and the own checks. Every step runs
# whatever failed before it, and the target fails at the end if any did. The
# command ends with status 0 on an OPEN verdict, so the verdict line is read:
# only SIGNOFF PASS passes.
SIGNOFF_OUT ?= build/signoff/cbca

# The whole run starts 40 gate-level simulations of the final netlist, one
# core each for up to 40 minutes, beside the other checks. With 8 jobs and 8
# threads the workload runs got no verdict within their time-out (run 35).
# Twelve jobs give each simulation a core of its own and leave three of the
# 15 for the checks that run several threads.
SIGNOFF_RUN_JOBS ?= 12

signoff: gds views
	@failed=""; \
	set -o pipefail; mkdir -p $(dir $(SIGNOFF_OUT)); \
	$(SIGNOFF) --out $(SIGNOFF_OUT) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_OUT).log || failed="$$failed signoff"; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT).log || failed="$$failed signoff-verdict"; \
	for target in floorplan-final vt-mix-final scan-chains xprop monitor-ir report-physical report-physical-bad monitor-report bench-probes apb-proof row-store-proof views-check views-check-bad; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed"

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

FLOORPLAN_STAGE ?= place


# ------------------------------------------------------------------------------
# Testbench with RTL probes
# ------------------------------------------------------------------------------

# The right-luma schedule check names RTL instances, which the sign-off's own
# bench build does not allow, so it runs in a build of its own.
BENCH_PROBE_DIR  := build/bench_probes
BENCH_PROBE_RUNS := flush core_reset

.PHONY: bench-probes
bench-probes:
	rm -rf $(BENCH_PROBE_DIR) && mkdir -p $(BENCH_PROBE_DIR)
	verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DCBCA_RTL_PROBES \
	  --x-initial unique --x-assign unique -O1 --Mdir $(BENCH_PROBE_DIR)/obj --top-module cbca_tb -o bench \
	  -Itb -Irtl -I. $(filter %_pkg.sv,$(RTL_FILES)) tb/pvt_monitor_env.sv views/fakeram7_64x256.sv \
	  views/fakeram_256x128.sv views/pvt_monitor.sv tb/clock_gate_cell.sv \
	  $(filter-out %_pkg.sv,$(RTL_FILES)) tb/cbca_tb.sv > $(BENCH_PROBE_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_PROBE_DIR)/build.log; exit 1; }
	@for run in $(BENCH_PROBE_RUNS); do \
	  $(BENCH_PROBE_DIR)/obj/bench +verilator+seed+1 +test=$$run > $(BENCH_PROBE_DIR)/$$run.log 2>&1; \
	  grep -q "^BENCH PASS" $(BENCH_PROBE_DIR)/$$run.log || { tail -5 $(BENCH_PROBE_DIR)/$$run.log; echo "bench-probes: $$run failed"; exit 1; }; \
	  grep -Eq "right-luma macro: [1-9][0-9]* lines checked" $(BENCH_PROBE_DIR)/$$run.log || \
	    { echo "bench-probes: $$run checked no line of the right-luma macro"; exit 1; }; \
	  echo "bench-probes: $$run passed, $$(grep -o 'right-luma macro: [0-9]* lines checked' $(BENCH_PROBE_DIR)/$$run.log)"; \
	done

# ------------------------------------------------------------------------------
# APB prdata mutant proof
# ------------------------------------------------------------------------------

# The mutant holds the clear condition of prdata at 1. The proof must pass,
# its cover must be reached, and the run without the one-cycle setup rule
# must fail.
APB_PROOF_DIR := build/formal/apb_prdata

.PHONY: apb-proof
apb-proof:
	rm -rf $(APB_PROOF_DIR) && mkdir -p $(APB_PROOF_DIR)
	cp rtl/cbca_pkg.sv rtl/cbca_apb.sv tests/formal/apb_prdata_miter.sv tests/formal/apb_prdata.sby $(APB_PROOF_DIR)/
	sed -e 's/^module cbca_apb\b/module cbca_apb_mutant/' \
	  -e 's/end else if (!psel || (penable \&\& pready_q)) begin/end else if (1'"'"'b1) begin/' \
	  rtl/cbca_apb.sv > $(APB_PROOF_DIR)/cbca_apb_mutant.sv
	@if cmp -s rtl/cbca_apb.sv $(APB_PROOF_DIR)/cbca_apb_mutant.sv || \
	  [ $$(diff rtl/cbca_apb.sv $(APB_PROOF_DIR)/cbca_apb_mutant.sv | grep -c '^>') -ne 2 ]; then \
	  echo "apb-proof: the mutant was not made as intended"; exit 1; fi
	cd $(APB_PROOF_DIR) && sby -f apb_prdata.sby prove > prove.log 2>&1 || { tail -20 prove.log; exit 1; }
	cd $(APB_PROOF_DIR) && sby -f apb_prdata.sby cover > cover.log 2>&1 || { tail -20 cover.log; exit 1; }
	@if (cd $(APB_PROOF_DIR) && sby -f apb_prdata.sby no_setup_rule > no_setup_rule.log 2>&1); then \
	  echo "apb-proof: the run without the setup rule passed, so the proof sees nothing"; exit 1; fi
	@grep -q "DONE (FAIL" $(APB_PROOF_DIR)/no_setup_rule.log || { echo "apb-proof: no_setup_rule did not end in FAIL"; exit 1; }
	@echo "apb-proof: mutant equal under the APB rules, and seen to differ without the setup rule"

# ------------------------------------------------------------------------------
# Row store proof against release 1.0
# ------------------------------------------------------------------------------

# The row store must be proved equal to its release version, and the same
# proof must fail on a copy in which the select copy of item 2 loads the
# other lane's macro. Both run at once, each under its own time limit, and a
# time-out fails the target.
ROW_STORE_PROOF_DIR     := build/formal/row_store
ROW_STORE_RELEASE       := 823a306
ROW_STORE_PROOF_SECONDS ?= 420
ROW_STORE_PROOF_FILES   := rtl/cbca_pkg.sv rtl/cbca_clock_gate.sv rtl/cbca_sram_64x256.sv rtl/cbca_sram_256x128.sv \
                           views/fakeram7_64x256.sv views/fakeram_256x128.sv tb/clock_gate_cell.sv \
                           tests/formal/row_store_equiv.tcl

.PHONY: row-store-proof
row-store-proof:
	rm -rf $(ROW_STORE_PROOF_DIR) && mkdir -p $(ROW_STORE_PROOF_DIR)/changed $(ROW_STORE_PROOF_DIR)/wrong_copy
	set -o pipefail; git show $(ROW_STORE_RELEASE):rtl/cbca_row_store.sv \
	  | sed -e 's/^module cbca_row_store\b/module cbca_row_store_release/' > $(ROW_STORE_PROOF_DIR)/cbca_row_store_release.sv
	@[ $$(grep -c '^module cbca_row_store_release\b' $(ROW_STORE_PROOF_DIR)/cbca_row_store_release.sv) -eq 1 ] || \
	  { echo "row-store-proof: the release copy was not renamed"; exit 1; }
	for dir in changed wrong_copy; do \
	  cp $(ROW_STORE_PROOF_FILES) $(ROW_STORE_PROOF_DIR)/cbca_row_store_release.sv $(ROW_STORE_PROOF_DIR)/$$dir/ || exit 1; \
	done
	cp rtl/cbca_row_store.sv $(ROW_STORE_PROOF_DIR)/changed/
	sed -e 's/capture_macro_q <= data_macro_q\[lane\];/capture_macro_q <= data_macro_q[(i == 2) ? 1 - lane : lane];/' \
	  rtl/cbca_row_store.sv > $(ROW_STORE_PROOF_DIR)/wrong_copy/cbca_row_store.sv
	@if cmp -s rtl/cbca_row_store.sv $(ROW_STORE_PROOF_DIR)/wrong_copy/cbca_row_store.sv || \
	  [ $$(diff rtl/cbca_row_store.sv $(ROW_STORE_PROOF_DIR)/wrong_copy/cbca_row_store.sv | grep -c '^>') -ne 1 ]; then \
	  echo "row-store-proof: the wrong copy was not made as intended"; exit 1; fi
	@start=$$(date +%s); \
	for dir in changed wrong_copy; do \
	  (cd $(ROW_STORE_PROOF_DIR)/$$dir && timeout $(ROW_STORE_PROOF_SECONDS) yosys -q -l proof.log -c row_store_equiv.tcl > /dev/null 2>&1; \
	   echo $$? > status) & \
	done; \
	wait; \
	echo "row-store-proof: both proofs ended after $$(( $$(date +%s) - start )) s"; \
	changed=$(ROW_STORE_PROOF_DIR)/changed; wrong=$(ROW_STORE_PROOF_DIR)/wrong_copy; \
	if [ "$$(cat $$changed/status)" != 0 ] || ! grep -q "Equivalence successfully proven" $$changed/proof.log; then \
	  tail -20 $$changed/proof.log; echo; \
	  echo "row-store-proof: the row store was not proved equal to release 1.0 (status $$(cat $$changed/status))"; exit 1; \
	fi; \
	grep -E "Of those cells [0-9]+ are proven" $$changed/proof.log | tail -1; \
	if [ "$$(cat $$wrong/status)" != 1 ] || ! grep -Eq "^ERROR: Found [0-9]+ unproven" $$wrong/proof.log; then \
	  tail -20 $$wrong/proof.log; echo; \
	  echo "row-store-proof: the proof of the wrong copy did not fail as a proof (status $$(cat $$wrong/status))"; exit 1; \
	fi; \
	if ! grep -q 'Unproven .* \\lane_pixel_gold' $$wrong/proof.log; then \
	  echo "row-store-proof: the wrong copy failed, but not on the lane pixels"; exit 1; \
	fi; \
	grep -E "^ERROR: Found [0-9]+ unproven" $$wrong/proof.log; \
	grep 'Unproven .* \\lane_pixel_gold' $$wrong/proof.log | head -3; \
	echo "row-store-proof: the row store equals release 1.0 at its ports, and the wrong copy is seen to differ"

.PHONY: floorplan-check floorplan-check-bad xprop vt-mix floorplan-final vt-mix-final monitor-ir report-physical report-physical-bad monitor-report \
  scan-chains scan-chains-placed

floorplan-check: $(PLACED_TARGET)
	FLOORPLAN_ODB=$(FLOW_DIR)/$(PLACED_STAGE).odb FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) FLOORPLAN_CHAINS=1 \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a database with a turned macro and a moved monitor.
floorplan-check-bad: $(PLACED_TARGET)
	mkdir -p build/checks
	FLOORPLAN_ODB=$(FLOW_DIR)/$(PLACED_STAGE).odb FLOORPLAN_BAD_ODB=build/checks/bad_floorplan.odb \
	  openroad -exit -no_init tests/cases/bad_floorplan.tcl
	@if FLOORPLAN_ODB=build/checks/bad_floorplan.odb FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) FLOORPLAN_CHAINS=1 \
	  openroad -exit -no_init scripts/check_floorplan.tcl > build/checks/bad_floorplan.log; then \
	  cat build/checks/bad_floorplan.log; \
	  echo "floorplan-check-bad: the check passed a bad database"; exit 1; \
	fi
	@cat build/checks/bad_floorplan.log
	@for item in outline monitor macros signal_wires; do \
	  grep -q "^FAIL $$item " build/checks/bad_floorplan.log || \
	    { echo "floorplan-check-bad: item $$item did not fail"; exit 1; }; \
	done
	@echo "floorplan-check-bad: the check failed the bad database on each fault, as it must"

xprop:
	$(PYTHON) scripts/check_xprop.py --out build/checks/xprop

vt-mix: $(PLACED_TARGET)
	$(PYTHON) scripts/check_vt_mix.py $(FLOW_DIR)/$(PLACED_STAGE).odb

# The same checks on the final layout, without rebuilding it
floorplan-final:
	FLOORPLAN_ODB=$(FLOW_DIR)/6_final.odb FLOORPLAN_STAGE=final FLOORPLAN_CHAINS=1 \
	  openroad -exit -no_init scripts/check_floorplan.tcl

vt-mix-final:
	$(PYTHON) scripts/check_vt_mix.py $(FLOW_DIR)/6_final.odb --out build/checks/vt_mix_final

SCAN_NETLIST ?= $(FLOW_DIR)/6_final.odb

# Shift check of a netlist, then of a copy in which chains 0 and 15 trade one
# SI link, which the check must fail
define scan_check
	$(PYTHON) scripts/check_scan_chains.py $(1) --out $(2)
	$(PYTHON) tests/cases/bad_scan.py $(2)/netlist.v --out $(2)_bad/netlist.v
	@if $(PYTHON) scripts/check_scan_chains.py $(2)_bad/netlist.v --out $(2)_bad/check; then \
	  echo "scan check: the check passed a bad netlist"; exit 1; \
	elif ! grep -q "mixes clocks" $(2)_bad/check/scan_chains.rpt; then \
	  echo "scan check: the check failed, but not on the swapped link"; exit 1; \
	else \
	  echo "scan check: the check failed the bad netlist, as it must"; \
	fi
endef

scan-chains:
	$(call scan_check,$(SCAN_NETLIST),build/checks/scan_chains)

scan-chains-placed: $(PLACED_TARGET)
	$(call scan_check,$(FLOW_DIR)/$(PLACED_STAGE).odb,build/checks/scan_chains_placed)

monitor-ir:
	$(PYTHON) scripts/check_monitor_ir.py --ir $(SIGNOFF_OUT)/ir

# The third session counts the cells added after placement by kind, with
# their power at TT on the workload from the sign-off power check's table.
REPORT_STAGES  ?= 5_1_cts_lower 5_cts 6_1_grt 6_1_hold 6_2_route 6_3_eco
REPORT_POWER   ?= $(SIGNOFF_OUT)/power/instances.tsv
REPORT_FIGURES ?= $(SIGNOFF_OUT)/report.json
REPORT_CELLS   := REPORT_ODB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(FLOW_DIR)/6_final.spef REPORT_CORNER=tt \
                  REPORT_PLACED_ODB=$(FLOW_DIR)/4_place.odb REPORT_STAGES="$(REPORT_STAGES)"

report-physical:
	mkdir -p build/checks
	set -o pipefail; REPORT_ODB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(FLOW_DIR)/6_final.spef \
	  openroad -exit -no_init scripts/report_physical.tcl | tee build/checks/physical.rpt
	set -o pipefail; REPORT_ODB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(FLOW_DIR)/6_final.spef REPORT_CORNER=ff \
	  openroad -exit -no_init scripts/report_physical.tcl | tee build/checks/physical_ff.rpt
	set -o pipefail; $(REPORT_CELLS) REPORT_POWER=$(REPORT_POWER) REPORT_FIGURES=$(REPORT_FIGURES) \
	  openroad -exit -no_init -threads $(THREADS) scripts/report_physical.tcl | tee build/checks/physical_cells.rpt

# The added cells' report must stop on a missing placed database or power
# table, on a power figure that it cannot read in the table or in the run's
# figures, on a table without its power column and on an added cell without
# a row. Each damaged file is a copy of the real one, and each run must stop
# with the message of its own fault.
PHYSICAL_BAD_DIR := build/checks/physical_bad

report-physical-bad:
	rm -rf $(PHYSICAL_BAD_DIR) && mkdir -p $(PHYSICAL_BAD_DIR)
	@test -f $(REPORT_POWER) -a -f $(REPORT_FIGURES) || \
	  { echo "report-physical-bad: no power table $(REPORT_POWER) or figures $(REPORT_FIGURES) to damage"; exit 1; }
	awk -F '\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "total_w") column = i } \
	  NR == 2 { $$column = "n/a" } { print }' $(REPORT_POWER) > $(PHYSICAL_BAD_DIR)/figure.tsv
	sed -e '1s/\ttotal_w/\ttotal_mw/' $(REPORT_POWER) > $(PHYSICAL_BAD_DIR)/column.tsv
	awk -F '\t' '$$1 !~ /^hold[0-9]+$$/' $(REPORT_POWER) > $(PHYSICAL_BAD_DIR)/row.tsv
	sed -e 's/"power_mw": [-+0-9.eE]*,/"power_mw": null,/' $(REPORT_FIGURES) > $(PHYSICAL_BAD_DIR)/total.json
	@for fault in placed power figure column row total; do \
	  placed=$(FLOW_DIR)/4_place.odb; power=$(REPORT_POWER); figures=$(REPORT_FIGURES); \
	  case $$fault in \
	    placed) placed=$(PHYSICAL_BAD_DIR)/missing_4_place.odb; expect="no placed database at $$placed" ;; \
	    power)  power=$(PHYSICAL_BAD_DIR)/missing_instances.tsv; expect="no power file at $$power" ;; \
	    figure) power=$(PHYSICAL_BAD_DIR)/figure.tsv; expect="$$power line 2 cannot be read" ;; \
	    column) power=$(PHYSICAL_BAD_DIR)/column.tsv; expect="$$power has no column total_w" ;; \
	    row)    power=$(PHYSICAL_BAD_DIR)/row.tsv; expect="$$power has no row for the added cell hold" ;; \
	    total)  figures=$(PHYSICAL_BAD_DIR)/total.json; expect="$$figures gives no figure power_mw" ;; \
	  esac; \
	  if $(REPORT_CELLS) REPORT_PLACED_ODB=$$placed REPORT_POWER=$$power REPORT_FIGURES=$$figures \
	    openroad -exit -no_init -threads $(THREADS) scripts/report_physical.tcl > $(PHYSICAL_BAD_DIR)/$$fault.log 2>&1; then \
	    echo "report-physical-bad: the report passed with the $$fault fault"; exit 1; \
	  fi; \
	  grep "^REPORT FAIL: " $(PHYSICAL_BAD_DIR)/$$fault.log | grep -qF "$$expect" || \
	    { tail -3 $(PHYSICAL_BAD_DIR)/$$fault.log; echo "report-physical-bad: the report failed, but not on the $$fault fault"; exit 1; }; \
	  echo "$$fault: $$(grep '^REPORT FAIL: ' $(PHYSICAL_BAD_DIR)/$$fault.log | cut -c1-160)"; \
	done
	@echo "report-physical-bad: the report stopped on each fault with its message, as it must"

# Slack at the monitor's pins, one session for each mode and corner
monitor-report:
	mkdir -p build/checks
	rm -f build/checks/monitor.rpt
	set -o pipefail; for sdc in constraints/func.sdc constraints/shift.sdc; do for corner in ss ff; do \
	  MONITOR_ODB=$(FLOW_DIR)/6_final.odb MONITOR_SPEF=$(FLOW_DIR)/6_final.spef MONITOR_SDC=$$sdc MONITOR_CORNER=$$corner \
	    openroad -exit -no_init scripts/report_monitor.tcl > build/checks/monitor_$$corner.log 2>&1 \
	    || { tail -5 build/checks/monitor_$$corner.log; exit 1; }; \
	  grep -E "^(func|shift) " build/checks/monitor_$$corner.log >> build/checks/monitor.rpt; \
	done; done
	cat build/checks/monitor.rpt

# Hand-off views against the flat netlist and SPEF at each corner. VIEWS_DIR
# may name any copy of the views. The check never builds them, and it runs
# three sessions at a time on one thread each.
VIEWS_DIR       ?= $(FLOW_DIR)/views
VIEWS_CHECK_OUT ?= build/checks/views

.PHONY: views-check views-check-bad

views-check:
	mkdir -p $(VIEWS_CHECK_OUT)
	set -o pipefail; VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_OUT=$(VIEWS_CHECK_OUT) \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl | tee $(VIEWS_CHECK_OUT)/check.log

# The check must fail on a copy that lacks the LEF pin psel, has the TT
# clock-to-output delay of disp_valid tripled, that of scan_out[15] tripled
# in the SS shift-mode model and no arc on scan_in[3] in the FF shift-mode
# model, and must name each fault.
views-check-bad:
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --out $(VIEWS_CHECK_OUT)_bad

# ------------------------------------------------------------------------------
# Test command
# ------------------------------------------------------------------------------

.PHONY: check

check: model-test cases-check function xprop $(PLACED_TARGET) early floorplan-check floorplan-check-bad vt-mix scan-chains-placed
	@echo "check: all targets passed"
