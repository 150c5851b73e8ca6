# ----------------------------------------------------------------------------
# scan_flush.mk  Scan shift flush through every chain of both levels
# ----------------------------------------------------------------------------
FLUSH_DIR    := build/checks_sim/scan_flush$(if $(filter-out a,$(VARIANT)),_$(VARIANT))
FLUSH_OCC     = build/prach_occ/$(VARIANT)
FLUSH_TOP     = build/prach_top/$(VARIANT)
FLUSH_LIBS    = $(call std_libs,TT,LVT RVT SLVT)
FLUSH_MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x28.sv rtl/models/fakeram_32x46.sv tb/asap7_icg.sv
# Spare registers (spare_*) stay off the chains, tied
FLUSH_CHECK   = python3 scripts/scan_flush.py $(addprefix --lib ,$(FLUSH_LIBS)) $(addprefix --model ,$(FLUSH_MODELS)) \
                --spare spare_

# The routed netlist once the flow has written it, and until then one written
# here from the placed database, $(call flush_netlist,LEVEL_BUILD,OUT)
define flush_netlist
	@mkdir -p $(dir $(2))
	@if [ -f $(1)/6_final.v ]; then \
	    cp $(1)/6_final.v $(2) && echo "netlist: $(1)/6_final.v"; \
	elif [ -f $(1)/3_2_place_dp.odb ]; then \
	    NETLIST_DB=$(1)/3_2_place_dp.odb NETLIST_OUT=$(2) openroad -no_init -no_splash -threads 1 -exit \
	        scripts/placed_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }; \
	    echo "netlist: $(1)/3_2_place_dp.odb"; \
	else \
	    echo "SCAN FLUSH FAIL: neither $(1)/6_final.v nor $(1)/3_2_place_dp.odb exists"; exit 1; \
	fi
endef

# A check of a faulted netlist must fail with its FAIL line,
# $(call flush_must_fail,COMMAND,LOG)
define flush_must_fail
	@if $(1) > $(2) 2>&1; then \
	    cat $(2); echo "scan flush passed a faulted netlist"; exit 1; \
	fi
	@cat $(2)
	@grep -q "^SCAN FLUSH FAIL" $(2)
	@echo "scan flush failed on the faulted netlist, as it must"
endef

.PHONY: occ-check-scan-flush occ-check-scan-flush-fault top-check-scan-flush top-check-scan-flush-fault check-scan-flush

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
occ-check-scan-flush:
	$(call flush_netlist,$(FLUSH_OCC),$(FLUSH_DIR)/occ/prach_occ.v)
	@$(FLUSH_CHECK) --top prach_occ --netlist $(FLUSH_DIR)/occ/prach_occ.v --out $(FLUSH_DIR)/occ

occ-check-scan-flush-fault:
	$(call flush_netlist,$(FLUSH_OCC),$(FLUSH_DIR)/occ/prach_occ.v)
	@mkdir -p $(FLUSH_DIR)/occ_fault
	@python3 tests/cases/scan_chain_fault.py $(FLUSH_DIR)/occ/prach_occ.v $(FLUSH_DIR)/occ_fault/prach_occ.v
	$(call flush_must_fail,$(FLUSH_CHECK) --top prach_occ --netlist $(FLUSH_DIR)/occ_fault/prach_occ.v --out $(FLUSH_DIR)/occ_fault,$(FLUSH_DIR)/occ_fault/check.log)

# ----------------------------------------------------------------------------
# Top, with the partition's netlist in each of its four places
# ----------------------------------------------------------------------------
top-check-scan-flush:
	$(call flush_netlist,$(FLUSH_OCC),$(FLUSH_DIR)/top/prach_occ.v)
	$(call flush_netlist,$(FLUSH_TOP),$(FLUSH_DIR)/top/prach_top.v)
	@$(FLUSH_CHECK) --top prach_top --block-netlist $(FLUSH_DIR)/top/prach_occ.v \
	    --netlist $(FLUSH_DIR)/top/prach_top.v --out $(FLUSH_DIR)/top

top-check-scan-flush-fault:
	$(call flush_netlist,$(FLUSH_OCC),$(FLUSH_DIR)/top/prach_occ.v)
	$(call flush_netlist,$(FLUSH_TOP),$(FLUSH_DIR)/top/prach_top.v)
	@mkdir -p $(FLUSH_DIR)/top_fault
	@python3 tests/cases/scan_chain_fault.py $(FLUSH_DIR)/top/prach_top.v $(FLUSH_DIR)/top_fault/prach_top.v
	$(call flush_must_fail,$(FLUSH_CHECK) --top prach_top --block-netlist $(FLUSH_DIR)/top/prach_occ.v \
	    --netlist $(FLUSH_DIR)/top_fault/prach_top.v --out $(FLUSH_DIR)/top_fault,$(FLUSH_DIR)/top_fault/check.log)

# One level after the other, since each build takes four threads
check-scan-flush:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) occ-check-scan-flush
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-check-scan-flush
