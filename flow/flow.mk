PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/hornsea_ubr.v
PNR_SETTINGS := flow/settings.tcl
PNR_MODES := func shift bist
PICTURE_RESOLUTION ?= 3
FINAL_PICTURE_RESOLUTION ?= 6

.PHONY: floorplan place congestion check-floorplan picture cts route eco finish views views-check spares-picture FORCE
.PRECIOUS: $(PNR_DIR)/2_place_%.sha256 $(PNR_DIR)/3_cts_%.sha256 $(PNR_DIR)/5_route_%.sha256 $(PNR_DIR)/6_final_%.sha256

# CONTENT STAMPS
# A stage's stamp holds the sha256 of its inputs and its command line, and is rewritten only when
# they change, so a stage reruns for new content and never for a new date alone.
# $(1) input files, $(2) command text
define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(1) stage name, $(2) script
define pnr_run
	NETLIST=$(PNR_NETLIST) PNR_RESULTS=$(PNR_DIR) $(PNR) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }
endef

# FLOORPLAN
$(PNR_DIR)/1_1_floorplan.sha256: $(PNR_NETLIST) FORCE
	$(call pnr_stamp,$(PNR_NETLIST) $(PNR_SETTINGS) flow/floorplan.tcl,$(PNR) flow/floorplan.tcl)

$(PNR_DIR)/1_1_floorplan.odb: $(PNR_DIR)/1_1_floorplan.sha256
	$(call pnr_run,1_1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/1_2_scan.sha256: $(PNR_DIR)/1_1_floorplan.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/1_1_floorplan.odb $(PNR_SETTINGS) flow/scan_swap.tcl,$(PNR) flow/scan_swap.tcl)

$(PNR_DIR)/1_2_scan.odb: $(PNR_DIR)/1_2_scan.sha256
	$(call pnr_run,1_2_scan,flow/scan_swap.tcl)

$(PNR_DIR)/1_3_pdn.sha256: $(PNR_DIR)/1_2_scan.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/1_2_scan.odb $(PNR_SETTINGS) flow/pdn.tcl,$(PNR) flow/pdn.tcl)

$(PNR_DIR)/1_3_pdn.odb: $(PNR_DIR)/1_3_pdn.sha256
	$(call pnr_run,1_3_pdn,flow/pdn.tcl)

floorplan: $(PNR_DIR)/1_3_pdn.odb

# PLACEMENT
$(PNR_DIR)/2_place.sha256: $(PNR_DIR)/1_3_pdn.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/1_3_pdn.odb $(PNR_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/memory_margin.tcl constraints/func.sdc,$(PNR) flow/place.tcl)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.sha256
	$(call pnr_run,2_place,flow/place.tcl)

