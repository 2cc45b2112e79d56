# Clock tree, routing and hand-off

ROUTE_RUN := timeout 7200 openroad -exit -no_init -threads 4
ROUTE_TCL := flow/setup.tcl flow/corners.tcl
CONSTRAINTS := constraints/grade.sdc constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SIGNOFF_OUT := build/signoff/$(GRADE)

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: clock route detail-route eco final gds views release-views signoff picture

clock: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_1_grt.odb
detail-route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_2_eco.odb
final gds: $(FLOW_BUILD)/6_final.gds
views: $(FLOW_BUILD)/views/ajloun_hdr_FF.lib

# Run one stage and show its summary lines
# $(1) script, $(2) log name, $(3) summary prefix
define route_stage
	@echo "flow: $(2)"
	@$(ROUTE_RUN) $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
	@grep -h '^$(3):' $(FLOW_BUILD)/logs/$(2).log
endef

# Clock tree
$(FLOW_BUILD)/clock.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	$(call input_stamp,,$< $(CONSTRAINTS) $(ROUTE_TCL) flow/clock.tcl flow/chains.tcl)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/clock.stamp
	$(call route_stage,flow/clock.tcl,4_cts,clock)

# Global route
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call input_stamp,,$< $(CONSTRAINTS) $(ROUTE_TCL) flow/route.tcl)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/route.stamp
	$(call route_stage,flow/route.tcl,5_1_grt,route)

# Detailed route, on 12 threads
$(FLOW_BUILD)/detail_route.stamp: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call input_stamp,,$< $(CONSTRAINTS) $(ROUTE_TCL) flow/detail_route.tcl)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/detail_route.stamp
	$(call route_stage,flow/detail_route.tcl,5_2_route,detail_route)

# Timing ECO
# The routed database is extracted in a session of its own, repaired, extracted again and timed.
ECO_TCL := flow/rc.tcl flow/extract.tcl flow/eco.tcl flow/timing.tcl
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/5_route.odb FORCE
	$(call input_stamp,ECO=$(ECO),$< $(CONSTRAINTS) $(ROUTE_TCL) $(ECO_TCL))

# $(1) variable for the script, $(2) script, $(3) log name, $(4) summary prefix
define eco_step
	@echo "flow: $(3)"
	@$(1) $(ROUTE_RUN) $(2) > $(FLOW_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/$(3).log; exit 1; }
	@grep -h '^$(4)' $(FLOW_BUILD)/logs/$(3).log
endef

# ECO=none hands the routed database on unrepaired, and times it all the same.
ECO ?= repair
$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call eco_step,EXTRACT_STAGE=5_route,flow/extract.tcl,5_3_extract_route,rc:)
ifeq ($(ECO),none)
	@echo "flow: no ECO, 5_2_eco.odb is 5_route.odb"
	@cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_2_eco.odb
else
	$(call eco_step,,flow/eco.tcl,5_3_eco,eco)
endif
	$(call eco_step,EXTRACT_STAGE=5_2_eco,flow/extract.tcl,5_3_extract_eco,rc:)
	$(call eco_step,TIMING_STAGE=5_2_eco,flow/timing.tcl,5_3_timing_eco,timing:)

# Fill, final database and GDS
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/5_2_eco.odb FORCE
	$(call input_stamp,,$< flow/setup.tcl flow/final.tcl flow/stream.py)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/final.stamp
	$(call route_stage,flow/final.tcl,6_final,\(final\|stream\))

# Hand-off views, one session for each kind, mode and corner
VIEW_CHECKS := flow/view_check.tcl flow/view_check.py doc/interface.rst
$(FLOW_BUILD)/views.stamp: $(FLOW_BUILD)/6_final.gds FORCE
	$(call input_stamp,,$< $(FLOW_BUILD)/6_final.odb $(CONSTRAINTS) flow/setup.tcl flow/rc.tcl flow/views.tcl flow/shift_liberty.tcl $(VIEW_CHECKS))

# Read every view back in a fresh session of the tool that takes it
# A failed readback deletes the FF view, which is the target, so that the next make builds and checks again
# instead of taking the views as up to date.
$(FLOW_BUILD)/views/ajloun_hdr_FF.lib: $(FLOW_BUILD)/views.stamp
	@echo "flow: views"
	@for view in constraints:func:SS constraints:func:FF constraints:shift:SS constraints:shift:FF \
	            timing:func:SS timing:func:FF; do \
	  kind=$${view%%:*}; rest=$${view#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
	  log=$(FLOW_BUILD)/logs/7_views_$$kind$$mode$$corner.log; \
	  BUILD_DIR=$(abspath $(FLOW_BUILD)) VIEW_KIND=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    $(ROUTE_RUN) flow/views.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  grep -h '^views:' $$log; \
	done
	@echo "flow: view readback"
	@for part in abstract netlist; do \
	  log=$(FLOW_BUILD)/logs/7_readback_$$part.log; \
	  BUILD_DIR=$(abspath $(FLOW_BUILD)) VIEW_CHECK=$$part $(ROUTE_RUN) flow/view_check.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h 'FAIL\|expected,\|passed,' $$log; \
	  if [ $$status -ne 0 ]; then \
	    tail -5 $$log; echo "readback: $$part FAIL, exit $$status, see $$log"; rm -f $@; exit 1; \
	  fi; \
	done
	@log=$(FLOW_BUILD)/logs/7_readback_gds.log; \
	timeout 600 $${PYTHON_EXE:-$(PYTHON)} flow/view_check.py ajloun_hdr $(FLOW_BUILD)/views/ajloun_hdr.gds \
	  $(FLOW_BUILD)/views/ajloun_hdr.lef > $$log 2>&1; \
	status=$$?; \
	grep -h 'FAIL\|passed,' $$log; \
	if [ $$status -ne 0 ]; then \
	  tail -5 $$log; echo "readback: gds FAIL, exit $$status, see $$log"; rm -f $@; exit 1; \
	fi

# Time the hand-off netlist and parasitics against each SDC view, in both modes at SS and FF
# Each worst setup and hold slack must equal the one in the grade's sign-off report, so this runs after
# sign-off. VIEW_REPORT names another report.json.
VIEW_REPORT ?= $(SIGNOFF_OUT)/report.json
.PHONY: view-timing

view-timing: $(FLOW_BUILD)/views/ajloun_hdr_FF.lib
	@echo "flow: view timing against $(VIEW_REPORT)"
	@failed=0; \
	for view in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${view%%:*}; corner=$${view#*:}; \
	  log=$(FLOW_BUILD)/logs/7_readback_timing_$$mode$$corner.log; \
	  BUILD_DIR=$(abspath $(FLOW_BUILD)) VIEW_CHECK=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    SIGNOFF_REPORT=$(abspath $(VIEW_REPORT)) $(ROUTE_RUN) flow/view_check.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h 'FAIL\|ps allowed\|passed,' $$log; \
	  if [ $$status -ne 0 ]; then \
	    tail -3 $$log; echo "readback: timing $$mode $$corner FAIL, exit $$status, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Release views for the parent
# The LEF is copied unchanged because sign-off compares it byte for byte with the build. Liberty is compared
# figure by figure, so each Liberty copy can name its target in a header comment.
release-views: $(GRADE_VIEWS)/$(FLOW_DESIGN).lef $(GRADE_VIEWS)/$(FLOW_DESIGN)_SS.lib $(GRADE_VIEWS)/$(FLOW_DESIGN)_FF.lib

$(GRADE_VIEWS)/%.lef: $(FLOW_BUILD)/views/$(FLOW_DESIGN)_FF.lib
	@mkdir -p $(@D)
	@cp $(FLOW_BUILD)/views/$*.lef $@
	@echo "release: $@"

$(GRADE_VIEWS)/%.lib: $(FLOW_BUILD)/views/$(FLOW_DESIGN)_FF.lib
	@mkdir -p $(@D)
	@{ echo "/* Written by make release-views */"; cat $(FLOW_BUILD)/views/$*.lib; } > $@
	@echo "release: $@"

# Full build, sign-off and the project's own checks
# make signoff builds and signs off the base grade, then the 1200 MHz grade, in series: each detailed route
# peaks at about 31 GB, and the machine cannot hold two. The base grade must pass before the grade starts.
# make signoff-grade does one grade, GRADE. Sign-off runs with the grade's flag (GRADE_RELEASE: --release for
# a signed-off grade) in the background while the checks run, so an open item fails a release run. The view
# timing readback follows, since it compares with the run's report, and the target fails if any of the three
# fails.
.PHONY: signoff-grade
signoff:
	$(MAKE) --no-print-directory GRADE=$(BASE_GRADE) signoff-grade
	$(MAKE) --no-print-directory GRADE=$(FAST_GRADE) signoff-grade

signoff-grade: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/views/ajloun_hdr_FF.lib
	@mkdir -p $(SIGNOFF_OUT)
	@echo "flow: $(GRADE) signoff run $(GRADE_RELEASE) in the background, log in $(SIGNOFF_OUT).log"
	@signoff run $(CONFIG) $(GRADE_RELEASE) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory checks; checks_status=$$?; \
	wait $$signoff_pid; signoff_status=$$?; \
	tail -1 $(SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory view-timing; timing_status=$$?; \
	test $$signoff_status -eq 0 -a $$checks_status -eq 0 -a $$timing_status -eq 0

# Layout pictures for the documents
# Cells are drawn only at 0.2 um a pixel or finer, so the picture is drawn there and then scaled down.
define draw_picture
	@PICTURE_DB=$(abspath $(1)) PICTURE_PNG=$(abspath $(FLOW_BUILD))/picture.png $(ROUTE_RUN) flow/picture.tcl \
	  > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	@convert $(FLOW_BUILD)/picture.png -resize 720x -colors 64 $(2)
	@echo "picture: $(2)"
endef

picture: runs/layout_place.png runs/layout_final.png runs/route_congestion.png

runs/layout_place.png: $(FLOW_BUILD)/3_place.odb flow/picture.tcl
	$(call draw_picture,$<,$@)

runs/layout_final.png: $(FLOW_BUILD)/6_final.odb flow/picture.tcl
	$(call draw_picture,$<,$@)

runs/route_congestion.png: $(FLOW_BUILD)/5_1_grt.odb
	@convert $(FLOW_BUILD)/reports/5_1_congestion.png -resize 720x -colors 64 $@
	@echo "picture: $@"
