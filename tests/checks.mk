include tools/checks.mk

CHECKS := build/checks
SCAN_NETLIST ?= build/flow/7_detail_place.v
SCAN_CHAINS ?= build/flow/reports/scan_chains.tsv

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
CHECK_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

CHAIN_CHECK = python3 tests/chain_check.py --liberty $(CHECK_LIBERTY)
CHAIN_FAULT = python3 tests/cases/chain_faults.py --netlist $(SCAN_NETLIST) --liberty $(CHECK_LIBERTY)
SCAN_SHIFT = python3 tests/scan_shift.py --liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS) \
	--simulate '$(simulate_gates)' --chains $(SCAN_CHAINS)
XPROP = python3 tests/xprop.py --models $(CHECK_MODELS) --simulate '$(simulate_four_state)'

.PHONY: check-chains check-chains-case check-scan check-scan-case check-xprop check-xprop-case

# chains traced in the stitched netlist, against the chain table
check-chains:
	$(CHAIN_CHECK) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# a case passes only when the check fails on it, for the case's own reason
define chain_case
	$(CHAIN_FAULT) --fault $(1) --out $(CHECKS)/cases/$(1).v
	$(CHAIN_CHECK) --netlist $(CHECKS)/cases/$(1).v --chains $(SCAN_CHAINS) > $(CHECKS)/cases/$(1).log; test $$? -eq 1
	grep "$(2)" $(CHECKS)/cases/$(1).log

endef

check-chains-case:
	@mkdir -p $(CHECKS)/cases
	$(call chain_case,group,is in group)
	$(call chain_case,lockup,no lockup latch between)
	$(call chain_case,sync_tail,ends on the synchronizer first stage)

# shift simulation of every chain in the stitched or final netlist
check-scan:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan

# two neighbours of chain 9 swapped: the first must be reported at its position
check-scan-case:
	@mkdir -p $(CHECKS)/cases
	$(CHAIN_FAULT) --fault swap --chain 9 --out $(CHECKS)/cases/swap.v > $(CHECKS)/cases/swap.txt
	$(SCAN_SHIFT) --netlist $(CHECKS)/cases/swap.v --out $(CHECKS)/scan_case > $(CHECKS)/cases/swap.log; test $$? -eq 1
	grep -F "$$(awk '{print $$2}' $(CHECKS)/cases/swap.txt) (position" $(CHECKS)/cases/swap.log

# four-state RTL from reset
check-xprop:
	$(XPROP) --out $(CHECKS)/xprop

# the pad enable register without its reset
check-xprop-case:
	$(XPROP) --out $(CHECKS)/xprop_case --drop-reset spi_slave.miso_oe > $(CHECKS)/xprop_case.log; test $$? -eq 1
	grep "spi_miso_enable unknown" $(CHECKS)/xprop_case.log
