# ----------------------------------------------------------------------------
# xcheck.mk  Four-state reset simulation of both levels' RTL
# ----------------------------------------------------------------------------
XCHECK_DIR    := build/checks_sim/xcheck$(if $(DESIGN_ROOT),_$(VARIANT))
XCHECK_MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x28.sv rtl/models/fakeram_32x46.sv $(DESIGN_ROOT)tb/asap7_icg.sv
XCHECK_RUN    := python3 scripts/xcheck.py $(addprefix --model ,$(XCHECK_MODELS))
XCHECK_OCC    := --design $(DESIGN_ROOT)designs/prach_occ.json --testbench $(DESIGN_ROOT)tb/xcheck_occ_tb.sv --top xcheck_occ_tb
XCHECK_TOP    := --design $(DESIGN_ROOT)designs/prach_top.json --testbench $(DESIGN_ROOT)tb/xcheck_top_tb.sv --top xcheck_top_tb

# A faulted copy of the RTL must fail with its FAIL line,
# $(call xcheck_must_fail,ARGUMENTS,LOG)
define xcheck_must_fail
	@mkdir -p $(dir $(2))
	@if $(XCHECK_RUN) $(1) > $(2) 2>&1; then \
	    cat $(2); echo "four-state check passed a faulted RTL copy"; exit 1; \
	fi
	@cat $(2)
	@grep -q "^XCHECK FAIL" $(2)
	@echo "four-state check failed on the faulted RTL copy, as it must"
endef

.PHONY: occ-check-xstate occ-check-xstate-fault top-check-xstate top-check-xstate-fault check-xstate

occ-check-xstate:
	@$(XCHECK_RUN) $(XCHECK_OCC) --out $(XCHECK_DIR)/occ

occ-check-xstate-fault:
	$(call xcheck_must_fail,$(XCHECK_OCC) --out $(XCHECK_DIR)/occ_fault \
	    --fault tests/cases/xcheck_fault_occ.sed --fault-file $(DESIGN_ROOT)rtl/occ/occ_ctrl.sv,$(XCHECK_DIR)/occ_fault/check.log)

top-check-xstate:
	@$(XCHECK_RUN) $(XCHECK_TOP) --out $(XCHECK_DIR)/top

top-check-xstate-fault:
	$(call xcheck_must_fail,$(XCHECK_TOP) --out $(XCHECK_DIR)/top_fault \
	    --fault tests/cases/xcheck_fault_top.sed --fault-file $(DESIGN_ROOT)rtl/top/top_apb.sv,$(XCHECK_DIR)/top_fault/check.log)

check-xstate: occ-check-xstate top-check-xstate
