SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk

CONFIG := signoff/hornsea_ubr.toml
SIGNOFF_CORES := 8
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: test model check-model synth equivalence early ci signoff own-checks FORCE

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and the text of its command. It is rewritten only when that
# text changes, so a stage reruns when the content of an input changes and never for a new date alone.
# $(1) input files, $(2) command text
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# BENCH
test:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/test

model:
	python3 model/gen_cases.py

# The committed cases must be what the model generates now.
check-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --out build/model/cases
	diff -r tests/cases build/model/cases

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_INPUTS := design.json $(SOURCES) constraints/func.sdc tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(SOURCES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(call synth_command,$(SYNTH_DIR)/sources.txt,constraints/func.sdc,$(SYNTH_DIR)))

$(SYNTH_DIR)/hornsea_ubr.v: $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(SOURCES) > $(SYNTH_DIR)/sources.txt
	$(call synth_command,$(SYNTH_DIR)/sources.txt,constraints/func.sdc,$(SYNTH_DIR))

synth: $(SYNTH_DIR)/hornsea_ubr.v

# EQUIVALENCE
# The RTL is proved against the synthesized netlist, and that against the placed one, the last that the flow
# writes. EQ_NETLIST=build/synth/hornsea_ubr.v proves the synthesized netlist alone.
EQ_NETLIST ?= build/pnr/2_place.v
EQ_DIR := build/equivalence
EQ_INPUTS := design.json $(SOURCES) $(SYNTH_DIR)/hornsea_ubr.v $(EQ_NETLIST) tools/equivalence_job.py
EQ_COMMAND = $(call equivalence_command,$(EQ_NETLIST),$(SYNTH_DIR)/hornsea_ubr.v,$(SYNTH_DIR)/stages,$(EQ_DIR)/proof)

$(EQ_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(EQ_INPUTS),$(EQUIVALENCE_VERSION) $(EQ_COMMAND))

$(EQ_DIR)/equivalent: $(EQ_DIR)/inputs.sha256 $(SYNTH_DIR)/hornsea_ubr.v
	rm -f $@
	$(EQ_COMMAND)
	cp $(EQ_DIR)/inputs.sha256 $@

equivalence: $(EQ_DIR)/equivalent

# CONSTRAINTS BEFORE ROUTING
early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early build/pnr/2_place.def --out build/signoff/early

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) test
	$(MAKE) check-model
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	python3 scripts/test_check_floorplan.py
	python3 scripts/test_bond_diagram.py
	$(MAKE) equivalence
	$(MAKE) early

# NETLIST CHECKS
# Scan shift through every chain, one capture into the macros' read registers and the registers behind
# clock gates, and known control outputs after reset, on the final netlist unless NETLIST names another.
NETLIST ?= build/pnr/6_final.v
NETLIST_CHECK_DIR ?= build/own
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: scan-check scan-map reset-check

scan-check:
	@test -f $(NETLIST) || { echo "scan-check: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(NETLIST_CHECK_DIR)/scan
	python3 scripts/scan_chains.py --netlist $(NETLIST) --settings $(PNR_SETTINGS) --models $(CELL_MODELS) \
	  --out $(NETLIST_CHECK_DIR)/scan
	printf '%s\n' $(CELL_MODELS) $(NETLIST) $(NETLIST_CHECK_DIR)/scan/gate_probes.sv tests/netlist/scan_shift_tb.sv \
	  > $(NETLIST_CHECK_DIR)/scan/files.f
	$(call netlist_sim_command,$(NETLIST_CHECK_DIR)/scan/files.f,scan_shift_tb,-f $(NETLIST_CHECK_DIR)/scan/chains.f) \
	  > $(NETLIST_CHECK_DIR)/scan/simulation.log 2>&1 || { tail -n 30 $(NETLIST_CHECK_DIR)/scan/simulation.log; exit 1; }
	grep '^scan shift passed' $(NETLIST_CHECK_DIR)/scan/simulation.log
	grep '^scan capture passed' $(NETLIST_CHECK_DIR)/scan/simulation.log
	grep '^scan gated capture passed' $(NETLIST_CHECK_DIR)/scan/simulation.log

# The chain table of the Interface specification. It fails, and leaves the table as it was, on a netlist
# whose chains do not trace.
scan-map:
	@test -f $(NETLIST) || { echo "scan-map: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(NETLIST_CHECK_DIR)/scan_map
	python3 scripts/scan_chains.py --netlist $(NETLIST) --settings $(PNR_SETTINGS) --models $(CELL_MODELS) \
	  --out $(NETLIST_CHECK_DIR)/scan_map --rst doc/scan_chains.rst

reset-check:
	@test -f $(NETLIST) || { echo "reset-check: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(NETLIST_CHECK_DIR)/reset
	printf '%s\n' $(CELL_MODELS) $(NETLIST) tests/netlist/reset_tb.sv > $(NETLIST_CHECK_DIR)/reset/files.f
	$(call netlist_sim_command,$(NETLIST_CHECK_DIR)/reset/files.f,reset_tb,) \
	  > $(NETLIST_CHECK_DIR)/reset/simulation.log 2>&1 || { tail -n 30 $(NETLIST_CHECK_DIR)/reset/simulation.log; exit 1; }
	grep '^reset check passed' $(NETLIST_CHECK_DIR)/reset/simulation.log

# BENCH PROBES
# Sign-off keeps the bench at the pins. This build binds tb/hornsea_ubr_probes.sv into it and prints what
# the pins cannot show: the write cycles that soft reset meets, the keep decisions, the buffer fills and the
# write-backs requested just after a seed read of their profile.
PROBE_DIR := build/probes
PROBE_RUNS := workload bist keep profiles

.PHONY: bench-probes

bench-probes:
	mkdir -p $(PROBE_DIR)
	printf '%s\n' $(CELL_MODELS) $(SOURCES) tb/hornsea_ubr_tb.sv tb/hornsea_ubr_probes.sv > $(PROBE_DIR)/files.f
	status=0; \
	for run in $(PROBE_RUNS); do \
	  $(call bench_sim_command,$(PROBE_DIR)/files.f,hornsea_ubr_tb,+test=$$run) > $(PROBE_DIR)/$$run.log 2>&1 || status=1; \
	  grep -E '^(PROBE|FIGURE|BENCH)' $(PROBE_DIR)/$$run.log; \
	  grep -q '^BENCH PASS' $(PROBE_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# FAULT BENCH
# The runs of tb/hornsea_ubr_faults_tb.sv in the simulator, two at a time. Every run goes ahead when
# another fails, and the target then fails.
FAULT_DIR := build/faults
FAULT_JOBS := 2
FAULT_RUNS := spi_reset bist_inflight bist_wrap bist_enable fifo_cut close_frames aligned bist_last_read soft_reset_ahead

.PHONY: fault-bench

fault-bench: BENCH_SIM_BUILD_THREADS := 1
fault-bench:
	mkdir -p $(FAULT_DIR)
	printf '%s\n' $(CELL_MODELS) $(SOURCES) tb/hornsea_ubr_faults_tb.sv > $(FAULT_DIR)/files.f
	status=0; \
	printf '%s\n' $(FAULT_RUNS) | xargs -P $(FAULT_JOBS) -I RUN sh -c \
	  '$(call bench_sim_command,$(FAULT_DIR)/files.f,hornsea_ubr_faults_tb,+test=RUN) > $(FAULT_DIR)/RUN.log 2>&1' \
	  || true; \
	for run in $(FAULT_RUNS); do \
	  grep -E 'BENCH (ERROR|PASS|FAIL)' $(FAULT_DIR)/$$run.log | sed "s/^/$$run: /"; \
	  test "$$(tail -n 1 $(FAULT_DIR)/$$run.log)" = "BENCH PASS" || status=1; \
	done; \
	exit $$status

# MEMORY PATHS
# Setup slack of every functional path into or out of a macro, at the slow corner on the parasitics
# that sign-off extracted, in func and bist.
MEMORY_MARGIN := 0.5
MEMORY_DEF ?= build/pnr/6_final.def
MEMORY_SPEF ?= build/signoff/full/parasitics/slow_1p08V_125C.spef
MEMORY_OUT ?= build/memory

.PHONY: memory-check

memory-check:
	@test -f $(MEMORY_SPEF) || { echo "memory-check: no parasitics $(MEMORY_SPEF)"; exit 1; }
	mkdir -p $(MEMORY_OUT)
	for mode in func bist; do \
	  MODE=$$mode MARGIN=$(MEMORY_MARGIN) DEF=$(MEMORY_DEF) SPEF=$(MEMORY_SPEF) SDC=constraints/$$mode.sdc \
	    $(PNR) scripts/memory_paths.tcl > $(MEMORY_OUT)/$$mode.log 2>&1 || { grep FAIL $(MEMORY_OUT)/$$mode.log; exit 1; }; \
	  tail -n 1 $(MEMORY_OUT)/$$mode.log; \
	done

# SOFT RESET ASSERTION
# Setup and hold of the paths from the soft-reset register through the clear arcs of the data-path
# registers into the registers that soft reset keeps, at the slow and the fast corner on the
# parasitics that sign-off extracted.
SOFT_RESET_NETLIST ?= build/pnr/6_final.v
SOFT_RESET_PARASITICS ?= build/signoff/full/parasitics
SOFT_RESET_OUT ?= build/soft_reset

.PHONY: soft-reset-check

soft-reset-check:
	mkdir -p $(SOFT_RESET_OUT)
	status=0; \
	for corner in slow fast; do \
	  spef=$$(ls $(SOFT_RESET_PARASITICS)/$${corner}_*.spef 2>/dev/null | head -n 1); \
	  if [ -z "$$spef" ]; then echo "soft-reset-check: no $$corner parasitics in $(SOFT_RESET_PARASITICS)"; status=1; continue; fi; \
	  CORNER=$$corner NETLIST=$(SOFT_RESET_NETLIST) SPEF=$$spef SDC=constraints/func.sdc \
	    $(TIMER) scripts/soft_reset_paths.tcl > $(SOFT_RESET_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|soft reset)' $(SOFT_RESET_OUT)/$$corner.log || { tail -n 5 $(SOFT_RESET_OUT)/$$corner.log; status=1; }; \
	done; \
	exit $$status

# AREA AND POWER
# Standard-cell area of the final netlist and sign-off's power, by unit and by structure. The totals must
# meet sign-off's cell area and power within 0.1%.
AREA_LIBERTY := $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_MODELS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SIGNOFF_DIR := build/signoff/full

.PHONY: area-power

area-power:
	@test -f $(SIGNOFF_DIR)/power/instances.tsv || { echo "area-power: no sign-off power in $(SIGNOFF_DIR)"; exit 1; }
	mkdir -p $(NETLIST_CHECK_DIR)
	python3 scripts/area_power.py --netlist build/pnr/6_final.v --liberty $(AREA_LIBERTY) \
	  --power $(SIGNOFF_DIR)/power/instances.tsv --report $(SIGNOFF_DIR)/report.json \
	  --title "Area and power of the final layout" > $(NETLIST_CHECK_DIR)/area_power.rst.new \
	  || { rm -f $(NETLIST_CHECK_DIR)/area_power.rst.new; exit 1; }
	mv $(NETLIST_CHECK_DIR)/area_power.rst.new $(NETLIST_CHECK_DIR)/area_power.rst

# PAD LIST AND BOND DIAGRAM
# Both are taken from the pad ring of the final layout unless PAD_DEF names another DEF. The
# bond diagram's limits can be tightened with BOND_LIMITS, e.g. --max-angle 40.
PAD_DEF ?= build/pnr/6_final.def
BOND_LIMITS ?=

.PHONY: pad-list bond-diagram

pad-list:
	python3 scripts/pad_list.py --def $(PAD_DEF) --netlist $(NETLIST) --settings $(PNR_SETTINGS) \
	  --notes doc/integration.rst --out doc/pad_list.rst

bond-diagram:
	python3 scripts/bond_diagram.py --def $(PAD_DEF) --netlist $(NETLIST) --settings $(PNR_SETTINGS) \
	  --notes doc/integration.rst $(BOND_LIMITS) --png doc/bond_diagram.png --table doc/bond_wires.rst

# OWN CHECKS OF A FINISHED LAYOUT
# Scan shift and capture, the reset run, memory-path margin, the soft-reset assertion, the floorplan and spare rules, the
# views' read-back, and the generated pad list, bond diagram and scan chain table, which must equal
# the committed documents. LAYOUT names the layout folder, CHECKED_SIGNOFF the sign-off run whose
# parasitics and GDS it shares and CHECKED_VIEWS its views. The own checks all run even when one
# fails, and the target then fails.
LAYOUT ?= $(PNR_DIR)
CHECKED_SIGNOFF ?= build/signoff/full
OWN_DIR ?= build/own
GENERATED_DOCS := doc/pad_list.rst doc/bond_wires.rst doc/bond_diagram.png doc/scan_chains.rst

own-checks:
	status=0; \
	$(MAKE) scan-check NETLIST=$(LAYOUT)/6_final.v NETLIST_CHECK_DIR=$(OWN_DIR) || status=1; \
	$(MAKE) reset-check NETLIST=$(LAYOUT)/6_final.v NETLIST_CHECK_DIR=$(OWN_DIR) || status=1; \
	$(MAKE) memory-check MEMORY_DEF=$(LAYOUT)/6_final.def MEMORY_SPEF=$(CHECKED_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  MEMORY_OUT=$(OWN_DIR)/memory || status=1; \
	$(MAKE) soft-reset-check SOFT_RESET_NETLIST=$(LAYOUT)/6_final.v SOFT_RESET_PARASITICS=$(CHECKED_SIGNOFF)/parasitics \
	  SOFT_RESET_OUT=$(OWN_DIR)/soft_reset || status=1; \
	python3 scripts/check_floorplan.py --final --def $(LAYOUT)/6_final.def --settings flow/settings.tcl \
	  || status=1; \
	$(MAKE) views-check CHECKED_VIEWS=$(CHECKED_VIEWS) VIEW_CHECK_DIR=$(OWN_DIR)/views_check \
	  VIEW_FLOW_GDS=$(LAYOUT)/6_final.gds VIEW_SIGNOFF_REPORT=$(CHECKED_SIGNOFF)/report.json || status=1; \
	$(MAKE) pad-list bond-diagram scan-map PAD_DEF=$(LAYOUT)/6_final.def NETLIST=$(LAYOUT)/6_final.v \
	  NETLIST_CHECK_DIR=$(OWN_DIR) || status=1; \
	git diff --stat --exit-code -- $(GENERATED_DOCS) || { echo "generated documents differ from $(LAYOUT)"; status=1; }; \
	exit $$status

# SIGN-OFF
# The sign-off command on the finished layout, then the own checks. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: views finish
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

FORCE:

# SPEED GRADE
# The bench runs of design.json on the RTL at the 122.88 MHz grade's core period, and the bist run on the
# final netlist unless NETLIST names another. Every run goes ahead when another fails, and the target then
# fails. The probe module raises an error when fewer than four E5 pairs fall in their window, and at the
# shorter period they can leave it. The profiles run therefore goes twice: plain for the bench verdict, and
# with the probes bound for the pair count, which is printed and not judged.
GRADE_PERIOD ?= 8.138
GRADE_DIR ?= build/grade
GRADE_JOBS := 3
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GRADE_RUNS := $(shell python3 -c 'import json; \
	print(" ".join(a.removeprefix("+test=") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# longest run first
GRADE_STATUS := $(GRADE_DIR)/netlist/bist.status $(GRADE_DIR)/probes/profiles.status \
	$(GRADE_RUNS:%=$(GRADE_DIR)/rtl/%.status)

.PHONY: grade-bench

grade-bench:
	rm -rf $(GRADE_DIR)/rtl $(GRADE_DIR)/probes $(GRADE_DIR)/netlist
	mkdir -p $(GRADE_DIR)/rtl $(GRADE_DIR)/probes $(GRADE_DIR)/netlist
	printf '%s\n' $(CELL_MODELS) $(SOURCES) $(BENCH_FILES) > $(GRADE_DIR)/rtl.f
	printf '%s\n' $(CELL_MODELS) $(SOURCES) $(BENCH_FILES) tb/hornsea_ubr_probes.sv > $(GRADE_DIR)/probes.f
	printf '%s\n' $(CELL_MODELS) $(NETLIST) $(BENCH_FILES) > $(GRADE_DIR)/netlist.f
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(GRADE_JOBS) $(GRADE_STATUS) || status=1; \
	python3 scripts/grade_bench.py --dir $(GRADE_DIR) --period $(GRADE_PERIOD) --rtl $(GRADE_RUNS) || status=1; \
	echo "grade-bench took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A status file holds the simulator's exit status and the run's time in milliseconds.
$(GRADE_DIR)/rtl/%.status:
	start=$$(date +%s%N); status=0; \
	$(call bench_sim_command,$(GRADE_DIR)/rtl.f,$(BENCH_TOP),+test=$* +period_ns=$(GRADE_PERIOD)) \
	  > $(@D)/$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $@

$(GRADE_DIR)/probes/%.status:
	start=$$(date +%s%N); status=0; \
	$(call bench_sim_command,$(GRADE_DIR)/probes.f,$(BENCH_TOP),+test=$* +period_ns=$(GRADE_PERIOD)) \
	  > $(@D)/$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $@

$(GRADE_DIR)/netlist/%.status:
	@test -f $(NETLIST) || { echo "grade-bench: no netlist $(NETLIST)"; exit 1; }
	start=$$(date +%s%N); status=0; \
	$(call netlist_sim_command,$(GRADE_DIR)/netlist.f,$(BENCH_TOP),+test=$* +period_ns=$(GRADE_PERIOD)) \
	  > $(@D)/$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $@
