# Physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_DESIGN := ajloun_hdr
FLOW_BUILD := build/$(GRADE)
FLOW_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE ?= constraints/func.sdc

# Every tool run has a time limit, so that a hung stage fails.
OPENROAD_RUN := timeout 3600 openroad -exit -no_init -threads 4

# Yosys's ABC hangs when TMPDIR is long and TERM is unset, as in CI.
export FLOW_HOME
export TMPDIR := /tmp

.PHONY: synth floorplan place check-floorplan check-floorplan-stage signoff-early signoff-early-floorplan FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

# Stage inputs by content
# Each stamp is rewritten only when the hashes of its inputs change, so a stage reruns only then.
define input_stamp
	@mkdir -p $(@D)/logs
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time copies of the cell views
# The kit ships most Liberty files gzipped, and ABC reads only plain text.
$(FLOW_BUILD)/lib/unpacked:
	@mkdir -p $(@D)
	@for corner in SS FF; do for vt in LVT RVT SLVT; do \
	  for name in AO_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122 \
	              OA_$${vt}_$${corner}_nldm_211120 SIMPLE_$${vt}_$${corner}_nldm_211120; do \
	    gunzip -c $(FLOW_LIBS)/asap7sc7p5t_$$name.lib.gz > $(@D)/asap7sc7p5t_$$name.lib || exit 1; \
	  done; \
	  cp $(FLOW_LIBS)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib $(@D)/ || exit 1; \
	done; done
	@touch $@

# Synthesis
$(FLOW_BUILD)/synth.stamp: FORCE
	$(call input_stamp,$(RTL_FILES),$(RTL_FILES) flow/setup.tcl flow/synth.tcl)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.stamp | $(FLOW_BUILD)/lib/unpacked
	@mkdir -p $(FLOW_BUILD)/reports
	@echo "flow: synthesis"
	@RTL_FILES="$(abspath $(RTL_FILES))" timeout 1800 yosys -c flow/synth.tcl > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@grep -h 'synth: ' $(FLOW_BUILD)/logs/1_synth.log

# Floorplan, scan replacement and taps
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/1_synth.v FORCE
	$(call input_stamp,,$< flow/setup.tcl flow/floorplan.tcl flow/scan.tcl)

$(FLOW_BUILD)/2_2_tapcell.odb: $(FLOW_BUILD)/floorplan.stamp
	@echo "flow: floorplan"
	@$(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_BUILD)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/2_1_floorplan.log; exit 1; }
	@grep -h '^floorplan:\|^scan:' $(FLOW_BUILD)/logs/2_1_floorplan.log

# Power grid
$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/2_2_tapcell.odb FORCE
	$(call input_stamp,,$< flow/setup.tcl flow/pdn.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/pdn.stamp
	@echo "flow: power grid"
	@$(OPENROAD_RUN) flow/pdn.tcl > $(FLOW_BUILD)/logs/2_3_pdn.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/2_3_pdn.log; exit 1; }
	@grep -h 'PSM-0040' $(FLOW_BUILD)/logs/2_3_pdn.log

# Placement with slices and scan chains
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call input_stamp,$(SDC_FILE),$< $(SDC_FILE) constraints/grade.sdc constraints/common.sdc flow/setup.tcl flow/place.tcl flow/slices.tcl flow/scan.tcl)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.stamp
	@echo "flow: placement"
	@SDC_FILE=$(abspath $(SDC_FILE)) $(OPENROAD_RUN) flow/place.tcl > $(FLOW_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/3_place.log; exit 1; }
	@grep -h '^place:\|^slices:\|^scan:\|^worst slack\|^tns' $(FLOW_BUILD)/logs/3_place.log

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# Constraints and taps on the placed database
signoff-early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $<

# Constraints and taps on the floorplan, with an output folder of its own
signoff-early-floorplan: $(FLOW_BUILD)/2_floorplan.odb
	signoff run $(CONFIG) --early $< --out build/signoff/$(GRADE).early_floorplan

# Floorplan and scan targets on the floorplan, against the base grade's floorplan
check-floorplan-stage: $(FLOW_BUILD)/2_floorplan.odb build/$(BASE_GRADE)/2_floorplan.odb
	CHECK_STAGE=floorplan PLACE_DB=$(abspath $<) FLOORPLAN_REFERENCE=$(abspath build/$(BASE_GRADE)/2_floorplan.odb) \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

FORCE:
