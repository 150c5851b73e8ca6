# ----------------------------------------------------------------------------
# timing.mk  Flat timing, SLVT share and drop split checks
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone: make -f flow/checks/timing.mk TARGET

ifndef std_libs
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
std_libs = $(foreach vt,$(2),\
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
endif

LEVELS_VARIANT := $(or $(VARIANT),a)
LEVELS_OUT     := build/checks_sta/$(LEVELS_VARIANT)
LEVELS_TIMEOUT ?= 1200
LEVELS_STA     := sta -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
FLAT_CORNERS           := slow typical fast
FLAT_LIBCORNER_slow    := SS
FLAT_LIBCORNER_typical := TT
FLAT_LIBCORNER_fast    := FF
FLAT_VT                := LVT RVT SLVT
FLAT_MACRO_LIBS        := $(foreach macro,fakeregfile_128x64 fakeram7_64x28 fakeram_32x46,$(LIB_DIR)/$(macro).lib)
FLAT_TOP_NETLIST       ?= build/prach_top/$(LEVELS_VARIANT)/6_final.v
FLAT_TOP_SPEF          ?= build/prach_top/$(LEVELS_VARIANT)/6_final.spef
FLAT_OCC_NETLIST       ?= build/prach_occ/$(LEVELS_VARIANT)/6_final.v
FLAT_OCC_SPEF          ?= build/prach_occ/$(LEVELS_VARIANT)/6_final.spef
FLAT_SDC               ?= constraints/prach_top_func.sdc
FLAT_FAULT_SDC         := tests/cases/flat_timing_fault.sdc

# One sta session, $(call flat_run,CORNER,SDC,NAME[,PARTITION_NETLIST]),
# with its verdict lines shown and the end of the log when it stopped
# without one.
flat_run = mkdir -p $(LEVELS_OUT) && start=$$(date +%s) && \
    FLAT_CORNER=$(1) FLAT_SDC=$(2) FLAT_REPORT=$(LEVELS_OUT)/$(3).report.txt \
    FLAT_LIBS="$(call std_libs,$(FLAT_LIBCORNER_$(1)),$(FLAT_VT))" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_OCC_NETLIST=$(or $(4),$(FLAT_OCC_NETLIST)) FLAT_OCC_SPEF=$(FLAT_OCC_SPEF) \
    timeout $(LEVELS_TIMEOUT) $(LEVELS_STA) scripts/flat_timing.tcl > $(LEVELS_OUT)/$(3).log 2>&1; \
    status=$$?; \
    grep '^FLAT ' $(LEVELS_OUT)/$(3).log || tail -n 15 $(LEVELS_OUT)/$(3).log; \
    echo "$(3): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LEVELS_OUT)/times.txt; \
    [ $$status -eq 0 ]

FLAT_TARGETS := $(addprefix check-flat-timing-,$(FLAT_CORNERS))
.PHONY: check-flat-timing check-flat-timing-fault $(FLAT_TARGETS)
check-flat-timing: $(FLAT_TARGETS)

$(FLAT_TARGETS): check-flat-timing-%:
	@$(call flat_run,$*,$(FLAT_SDC),flat_timing_$*)

# The faulted constraints leave 100 ps of each core cycle, so both
# directions across the boundary must fail, and the faulted partition
# netlist puts three inverters behind one input.
FLAT_FAULT_CORNER  ?= slow
FLAT_FAULT_NETLIST := $(LEVELS_OUT)/boundary_cells_fault.v
check-flat-timing-fault:
	@mkdir -p $(LEVELS_OUT)
	@python3 tests/cases/boundary_cells_fault.py $(FLAT_OCC_NETLIST) $(FLAT_FAULT_NETLIST)
	@if $(call flat_run,$(FLAT_FAULT_CORNER),$(FLAT_FAULT_SDC),flat_timing_fault,$(FLAT_FAULT_NETLIST)); then \
	    echo "flat timing passed the faulted constraints and netlist"; exit 1; \
	fi
	@grep -q '^FLAT FAIL setup/in/$(FLAT_FAULT_CORNER)' $(LEVELS_OUT)/flat_timing_fault.log
	@grep -q '^FLAT FAIL setup/out/$(FLAT_FAULT_CORNER)' $(LEVELS_OUT)/flat_timing_fault.log
	@grep -q '^FLAT FAIL cells/in: .*cfg_arm [3-9]' $(LEVELS_OUT)/flat_timing_fault.log
	@echo "flat timing failed on the faulted constraints and netlist, as it must"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# The final DEF still holds the fill and taps that the check leaves out.
SLVT_LEVELS       ?= build/prach_occ/$(LEVELS_VARIANT)/6_final.def build/prach_top/$(LEVELS_VARIANT)/6_final.def
SLVT_FAULT_SOURCE ?= build/prach_occ/$(LEVELS_VARIANT)/6_final.v

.PHONY: check-slvt check-slvt-fault
check-slvt:
	@mkdir -p $(LEVELS_OUT)
	@timeout $(LEVELS_TIMEOUT) python3 scripts/check_slvt.py $(SLVT_LEVELS) | tee $(LEVELS_OUT)/slvt.log

check-slvt-fault:
	@mkdir -p $(LEVELS_OUT)
	@python3 tests/cases/slvt_fault.py $(SLVT_FAULT_SOURCE) $(LEVELS_OUT)/slvt_fault.v
	@if timeout $(LEVELS_TIMEOUT) python3 scripts/check_slvt.py $(LEVELS_OUT)/slvt_fault.v > $(LEVELS_OUT)/slvt_fault.log; then \
	    cat $(LEVELS_OUT)/slvt_fault.log; echo "SLVT check passed a netlist of 90% SLVT"; exit 1; \
	fi
	@grep '^SLVT FAIL [^:]*: .* are SLVT' $(LEVELS_OUT)/slvt_fault.log
	@echo "SLVT check failed on the faulted netlist, as it must"

# ----------------------------------------------------------------------------
# Drop split between the levels
# ----------------------------------------------------------------------------
IR_PARTITION_RUN ?= build/signoff/prach_occ-$(LEVELS_VARIANT)
IR_TOP_RUN       ?= build/signoff/prach_top-$(LEVELS_VARIANT)
IR_CASES         := $(LEVELS_OUT)/ir_cases

ir_split = timeout $(LEVELS_TIMEOUT) python3 scripts/check_ir_split.py \
    $(IR_CASES)/$(1)/prach_occ-a $(IR_CASES)/$(1)/prach_top-a --config $(IR_CASES)/$(1)/prach_top.toml

.PHONY: check-ir-split check-ir-split-fault
check-ir-split:
	@mkdir -p $(LEVELS_OUT)
	@timeout $(LEVELS_TIMEOUT) python3 scripts/check_ir_split.py $(IR_PARTITION_RUN) $(IR_TOP_RUN) | tee $(LEVELS_OUT)/ir_split.log

# The clean case guards against a check that fails everything.
check-ir-split-fault:
	@mkdir -p $(LEVELS_OUT)
	@python3 tests/cases/ir_split_cases.py $(IR_CASES)
	@$(call ir_split,clean) > $(LEVELS_OUT)/ir_split_clean.log || \
	    { cat $(LEVELS_OUT)/ir_split_clean.log; echo "drop split check failed the clean case"; exit 1; }
	@for case in partition_over every_strap; do \
	    if $(call ir_split,$$case) > $(LEVELS_OUT)/ir_split_$$case.log; then \
	        echo "drop split check passed the faulted case $$case"; exit 1; \
	    fi; \
	done
	@grep '^DROP FAIL partition/VDD' $(LEVELS_OUT)/ir_split_partition_over.log
	@grep '^DROP FAIL sources/VDD' $(LEVELS_OUT)/ir_split_every_strap.log
	@echo "drop split check passed the clean case and failed both faulted ones, as it must"

# ----------------------------------------------------------------------------
# All three
# ----------------------------------------------------------------------------
.PHONY: check-levels check-levels-fault
check-levels: check-flat-timing check-slvt check-ir-split
check-levels-fault: check-flat-timing-fault check-slvt-fault check-ir-split-fault
