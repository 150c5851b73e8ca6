# ----------------------------------------------------------------------------
# Makefile  Implementation flow of the detector levels
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

LEVEL   ?= prach_occ
VARIANT ?= a

export TMPDIR ?= /tmp

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR             := $(PLATFORM_DIR)/lef

export TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SET_RC_TCL   := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE         := asap7sc7p5t

# Library files of a corner (SS, TT, FF) for a list of threshold flavours.
vt_tag   = $(patsubst %VT,%,$(1))
std_libs = $(foreach vt,$(2),\
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
seq_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
std_lefs = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# Variant b builds revision B from its patched copy, made before the level's
# settings read the copy's design files.
DESIGN_ROOT :=
ifeq ($(VARIANT),b)
DESIGN_ROOT := build/revision_b/
$(info $(shell bash scripts/revision_b.sh))
endif

LEVEL_DIR := flow/$(LEVEL)
include $(LEVEL_DIR)/config.mk

export LEVEL LEVEL_DIR VARIANT DESIGN_TOP
export $(filter SYNTH_% SCAN_% FLOORPLAN_% PDN_% PLACE_% CTS_% ROUTE_% ECO_% SPARE_% FINISH_% VIEWS_% CHECK_% BLOCK_%,$(.VARIABLES))

export BUILD_DIR := build/$(LEVEL)/$(VARIANT)
B            := $(BUILD_DIR)
$(shell mkdir -p $(B)/stamps $(B)/logs $(B)/reports $(B)/views)

export THREADS      ?= 4
export SC_LEFS      := $(call std_lefs,$(FLOW_VT))
export MACRO_LEFS   := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export MACRO_LIBS   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export SC_GDS       := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export LAYER_MAP    := $(PLATFORM_DIR)/KLayout/asap7.lyt
export LIBS_SS      := $(call std_libs,SS,$(FLOW_VT))
export LIBS_TT      := $(call std_libs,TT,$(FLOW_VT))
export LIBS_FF      := $(call std_libs,FF,$(FLOW_VT))
export SYNTH_LIBS   := $(call std_libs,$(SYNTH_CORNER),$(SYNTH_VT))
export SYNTH_SEQ_LIBS := $(call seq_libs,$(SYNTH_CORNER),$(firstword $(SYNTH_VT)))
export SYNTH_LCU_MAP  := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

PRIMARY_TAG         := $(call vt_tag,$(firstword $(FLOW_VT)))
export TAP_CELL     ?= TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
export SYNTH_TIEHI  ?= TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
export SYNTH_TIELO  ?= TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
export SYNTH_BUFFER ?= BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
export SYNTH_DRIVER ?= BUFx2_ASAP7_75t_$(PRIMARY_TAG)

export FLOW_SDC     := $(SDC_FUNC)
export SDC_FUNC SDC_SHIFT

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
YOSYS    := yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT  := klayout -zz

# The tree, routing and the final stage run on a fixed thread count, since
# the detailed router's result depends on it.
ROUTE_THREADS  ?= 6
OPENROAD_ROUTE := THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# Detailed routes take two memory slots at most (scripts/heavy.sh), since
# three at once ran out of memory.
HEAVY          := bash scripts/heavy.sh
LOG      := $(B)/logs

# Runs a stage script into its log, $(call run,TOOL,SCRIPT,LOGNAME), and
# shows the end of the log when the stage fails.
run = mkdir -p $(LOG) && start=$$(date +%s) && \
      { $(1) $(2) > $(LOG)/$(3).log 2>&1 || { tail -n 25 $(LOG)/$(3).log; false; }; } && \
      echo "$(3): $$(( $$(date +%s) - start )) s" | tee -a $(LOG)/times.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a date alone.
define newline


endef

# Makes of two levels can check one stamp at once (a top's make checks its
# partition's stamps), so each make writes the settings and the new hash to
# files of its own and renames them into place. Rewriting a shared file, 8
# makes at once changed a stamp whose inputs had not changed in 38 of 40
# tries; the stamp's content is the same as sha256sum of the settings file.
STAMP_ID := $(shell echo $$PPID)

# $(call stamp,FILES,VARIABLES)
define stamp
	@mkdir -p $(@D)
	$(file >$@.vars.$(STAMP_ID),$(foreach v,$(sort $(2)),$(v)=$($(v))$(newline)))
	@{ $(if $(strip $(1)),sha256sum $(1) &&) printf '%s  %s\n' "$$(sha256sum < $@.vars.$(STAMP_ID) | cut -d ' ' -f 1)" "$@.vars"; } > $@.new.$(STAMP_ID)
	@mv $@.vars.$(STAMP_ID) $@.vars
	@if cmp -s $@.new.$(STAMP_ID) $@; then rm -f $@.new.$(STAMP_ID); else mv $@.new.$(STAMP_ID) $@; echo "$(notdir $@): inputs changed"; fi
endef

COMMON_VARS  := PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS LIBS_SS FLOW_VT THREADS DESIGN_TOP
BLOCK_FILES  := $(BLOCK_LEFS) $(BLOCK_LIBS_SS) $(BLOCK_LIBS_TT) $(BLOCK_LIBS_FF) $(BLOCK_LATENCIES)
COMMON_FILES := flow/scripts/load.tcl $(BLOCK_FILES)

SYNTH_FILES     := flow/scripts/synth.tcl $(SYNTH_RTL)
SCAN_FILES      := flow/scripts/scan.tcl $(B)/1_synth.v
FLOORPLAN_FILES := flow/scripts/floorplan.tcl $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/pins.tcl $(B)/1_2_scan.odb
PDN_FILES       := flow/scripts/pdn.tcl $(LEVEL_DIR)/pdn.tcl $(B)/2_1_floorplan.odb
GPL_FILES       := flow/scripts/global_place.tcl flow/scripts/stitch.tcl $(SDC_FUNC) $(B)/2_2_pdn.odb
PLACE_FILES     := flow/scripts/place.tcl flow/scripts/reports.tcl $(SDC_FUNC) $(B)/3_1_place_gp.odb
CHECK_FILES     := flow/scripts/check.tcl $(SDC_FUNC)
CTS_FILES       := flow/scripts/cts.tcl flow/scripts/corners.tcl $(wildcard $(LEVEL_DIR)/clock.tcl) $(SDC_FUNC) $(B)/3_2_place_dp.odb
GRT_FILES       := flow/scripts/grt.tcl flow/scripts/spares.tcl flow/scripts/corners.tcl $(SDC_FUNC) $(B)/4_1_cts.odb
DRT_FILES       := flow/scripts/drt.tcl $(B)/5_1_grt.odb
ECO_FILES       := flow/scripts/eco.tcl flow/scripts/corners.tcl $(SDC_FUNC) $(B)/5_2_route.odb
FINISH_FILES    := flow/scripts/finish.tcl flow/scripts/corners.tcl $(SDC_FUNC) $(B)/5_3_eco.odb
GDS_FILES       := flow/scripts/gds.py $(B)/6_final.def $(FINISH_BLOCK_GDS)

# Views come from the routed database with its extracted parasitics once it
# exists, and from the placement before.
ifndef VIEWS_SOURCE
VIEWS_SOURCE    := $(if $(wildcard $(B)/6_final.odb),6_final.odb,3_2_place_dp.odb)
endif
export VIEWS_SOURCE
VIEWS_FILES     := flow/scripts/views.tcl $(SDC_FUNC) $(B)/$(VIEWS_SOURCE) $(if $(filter 6_final.odb,$(VIEWS_SOURCE)),$(B)/6_final.spef)

stage_vars = $(COMMON_VARS) $(filter $(1)_%,$(.VARIABLES))

$(B)/stamps/synth: $(BLOCK_FILES) FORCE
	$(call stamp,$(SYNTH_FILES) $(BLOCK_LIBS_SS),$(call stage_vars,SYNTH) SYNTH_LIBS SYNTH_SEQ_LIBS)
$(B)/stamps/scan: $(B)/1_synth.v FORCE
	$(call stamp,$(SCAN_FILES) $(COMMON_FILES),$(call stage_vars,SCAN))
$(B)/stamps/floorplan: $(B)/1_2_scan.odb FORCE
	$(call stamp,$(FLOORPLAN_FILES) $(COMMON_FILES),$(call stage_vars,FLOORPLAN) TAP_CELL SYNTH_TIELO SYNTH_TIEHI)
$(B)/stamps/pdn: $(B)/2_1_floorplan.odb FORCE
	$(call stamp,$(PDN_FILES) $(COMMON_FILES),$(call stage_vars,PDN))
$(B)/stamps/gpl: $(B)/2_2_pdn.odb FORCE
	$(call stamp,$(GPL_FILES) $(COMMON_FILES),$(call stage_vars,PLACE) $(call stage_vars,SCAN) SYNTH_BUFFER)
$(B)/stamps/place: $(B)/3_1_place_gp.odb FORCE
	$(call stamp,$(PLACE_FILES) $(COMMON_FILES),$(call stage_vars,PLACE) SCAN_ENABLE)
$(B)/stamps/cts: $(B)/3_2_place_dp.odb FORCE
	$(call stamp,$(CTS_FILES) $(COMMON_FILES),$(call stage_vars,CTS) PLACE_DONT_USE PLACE_PADDING SCAN_ENABLE LIBS_FF ROUTE_THREADS)
$(B)/stamps/grt: $(B)/4_1_cts.odb FORCE
	$(call stamp,$(GRT_FILES) $(COMMON_FILES),$(call stage_vars,ROUTE) $(call stage_vars,SPARE) CTS_CORNERS CTS_REPAIR_SEQUENCE PLACE_DONT_USE PLACE_PADDING SCAN_ENABLE LIBS_FF)
$(B)/stamps/drt: $(B)/5_1_grt.odb FORCE
	$(call stamp,$(DRT_FILES) $(COMMON_FILES),$(call stage_vars,ROUTE))
$(B)/stamps/eco: $(B)/5_2_route.odb FORCE
	$(call stamp,$(ECO_FILES) $(COMMON_FILES),$(call stage_vars,ECO) $(call stage_vars,ROUTE) FINISH_CORNERS FINISH_CUT_OHMS CTS_REPAIR_SEQUENCE PLACE_DONT_USE PLACE_PADDING PLACE_MAX_DISPLACEMENT SCAN_ENABLE SCAN_IN SCAN_OUT LIBS_TT LIBS_FF ROUTE_THREADS)
$(B)/stamps/finish: $(B)/5_3_eco.odb FORCE
	$(call stamp,$(FINISH_FILES) $(COMMON_FILES),$(call stage_vars,FINISH) SCAN_ENABLE LIBS_TT LIBS_FF ROUTE_THREADS)
$(B)/stamps/gds: $(B)/6_final.def FORCE
	$(call stamp,$(GDS_FILES) $(SC_GDS) $(LAYER_MAP),$(call stage_vars,FINISH) TECH_LEF SC_LEFS MACRO_LEFS)
$(B)/stamps/views-%: $(B)/$(VIEWS_SOURCE) FORCE
	$(call stamp,$(VIEWS_FILES) $(COMMON_FILES),$(call stage_vars,VIEWS) LIBS_$(CORNER_$*))
$(B)/stamps/check-%: $(B)/%.odb FORCE
	$(call stamp,$(CHECK_FILES) $(COMMON_FILES) $(B)/$*.odb,$(call stage_vars,CHECK))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(B)/1_synth.v: $(B)/stamps/synth
	@$(call run,$(YOSYS),flow/scripts/synth.tcl,1_synth)

$(B)/1_2_scan.odb: $(B)/stamps/scan
	@$(call run,$(OPENROAD),flow/scripts/scan.tcl,1_2_scan)

$(B)/2_1_floorplan.odb: $(B)/stamps/floorplan
	@$(call run,$(OPENROAD),flow/scripts/floorplan.tcl,2_1_floorplan)

$(B)/2_2_pdn.odb: $(B)/stamps/pdn
	@$(call run,$(OPENROAD),flow/scripts/pdn.tcl,2_2_pdn)

$(B)/3_1_place_gp.odb: $(B)/stamps/gpl
	@$(call run,$(OPENROAD),flow/scripts/global_place.tcl,3_1_place_gp)

$(B)/3_2_place_dp.odb: $(B)/stamps/place
	@$(call run,$(OPENROAD),flow/scripts/place.tcl,3_2_place_dp)

$(B)/4_1_cts.odb: $(B)/stamps/cts
	@$(call run,$(OPENROAD_ROUTE),flow/scripts/cts.tcl,4_1_cts)

$(B)/5_1_grt.odb: $(B)/stamps/grt
	@$(call run,$(OPENROAD_ROUTE),flow/scripts/grt.tcl,5_1_grt)

$(B)/5_2_route.odb: $(B)/stamps/drt
	@$(call run,$(HEAVY) $(OPENROAD_ROUTE),flow/scripts/drt.tcl,5_2_route)

# Repair on the routed database's extracted parasitics, then a new route of
# every net once repair has changed a cell
$(B)/5_3_eco.odb: $(B)/stamps/eco
	@$(call run,$(HEAVY) $(OPENROAD_ROUTE),flow/scripts/eco.tcl,5_3_eco)

# The final stage writes the database, the DEF, the netlist and the
# parasitics in one session.
$(B)/6_final.odb: $(B)/stamps/finish
	@$(call run,$(OPENROAD_ROUTE),flow/scripts/finish.tcl,6_final)
$(B)/6_final.def $(B)/6_final.v $(B)/6_final.spef: $(B)/6_final.odb

$(B)/6_final.gds: $(B)/stamps/gds
	@$(call run,$(KLAYOUT),-r flow/scripts/gds.py -rd in_def=$(B)/6_final.def -rd out_gds=$@,6_final_gds)

# A passed check leaves its report; a failed one leaves none and stops make.
export CHECK_LEGAL ?= 0
export CHECK_POWER ?= 1
$(B)/reports/check_2_1_floorplan.txt: CHECK_POWER = 0
$(B)/reports/check_3_2_place_dp.txt:  CHECK_LEGAL = 1
$(B)/reports/check_%.txt: $(B)/stamps/check-%
	@$(call run,CHECK_DB=$(B)/$*.odb $(OPENROAD),flow/scripts/check.tcl,check_$*)

# Abstract and timing views, one corner a session; the slow session writes
# the abstract too.
CORNERS ?= slow fast typical
CORNER_slow    := SS
CORNER_fast    := FF
CORNER_typical := TT
$(B)/views/$(DESIGN_TOP)_%.lib: $(B)/stamps/views-%
	@$(call run,VIEW_ROLE=$* VIEW_CORNER=$(CORNER_$*) $(OPENROAD),flow/scripts/views.tcl,views_$*)
$(B)/views/$(DESIGN_TOP).lef: $(B)/views/$(DESIGN_TOP)_slow.lib
$(B)/views/$(DESIGN_TOP)_%.latency: $(B)/views/$(DESIGN_TOP)_%.lib
	@test -f $@

# Another level runs in a make of its own, without this level's settings in
# its environment, since those would win over its defaults.
OTHER_LEVEL = env $(foreach v,$(filter SYNTH_% SCAN_% FLOORPLAN_% PDN_% PLACE_% CTS_% ROUTE_% ECO_% SPARE_% FINISH_% VIEWS_% CHECK_% BLOCK_%,$(.VARIABLES)),-u $(v)) \
              $(MAKE) --no-print-directory

# Views and streams of hardened blocks come from their own level's flow.
# Synthesis needs only the views, and the views of a block that is not
# routed yet come from its placement.
ifneq ($(BLOCKS),)
.PHONY: block-views block-gds
block-views:
	$(foreach block,$(BLOCKS),$(OTHER_LEVEL) views LEVEL=$(block) VARIANT=$(BLOCK_VARIANT) &&) true
block-gds:
	$(foreach block,$(BLOCKS),$(OTHER_LEVEL) gds LEVEL=$(block) VARIANT=$(BLOCK_VARIANT) && \
	    $(OTHER_LEVEL) views LEVEL=$(block) VARIANT=$(BLOCK_VARIANT) &&) true
$(BLOCK_FILES): block-views
$(FINISH_BLOCK_GDS): block-gds
endif

# Placement picture coloured by unit, and the routed level's picture
$(B)/reports/6_final.png: $(B)/6_final.gds
	klayout -zz -r scripts/routed_image.py -rd gds=$< -rd out=$@ -rd width=900 \
	    -rd spares=$(B)/reports/5_1_grt.spares.txt
$(B)/reports/%.png: $(B)/%.odb
	klayout -zz -r scripts/layout_image.py -rd boxes=$(B)/reports/$*.boxes.txt -rd out=$@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: signoff handoff synth scan floorplan pdn gpl place cts grt route eco final gds views check image image-routed check-floorplan check-floorplan-fault check-flow-fault check-chip-tracks check-chip-tracks-fault bumps ci clean-level
synth:     $(B)/1_synth.v
scan:      $(B)/1_2_scan.odb
floorplan: $(B)/2_1_floorplan.odb $(B)/reports/check_2_1_floorplan.txt
pdn:       $(B)/2_2_pdn.odb $(B)/reports/check_2_2_pdn.txt
gpl:       $(B)/3_1_place_gp.odb $(B)/reports/check_3_1_place_gp.txt
place:     $(B)/3_2_place_dp.odb $(B)/reports/check_3_2_place_dp.txt
cts:       $(B)/4_1_cts.odb
grt:       $(B)/5_1_grt.odb
route:     $(B)/5_2_route.odb
eco:       $(B)/5_3_eco.odb
final:     $(B)/6_final.odb
gds:       $(B)/6_final.gds
views:     $(foreach c,$(CORNERS),$(B)/views/$(DESIGN_TOP)_$(c).lib $(B)/views/$(DESIGN_TOP)_$(c).latency) $(B)/views/$(DESIGN_TOP).lef
check:     $(B)/reports/check_3_2_place_dp.txt
image:     $(B)/reports/3_2_place_dp.png
image-routed: $(B)/reports/6_final.png

# Spares against the spare plan, and the same check on a faulted copy, where
# it must fail
.PHONY: check-spares check-spares-fault
check-spares: $(B)/6_final.odb
	@$(call run,CHECK_DB=$(B)/6_final.odb $(OPENROAD),scripts/check_spares.tcl,check_spares)
	@grep -E "^(spares:|SPARES PASS)" $(LOG)/check_spares.log

check-spares-fault: $(B)/6_final.odb
	@$(call run,FAULT_IN=$(B)/6_final.odb FAULT_OUT=$(B)/spares_fault.odb $(OPENROAD),tests/cases/spares_fault.tcl,spares_fault)
	@if $(call run,CHECK_DB=$(B)/spares_fault.odb $(OPENROAD),scripts/check_spares.tcl,check_spares_fault); then \
	    echo "spare check passed a faulted database"; exit 1; \
	fi
	@grep -q "SPARES FAIL: .*/CLK is on" $(LOG)/check_spares_fault.log
	@grep -q "SPARES FAIL: group .* holds" $(LOG)/check_spares_fault.log
	@grep -q "SPARES FAIL: covering group x.* is not needed" $(LOG)/check_spares_fault.log
	@echo "spare check failed on the faulted database, on the clocked spare, the missing inverter and the needless covering group, as it must"

# Floorplan and scan targets of the placed level
check-floorplan: $(B)/3_1_place_gp.odb
	@$(call run,CHECK_DB=$(B)/3_1_place_gp.odb $(OPENROAD),scripts/check_floorplan.tcl,check_floorplan)

# The same check on a deliberately faulted copy must fail
check-floorplan-fault: $(B)/3_1_place_gp.odb
	@$(call run,FAULT_IN=$(B)/3_1_place_gp.odb FAULT_OUT=$(B)/fault.odb $(OPENROAD),tests/cases/floorplan_fault.tcl,floorplan_fault)
	@if $(call run,CHECK_DB=$(B)/fault.odb CHECK_PLACES_REFERENCE=$(B)/reports/2_1_floorplan.places.txt $(OPENROAD),scripts/check_floorplan.tcl,check_floorplan_fault); then \
	    echo "floorplan check passed a faulted database"; exit 1; \
	fi
	@grep "FLOORPLAN FAIL" $(LOG)/check_floorplan_fault.log
	@grep -q "FLOORPLAN FAIL: places" $(LOG)/check_floorplan_fault.log
	@echo "floorplan check failed on the faulted database, as it must"

# The flow's stage check on faulted constraints must fail
check-flow-fault: $(B)/3_1_place_gp.odb
	@if $(call run,CHECK_DB=$(B)/3_1_place_gp.odb FLOW_SDC=tests/cases/sdc_fault.sdc $(OPENROAD),flow/scripts/check.tcl,check_flow_fault); then \
	    echo "flow check passed faulted constraints"; exit 1; \
	fi
	@grep "CHECK FAIL" $(LOG)/check_flow_fault.log
	@echo "flow check failed on the faulted constraints, as it must"

# No top wire, via, strap, pin or abstract obstruction on the chip's M7 tracks
check-chip-tracks: $(B)/6_final.odb $(B)/views/$(DESIGN_TOP).lef
	@$(call run,ODB=$(B)/6_final.odb LEF=$(B)/views/$(DESIGN_TOP).lef $(OPENROAD),scripts/check_top_m7_tracks.tcl,check_chip_tracks)

check-chip-tracks-fault: $(B)/6_final.odb $(B)/views/$(DESIGN_TOP).lef
	@$(call run,FAULT_IN=$(B)/6_final.odb FAULT_OUT=$(B)/chip_track_fault.odb $(OPENROAD),tests/cases/chip_track_fault.tcl,chip_track_fault)
	@python3 tests/cases/chip_track_fault_lef.py $(B)/views/$(DESIGN_TOP).lef $(B)/chip_track_fault.lef
	@if $(call run,ODB=$(B)/chip_track_fault.odb LEF=$(B)/chip_track_fault.lef $(OPENROAD),scripts/check_top_m7_tracks.tcl,check_chip_tracks_fault); then \
	    echo "chip-track check passed a faulted database"; exit 1; \
	fi
	@grep "check_top_m7_tracks: FAIL" $(LOG)/check_chip_tracks_fault.log
	@grep -q "abstract M7 obstruction" $(LOG)/check_chip_tracks_fault.log
	@echo "chip-track check failed on the faulted database and abstract, as it must"

# Bump pads of the top as sign-off supply sources, from its power grid
bumps: $(B)/2_2_pdn.odb
	@$(call run,ODB=$(B)/2_2_pdn.odb $(OPENROAD),scripts/top_bump_sources.tcl,bumps)
	@{ printf '%s\n' \
	    '# ----------------------------------------------------------------------------' \
	    '# prach_top_bumps.toml  Bump pads of the top as supply sources' \
	    '# ----------------------------------------------------------------------------' \
	    '# Generated by scripts/top_bump_sources.tcl from the top'"'"'s power grid' \
	    '# ($(B)/2_2_pdn.odb, make top-bumps); rerun it when the M9 straps move.' \
	    '[power]'; sed -n '/^sources/,$$p' $(LOG)/bumps.log; } > signoff/$(DESIGN_TOP)_bumps.toml

ci:
	bash scripts/ci.sh

# Hand-off set of one revision: GDS, abstracts, timing models, netlists,
# parasitics, pins and constraints of both levels. The pins and the resolved
# constraints are written in a make of each level, which has that level's
# libraries and settings. The README step fails on any missing file.
HANDOFF := build/handoff/$(VARIANT)
handoff:
	@$(OTHER_LEVEL) gds LEVEL=prach_occ VARIANT=$(VARIANT)
	@$(OTHER_LEVEL) views LEVEL=prach_occ VARIANT=$(VARIANT)
	@$(OTHER_LEVEL) gds LEVEL=prach_top VARIANT=$(VARIANT)
	@$(OTHER_LEVEL) views LEVEL=prach_top VARIANT=$(VARIANT)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for level in prach_occ prach_top; do \
	    from=build/$$level/$(VARIANT); \
	    cp $$from/6_final.gds $(HANDOFF)/$$level.gds && \
	    cp $$from/6_final.v $(HANDOFF)/$$level.v && \
	    cp $$from/views/$$level.lef $(HANDOFF)/ || exit 1; \
	    cp $$from/reports/5_1_grt.spares.txt $(HANDOFF)/$${level}_spares.txt || exit 1; \
	    for corner in slow typical fast; do \
	        cp $$from/views/$${level}_$$corner.lib $$from/views/$${level}_$$corner.latency $(HANDOFF)/ && \
	        cp $$from/6_final.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	    done; \
	    HANDOFF_DIR=$(HANDOFF) $(OTHER_LEVEL) handoff-level LEVEL=$$level VARIANT=$(VARIANT) || exit 1; \
	done
	@python3 scripts/handoff_readme.py $(HANDOFF) $(VARIANT)
	@ls $(HANDOFF)

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# Revision B is the frozen RTL and benches with the patches of eco/revision_b
# applied, in a copy under build/ (scripts/revision_b.sh).
.PHONY: revision-b
revision-b:
	@bash scripts/revision_b.sh

# Pins and resolved constraints of one level, with its libraries
.PHONY: handoff-level
handoff-level:
	@$(call run,$(OPENROAD),scripts/handoff_pins.tcl,handoff_pins)
	@$(call run,HANDOFF_MODE=func $(OPENROAD),scripts/handoff_sdc.tcl,handoff_sdc_func)
	@$(call run,HANDOFF_MODE=shift $(OPENROAD),scripts/handoff_sdc.tcl,handoff_sdc_shift)

# Both revisions rebuilt to GDS, signed off, and the project's own checks
signoff:
	bash scripts/signoff.sh

clean-level:
	rm -rf $(B)

# Convenience targets per level, such as occ-gpl and top-place
LEVEL_TARGETS := synth scan floorplan pdn gpl place cts grt route eco final gds views check image image-routed check-spares check-spares-fault check-floorplan check-floorplan-fault check-flow-fault check-chip-tracks check-chip-tracks-fault bumps clean-level
OCC_TARGETS   := $(addprefix occ-,$(LEVEL_TARGETS))
TOP_TARGETS   := $(addprefix top-,$(LEVEL_TARGETS))
.PHONY: $(OCC_TARGETS) $(TOP_TARGETS)
$(OCC_TARGETS): occ-%:
	@$(OTHER_LEVEL) $* LEVEL=prach_occ
$(TOP_TARGETS): top-%:
	@$(OTHER_LEVEL) $* LEVEL=prach_top

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
include flow/checks/scan_flush.mk flow/checks/xcheck.mk flow/checks/timing.mk