$(PNR_DIR)/2_place_%.sha256: $(PNR_DIR)/2_place.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/2_place.odb $(PNR_SETTINGS) flow/report.tcl $(wildcard constraints/*.sdc),MODE=$* $(PNR) flow/report.tcl)

$(PNR_DIR)/2_place_%.slack: $(PNR_DIR)/2_place_%.sha256
	MODE=$* $(call pnr_run,2_place_$*,flow/report.tcl)
	@cat $@

$(PNR_DIR)/2_place_congestion.sha256: $(PNR_DIR)/2_place.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/2_place.odb $(PNR_SETTINGS) flow/congestion.tcl,$(PNR) flow/congestion.tcl)

$(PNR_DIR)/2_place_congestion.rpt: $(PNR_DIR)/2_place_congestion.sha256
	$(call pnr_run,2_place_congestion,flow/congestion.tcl)
	@grep -A9 'Final congestion report' $(PNR_DIR)/2_place_congestion.log

congestion: $(PNR_DIR)/2_place_congestion.rpt

# The worst path of each pair of units, start and end, below PATHS_SLACK_MAX at a stage.
PATHS_STAGE ?= 2_place
PATHS_SLACK_MAX ?= 1.0

.PHONY: paths-by-unit

paths-by-unit:
	STAGE=$(PATHS_STAGE) SLACK_MAX=$(PATHS_SLACK_MAX) $(PNR) flow/paths_by_unit.tcl \
	  > $(PNR_DIR)/$(PATHS_STAGE)_paths_by_unit.log 2>&1 || { tail -n 20 $(PNR_DIR)/$(PATHS_STAGE)_paths_by_unit.log; exit 1; }
	cat $(PNR_DIR)/$(PATHS_STAGE)_paths_by_unit.txt

place: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/2_place_$(mode).slack) congestion

# CLOCK TREE
# CTS_ARGS carries tree options that only the router's own tree builder knows; the tool settings
# give them.
PNR_TIMING_INPUTS := $(PNR_SETTINGS) flow/scenes.tcl flow/pad_nets.tcl flow/rc_corners.tcl $(wildcard constraints/*.sdc)

$(PNR_DIR)/3_cts.sha256: $(PNR_DIR)/2_place.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/2_place.odb $(PNR_TIMING_INPUTS) flow/capacity.tcl flow/read_paths.tcl flow/memory_margin.tcl flow/cts.tcl,CTS_ARGS=$(CTS_ARGS) $(PNR) flow/cts.tcl)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.sha256
	CTS_ARGS="$(CTS_ARGS)" $(call pnr_run,3_cts,flow/cts.tcl)

$(PNR_DIR)/3_cts_%.sha256: $(PNR_DIR)/3_cts.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/3_cts.odb $(PNR_TIMING_INPUTS) flow/timing.tcl,MODE=$* STAGE=3_cts $(PNR) flow/timing.tcl)

$(PNR_DIR)/3_cts_%.slack: $(PNR_DIR)/3_cts_%.sha256
	MODE=$* STAGE=3_cts $(call pnr_run,3_cts_$*,flow/timing.tcl)
	@head -n 1 $@

cts: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/3_cts_$(mode).slack)

# ROUTING
$(PNR_DIR)/5_route.sha256: $(PNR_DIR)/3_cts.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/3_cts.odb $(PNR_TIMING_INPUTS) flow/capacity.tcl flow/read_paths.tcl flow/memory_margin.tcl flow/route.tcl,$(PNR) flow/route.tcl)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sha256
	$(call pnr_run,5_route,flow/route.tcl)
	@grep -A9 'Final congestion report' $(PNR_DIR)/5_route.log

$(PNR_DIR)/5_route_%.sha256: $(PNR_DIR)/5_route.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/5_route.odb $(PNR_TIMING_INPUTS) flow/timing.tcl,MODE=$* STAGE=5_route $(PNR) flow/timing.tcl)

$(PNR_DIR)/5_route_%.slack: $(PNR_DIR)/5_route_%.sha256
	MODE=$* STAGE=5_route $(call pnr_run,5_route_$*,flow/timing.tcl)
	@head -n 1 $@

route: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/5_route_$(mode).slack)

# ECO
# Buffers the nets that the routed layout leaves near their slew limit, on the routed database.
$(PNR_DIR)/5_3_eco.sha256: $(PNR_DIR)/5_route.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/5_route.odb $(PNR_TIMING_INPUTS) flow/capacity.tcl flow/eco.tcl,$(PNR) flow/eco.tcl)

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_3_eco.sha256
	$(call pnr_run,5_3_eco,flow/eco.tcl)
	@cat $(PNR_DIR)/5_3_eco.rpt

eco: $(PNR_DIR)/5_3_eco.odb

# FINISH
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
gds_command = klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=$(1)/6_final.def -rd gds_file=$(1)/6_final.gds -rd top=hornsea_ubr

# $(1) layout folder
define finish_rules
$(1)/6_final.sha256: $(1)/5_3_eco.odb FORCE
	$$(call pnr_stamp,$(1)/5_3_eco.odb $(PNR_SETTINGS) flow/pad_nets.tcl flow/finish.tcl,$(PNR) flow/finish.tcl)

$(1)/6_final.odb: $(1)/6_final.sha256
	PNR_RESULTS=$(1) $(PNR) flow/finish.tcl > $(1)/6_final.log 2>&1 || { tail -n 40 $(1)/6_final.log; exit 1; }

# The seal ring comes from the kit's cell library, which KLayout loads with the technology.
$(1)/6_final_gds.sha256: $(1)/6_final.odb FORCE
	$$(call pnr_stamp,$(1)/6_final.def flow/gds.py,$(call gds_command,$(1)))

$(1)/6_final.gds: $(1)/6_final_gds.sha256
	KLAYOUT_PATH=$(KLAYOUT_TECH) $(call gds_command,$(1)) > $(1)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(1)/6_final_gds.log; exit 1; }
	@grep '^fill' $(1)/6_final_gds.log

$(1)/6_final_picture.sha256: $(1)/6_final.odb FORCE
	$$(call pnr_stamp,$(1)/6_final.def $(PNR_SETTINGS) flow/picture.tcl,openroad flow/picture.tcl $(FINAL_PICTURE_RESOLUTION))

$(1)/6_final.png: $(1)/6_final_picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/6_final.def PICTURE_PNG=$$@ \
	  PICTURE_RESOLUTION=$(FINAL_PICTURE_RESOLUTION) openroad -exit -no_init -threads 4 flow/picture.tcl \
	  > $(1)/6_final_picture.log 2>&1 || { tail -n 20 $(1)/6_final_picture.log; exit 1; }

# The final layout is timed on the parasitics that sign-off's extractor gives, in every mode.
$(1)/6_final_rcx.sha256: $(1)/6_final.odb FORCE
	$$(call pnr_stamp,$(1)/6_final.def $(PNR_SETTINGS) flow/pad_nets.tcl flow/extract.tcl,openroad flow/extract.tcl)

$(1)/6_final_rcx.spef: $(1)/6_final_rcx.sha256
	PNR_RESULTS=$(1) openroad -exit -no_init -threads 1 flow/extract.tcl > $(1)/6_final_rcx.log 2>&1 \
	  || { tail -n 20 $(1)/6_final_rcx.log; exit 1; }

$(1)/6_final_%.sha256: $(1)/6_final_rcx.spef FORCE
	$$(call pnr_stamp,$(1)/6_final.odb $(1)/6_final_rcx.spef $(PNR_TIMING_INPUTS) flow/timing.tcl,MODE=$$* STAGE=6_final $(PNR) flow/timing.tcl)

$(1)/6_final_%.slack: $(1)/6_final_%.sha256
	MODE=$$* STAGE=6_final SPEF=$(1)/6_final_rcx.spef PNR_RESULTS=$(1) $(PNR) flow/timing.tcl > $(1)/6_final_$$*.log 2>&1 \
	  || { tail -n 40 $(1)/6_final_$$*.log; exit 1; }
	@head -n 1 $$@
endef

$(eval $(call finish_rules,$(PNR_DIR)))

finish: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.png $(foreach mode,$(PNR_MODES),$(PNR_DIR)/6_final_$(mode).slack)

# CHECKS
check-floorplan: $(PNR_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/2_place.def --settings $(PNR_SETTINGS)

# PICTURE
$(PNR_DIR)/2_place_picture.sha256: $(PNR_DIR)/2_place.odb FORCE
	$(call pnr_stamp,$(PNR_DIR)/2_place.def $(PNR_SETTINGS) flow/picture.tcl,openroad flow/picture.tcl $(PICTURE_RESOLUTION))

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place_picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -exit -no_init -threads 4 flow/picture.tcl \
	  > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

picture: $(PNR_DIR)/2_place.png

# SPARE CELLS
# A picture of the base layout's spare clusters, each marked by a square, over its macros and pads.
SPARES_PICTURE := doc/spare_clusters.png

spares-picture: $(PNR_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(SPARES_PICTURE) \
	  PICTURE_RESOLUTION=$(FINAL_PICTURE_RESOLUTION) openroad -exit -no_init -threads 4 flow/spares_picture.tcl \
	  > $(PNR_DIR)/spares_picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/spares_picture.log; exit 1; }

# HAND-OFF VIEWS
# GDS, netlist, parasitics and constraints as built, with an abstract LEF and a timing view for each
# corner, each written in a session of its own.
VIEW_DIR := build/views

# $(1) view folder, $(2) layout folder
define view_rules
$(1)/hornsea_ubr_%.lib: $(2)/6_final.odb flow/views.tcl flow/rc_corners.tcl
	@mkdir -p $(1)
	VIEW_CORNER=$$* VIEW_DIR=$(1) PNR_RESULTS=$(2) $(PNR) flow/views.tcl > $(1)/views_$$*.log 2>&1 \
	  || { tail -n 20 $(1)/views_$$*.log; exit 1; }

$(1)/views.done: $(1)/hornsea_ubr_slow.lib $(1)/hornsea_ubr_fast.lib $(2)/6_final.gds
	cp $(2)/6_final.gds $(1)/hornsea_ubr.gds
	cp $(2)/6_final.v $(1)/hornsea_ubr.v
	cp $(2)/6_final.spef $(1)/hornsea_ubr.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/bist.sdc $(1)/
	touch $$@
endef

$(eval $(call view_rules,$(VIEW_DIR),$(PNR_DIR)))

views: $(VIEW_DIR)/views.done

# READ-BACK OF THE VIEWS
# Each view is read once as a consumer would read it: the abstract and the netlist by the router, the
# timing views by the timer against the port budgets of the Interface specification, the netlist with
# its parasitics and each mode's constraints by the timer, and the GDS by KLayout. The GDS must also be,
# byte for byte, the flow's GDS and the GDS that sign-off read.
CHECKED_VIEWS ?= $(VIEW_DIR)
VIEW_CHECK_DIR ?= build/views_check
VIEW_FLOW_GDS ?= $(PNR_DIR)/6_final.gds
VIEW_SIGNOFF_REPORT ?= build/signoff/full/report.json
VIEW_FILES := hornsea_ubr.gds hornsea_ubr.lef hornsea_ubr.v hornsea_ubr.spef hornsea_ubr_slow.lib hornsea_ubr_fast.lib \
	func.sdc shift.sdc bist.sdc

# $(1) log name, $(2) command
define view_read
	$(2) > $(VIEW_CHECK_DIR)/$(1).log 2>&1 || { tail -n 20 $(VIEW_CHECK_DIR)/$(1).log; exit 1; }
	grep '^views:' $(VIEW_CHECK_DIR)/$(1).log
endef

views-check:
	for file in $(VIEW_FILES); do test -f $(CHECKED_VIEWS)/$$file || { echo "views-check: no $(CHECKED_VIEWS)/$$file"; exit 1; }; done
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	$(call view_read,abstract,VIEW_DIR=$(CHECKED_VIEWS) VIEW_READ=abstract $(PNR) flow/views_read.tcl)
	$(call view_read,netlist,VIEW_DIR=$(CHECKED_VIEWS) VIEW_READ=netlist $(PNR) flow/views_read.tcl)
	$(call view_read,timing_slow,VIEW_DIR=$(CHECKED_VIEWS) VIEW_CORNER=slow VIEW_REPORT=$(VIEW_CHECK_DIR)/timing_slow.rpt $(TIMER) flow/views_timing.tcl)
	$(call view_read,timing_fast,VIEW_DIR=$(CHECKED_VIEWS) VIEW_CORNER=fast VIEW_REPORT=$(VIEW_CHECK_DIR)/timing_fast.rpt $(TIMER) flow/views_timing.tcl)
	$(call view_read,flat_func,VIEW_DIR=$(CHECKED_VIEWS) VIEW_MODE=func $(TIMER) flow/views_flat.tcl)
	$(call view_read,flat_shift,VIEW_DIR=$(CHECKED_VIEWS) VIEW_MODE=shift $(TIMER) flow/views_flat.tcl)
	$(call view_read,flat_bist,VIEW_DIR=$(CHECKED_VIEWS) VIEW_MODE=bist $(TIMER) flow/views_flat.tcl)
	$(call view_read,gds,klayout -zz -r flow/views_gds.py -rd gds=$(CHECKED_VIEWS)/hornsea_ubr.gds -rd lef=$(CHECKED_VIEWS)/hornsea_ubr.lef -rd top=hornsea_ubr)
	python3 flow/views_gds_match.py --gds $(CHECKED_VIEWS)/hornsea_ubr.gds --flow-gds $(VIEW_FLOW_GDS) \
	  --signoff-report $(VIEW_SIGNOFF_REPORT) --signoff-name $(VIEW_FLOW_GDS) | tee $(VIEW_CHECK_DIR)/gds_match.log
