# ============================================================================
# checks.mk  Scan shift and four-state reset checks
# ============================================================================

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DB         ?= $(BUILD)/3_place.odb
SCAN_WORK       := $(BUILD)/scan_shift
SCAN_MARGIN     := 64

.PHONY: scan-shift-check
scan-shift-check: $(SCAN_DB)
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/scan_shift_check.py --db $(SCAN_DB) --work $(SCAN_WORK) \
	  --chains $(SCAN_CHAINS) --margin $(SCAN_MARGIN) --platform $(PLATFORM_DIR) \
	  > $(REPORTS)/scan_shift.txt 2>&1; status=$$?; \
	  cat $(REPORTS)/scan_shift.txt; exit $$status

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

XCHECK_WORK     := $(BUILD)/xcheck

.PHONY: xcheck
xcheck:
	@scripts/xcheck.sh . $(XCHECK_WORK)
