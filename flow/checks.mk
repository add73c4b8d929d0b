# ============================================================================
# checks.mk  Own sign-off checks and the full sign-off run
# ============================================================================

# The own checks build nothing, so that each can be pointed at any database.
# An input that is missing fails the check.

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DB         ?= $(BUILD)/3_place.odb
SCAN_WORK       := $(BUILD)/scan_shift
SCAN_MARGIN     := 64

.PHONY: scan-shift-check
scan-shift-check:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/scan_shift_check.py --db $(SCAN_DB) --work $(SCAN_WORK) \
	  --chains $(SCAN_CHAINS) --margin $(SCAN_MARGIN) --platform $(PLATFORM_DIR) --sdc $(SDC_SHIFT) \
	  > $(REPORTS)/scan_shift.txt 2>&1; status=$$?; \
	  cat $(REPORTS)/scan_shift.txt; exit $$status

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

XCHECK_WORK     := $(BUILD)/xcheck

.PHONY: xcheck
xcheck:
	@scripts/xcheck.sh . $(XCHECK_WORK)

# ----------------------------------------------------------------------------
# Cells of the routed netlist
# ----------------------------------------------------------------------------

AUDIT_DESIGN    ?= $(BUILD)/final.def

.PHONY: cell-audit
cell-audit:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/audit_cells.py --approved $(APPROVED) --dont-use $(DONT_USE) \
	  $(addprefix --macro ,$(MACROS)) $(AUDIT_DESIGN) > $(REPORTS)/cell_audit.txt 2>&1; status=$$?; \
	  cat $(REPORTS)/cell_audit.txt; exit $$status

# ----------------------------------------------------------------------------
# Outline, utilization, pins and layers of the final database
# ----------------------------------------------------------------------------

FINAL_DB        ?= $(BUILD)/final.odb

.PHONY: final-floorplan
final-floorplan:
	@mkdir -p $(REPORTS)
	@$(OPENROAD_PY) scripts/check_floorplan.py --floorplan $(BUILD)/1_floorplan.odb --final $(FINAL_DB) \
	  --utilization $(CORE_UTILIZATION) --aspect-ratio $(ASPECT_RATIO) \
	  --scan-chains $(SCAN_CHAINS) --signal-layers $(SIGNAL_LAYERS) \
	  > $(REPORTS)/final_floorplan.txt 2>&1; status=$$?; \
	  grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' -e 'ORD-0030' \
	    $(REPORTS)/final_floorplan.txt; exit $$status

# ----------------------------------------------------------------------------
# Clock trees of the routed database
# ----------------------------------------------------------------------------

CLOCK_DB        ?= $(FINAL_DB)
CLOCK_SPEF_SLOW ?= $(HANDOFF)/$(DESIGN)_slow.spef
CLOCK_SPEF_FAST ?= $(HANDOFF)/$(DESIGN)_fast.spef
# placement or global_routing, only where no SPEF is given
CLOCK_ESTIMATE  ?=

# The two trees are matched at the fast corner, and the macro clock pins lead
# the registers by about 60 ps (about 35 ps at FF). No figure is set for the
# match, so it is held to half of the 19 ps mismatch that broke hold on the
# crossing bits, and "about" is read as 15 ps either way. Each SRAM pin group
# also leads the mean of the registers that launch into it by the same 60 ps
# at SS. At FF every one of those registers must lead by at least the lead
# that the report derives from the macro hold.
CLOCK_MATCH_PS          := 10
MACRO_LEAD_SLOW_PS      := 60
MACRO_LEAD_FAST_PS      := 35
MACRO_LEAD_TOLERANCE_PS := 15

# Spread of the clk registers, SRAMs and early port branch left out
CLOCK_SPREAD_SLOW_PS    := 60
CLOCK_SPREAD_FAST_PS    := 40

# Lead E of the early input branch over the other registers ("none" for
# no branch), and of the other input port registers, which stay at 0. The
# tree stage aims E at 24 ps at SS; FF follows at about 0.65 of it
# (route_release: 36.8 ps SS, 24.1 ps FF)
PORT_BRANCH_SLOW_PS     := 24
PORT_BRANCH_FAST_PS     := 16
PORT_LEAD_TOLERANCE_PS  := 15

# Each corner is timed in a session of its own, because the latencies of a
# second corner loaded beside it would be mixed with the first.
.PHONY: clock-report
clock-report:
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then \
	    libs="$(SLOW_LIBS)"; spef="$(CLOCK_SPEF_SLOW)"; lead=$(MACRO_LEAD_SLOW_PS); \
	    group=$(MACRO_LEAD_SLOW_PS); spread=$(CLOCK_SPREAD_SLOW_PS); branch=$(PORT_BRANCH_SLOW_PS); \
	  else \
	    libs="$(FAST_LIBS)"; spef="$(CLOCK_SPEF_FAST)"; lead=$(MACRO_LEAD_FAST_PS); \
	    group=hold; spread=$(CLOCK_SPREAD_FAST_PS); branch=$(PORT_BRANCH_FAST_PS); \
	  fi; \
	  rm -f $(REPORTS)/clock_$$corner.txt; \
	  INPUT=$(CLOCK_DB) CORNER=$$corner CELL_LIBS="$$libs" MACRO_LIBS="$(MACRO_LIBS)" SDC=$(SDC_FUNC) \
	  SPEF="$$spef" ESTIMATE="$(CLOCK_ESTIMATE)" CLOCK_MATCH_PS=$(CLOCK_MATCH_PS) \
	  MACRO_LEAD_PS=$$lead MACRO_LEAD_TOLERANCE_PS=$(MACRO_LEAD_TOLERANCE_PS) SRAM_GROUP_LEAD_PS=$$group \
	  SPREAD_PS=$$spread PORT_BRANCH_PS=$$branch PORT_LEAD_TOLERANCE_PS=$(PORT_LEAD_TOLERANCE_PS) \
	  CLOCK_EARLY_GATES="$(CLOCK_EARLY_GATES)" \
	  REPORT=$(REPORTS)/clock_$$corner.txt \
	  $(OPENROAD) flow/clock_report.tcl > $(LOGS)/clock_$$corner.log 2>&1 || status=1; \
	  if [ -f $(REPORTS)/clock_$$corner.txt ]; then \
	    cat $(REPORTS)/clock_$$corner.txt; \
	  else \
	    tail -5 $(LOGS)/clock_$$corner.log; status=1; \
	  fi; \
	  echo; \
	done; \
	rm -f $(REPORTS)/clock_hold_buffers.txt; \
	INPUT=$(CLOCK_DB) REPORT=$(REPORTS)/clock_hold_buffers.txt \
	  $(OPENROAD_PY) flow/hold_buffers.py > $(LOGS)/clock_hold_buffers.log 2>&1 || status=1; \
	if [ -f $(REPORTS)/clock_hold_buffers.txt ]; then \
	  sram=$$(awk '/^register to SRAM input / {print $$5}' $(REPORTS)/clock_hold_buffers.txt); \
	  sram=$${sram:-0}; \
	  if [ $$sram -eq 0 ]; then \
	    echo "hold buffers on SRAM inputs  0  (limit 0)  PASS"; \
	  else \
	    echo "hold buffers on SRAM inputs  $$sram  (limit 0)  FAIL"; \
	    echo "CLOCK FAIL: $$sram hold buffers on SRAM inputs"; status=1; \
	  fi; \
	else \
	  tail -5 $(LOGS)/clock_hold_buffers.log; echo "CLOCK FAIL: no hold buffer count"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "CLOCK PASS"; else echo "CLOCK FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# clk arrivals by clock gate, level and branch
# ----------------------------------------------------------------------------

# Any stage database can be tabled. A database without SPEF takes
# CLOCK_ESTIMATE=placement or global_routing, which also drops the SPEF
# files, so that the final database's wires are never read onto an earlier
# netlist.
STAGE_DB        ?= $(CLOCK_DB)
table_spef       = $(if $(CLOCK_ESTIMATE),,$(1))

.PHONY: clock-tree-table
clock-tree-table:
	@mkdir -p $(REPORTS) $(LOGS)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then \
	    libs="$(SLOW_LIBS)"; spef="$(call table_spef,$(CLOCK_SPEF_SLOW))"; \
	  else \
	    libs="$(FAST_LIBS)"; spef="$(call table_spef,$(CLOCK_SPEF_FAST))"; \
	  fi; \
	  INPUT=$(STAGE_DB) CORNER=$$corner CELL_LIBS="$$libs" MACRO_LIBS="$(MACRO_LIBS)" SDC=$(SDC_FUNC) \
	  SPEF="$$spef" ESTIMATE="$(CLOCK_ESTIMATE)" \
	  REPORT=$(REPORTS)/clock_tree_$$corner.txt PINS=$(REPORTS)/clock_tree_$${corner}_pins.tsv \
	  $(OPENROAD) flow/clock_tree_table.tcl > $(LOGS)/clock_tree_$$corner.log 2>&1 \
	    || { tail -3 $(LOGS)/clock_tree_$$corner.log; exit 1; }; \
	  sed -n 1,5p $(REPORTS)/clock_tree_$$corner.txt; echo; \
	done

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

OWN_CHECKS      := scan_shift=scan-shift-check xcheck=xcheck cell_audit=cell-audit \
                   final_floorplan=final-floorplan clock_report=clock-report \
                   handoff=handoff-check
OWN_REPORT      := $(REPORTS)/own_checks.txt
SIGNOFF_OUT     := build/signoff/full
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS    ?=
SIGNOFF_PENDING := signoff/pending

# A failed own check is excused only by a row of signoff/pending under its
# own key, which has no colon. A check passes only when it exits with 0 and
# its last line is its PASS line, so a crash never reads as a pass.
.PHONY: signoff
signoff: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds \
         $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_fast.spef
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1; \
	signoff_status=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(LOGS)/signoff.log | tail -1); \
	echo "$${verdict:-no verdict} (exit $$signoff_status, $(LOGS)/signoff.log)"; \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) [ $$signoff_status -eq 0 ] || status=1 ;; \
	  *) status=1 ;; \
	esac; \
	: > $(OWN_REPORT); \
	for pair in $(OWN_CHECKS); do \
	  key=$${pair%%=*}; target=$${pair#*=}; log=$(LOGS)/own_$$key.log; \
	  $(MAKE) --no-print-directory $$target SCAN_DB=$(BUILD)/final.odb AUDIT_DESIGN=$(BUILD)/final.def \
	    FINAL_DB=$(BUILD)/final.odb CLOCK_DB=$(BUILD)/final.odb \
	    CLOCK_SPEF_SLOW=$(HANDOFF)/$(DESIGN)_slow.spef CLOCK_SPEF_FAST=$(HANDOFF)/$(DESIGN)_fast.spef \
	    > $$log 2>&1; check_status=$$?; \
	  last=$$(grep -v -e '^\s*$$' -e '^make' $$log | tail -1); \
	  pending=$$(grep -E "^$$key[[:space:]]+[^[:space:]]" $(SIGNOFF_PENDING) | head -1); \
	  if [ $$check_status -eq 0 ] && echo "$$last" | grep -q '^[A-Z]* PASS$$'; then \
	    echo "PASS     $$key  ($$log)$${pending:+, its row in $(SIGNOFF_PENDING) is to be removed}" >> $(OWN_REPORT); \
	  elif [ -n "$$pending" ]; then \
	    echo "PENDING  $$key  $$(echo "$$pending" | sed -E 's/^[^[:space:]]+[[:space:]]+//')" >> $(OWN_REPORT); \
	  else \
	    echo "FAIL     $$key  $${last:-no output} ($$log)" >> $(OWN_REPORT); status=1; \
	  fi; \
	done; \
	if grep -q -E '^[^#]*-clock_path' $(SDC_FUNC) $(SDC_SHIFT); then \
	  echo "FAIL     clock_slew  the constraints limit clock-path slew, which no own check measures" >> $(OWN_REPORT); \
	  status=1; \
	else \
	  echo "N/A      clock_slew  the constraints set no set_max_transition -clock_path" >> $(OWN_REPORT); \
	fi; \
	cat $(OWN_REPORT); \
	exit $$status

# ----------------------------------------------------------------------------
# Tests of the own checks
# ----------------------------------------------------------------------------

OWN_TEST        := $(TEST_BUILD)/own

# Each bad input must make its check fail, for the reason that it plants.
# The floorplan and clock cases need the final database and its SPEFs. The
# clock case states an early port branch that the tree does not hold, and
# reads constraints whose 200 ps hold uncertainty no SRAM lead can cover.
.PHONY: test-own-checks
test-own-checks:
	@rm -rf $(OWN_TEST)
	@mkdir -p $(OWN_TEST)/cells $(OWN_TEST)/rtl $(OWN_TEST)/clock

	! $(PYTHON) scripts/scan_shift_check.py --netlist $(TEST_CASES)/scan/crossed_chains.v \
	  --work $(OWN_TEST)/scan --sdc $(TEST_CASES)/scan/shift_20ns.sdc --chains $(SCAN_CHAINS) \
	  --margin 8 --platform $(PLATFORM_DIR) > $(OWN_TEST)/scan.log 2>&1
	grep 'SCAN FAIL: chain 3 starts from scan_in\[4\]' $(OWN_TEST)/scan.log
	grep 'SCAN FAIL: clk shifts at 10.000 ns, not the constrained 20.000 ns' $(OWN_TEST)/scan.log

	cp -r rtl macros design.json $(OWN_TEST)/rtl
	patch -s -p1 -d $(OWN_TEST)/rtl < $(TEST_CASES)/xcheck/irq_without_reset.patch
	! scripts/xcheck.sh $(OWN_TEST)/rtl $(OWN_TEST)/xcheck > $(OWN_TEST)/xcheck.log 2>&1
	grep 'XCHECK FAIL: irq unknown' $(OWN_TEST)/xcheck.log

	$(PYTHON) scripts/approved_cells.py --approved $(OWN_TEST)/cells/approved.txt \
	  --dont-use $(OWN_TEST)/cells/dont_use.txt $(TEST_CASES)/cells/mixed.lib
	! $(PYTHON) scripts/audit_cells.py --approved $(OWN_TEST)/cells/approved.txt \
	  --dont-use $(OWN_TEST)/cells/dont_use.txt $(TEST_CASES)/cells/slvt_beside_fill.def \
	  > $(OWN_TEST)/audit.log 2>&1
	grep 'FAIL SLVT share 30.0% is over 28%' $(OWN_TEST)/audit.log

	INPUT=$(FINAL_DB) RESULT=$(OWN_TEST)/moved_pin.odb \
	  $(OPENROAD_PY) $(TEST_CASES)/floorplan/move_pin.py > $(OWN_TEST)/move_pin.log 2>&1
	! $(OPENROAD_PY) scripts/check_floorplan.py --final $(OWN_TEST)/moved_pin.odb \
	  --utilization $(CORE_UTILIZATION) --aspect-ratio $(ASPECT_RATIO) \
	  --scan-chains $(SCAN_CHAINS) --signal-layers $(SIGNAL_LAYERS) > $(OWN_TEST)/floorplan.log 2>&1
	grep "FAIL 1 pins off their edge or band, such as \['drain_valid'\]" $(OWN_TEST)/floorplan.log

	sed 's/^set_clock_uncertainty -hold .*/set_clock_uncertainty -hold 200 [all_clocks]/' $(SDC_FUNC) \
	  > $(OWN_TEST)/clock/hold_200.sdc
	grep -q '^set_clock_uncertainty -hold 200 ' $(OWN_TEST)/clock/hold_200.sdc
	! $(MAKE) --no-print-directory clock-report CLOCK_MATCH_PS=0.1 MACRO_LEAD_TOLERANCE_PS=0.1 \
	  CLOCK_SPREAD_SLOW_PS=1 CLOCK_SPREAD_FAST_PS=1 PORT_BRANCH_SLOW_PS=80 PORT_BRANCH_FAST_PS=60 \
	  PORT_LEAD_TOLERANCE_PS=0.1 \
	  SDC_FUNC=$(OWN_TEST)/clock/hold_200.sdc \
	  REPORTS=$(OWN_TEST)/clock LOGS=$(OWN_TEST)/clock > $(OWN_TEST)/clock.log 2>&1
	grep 'CLOCK FAIL: axi_clk mean lies' $(OWN_TEST)/clock.log
	grep 'CLOCK FAIL: .* leads by' $(OWN_TEST)/clock.log
	grep 'CLOCK FAIL: clk spread .* over 1.0 ps' $(OWN_TEST)/clock/clock_slow.txt
	grep 'CLOCK FAIL: clk spread .* over 1.0 ps' $(OWN_TEST)/clock/clock_fast.txt
	grep 'CLOCK FAIL: early branch leads by .* not 80.0 +/- 0.1 ps' $(OWN_TEST)/clock/clock_slow.txt
	grep 'CLOCK FAIL: early branch leads by .* not 60.0 +/- 0.1 ps' $(OWN_TEST)/clock/clock_fast.txt
	grep 'CLOCK FAIL: input port registers lead by .* not 0 +/- 0.1 ps' $(OWN_TEST)/clock/clock_slow.txt
	grep 'CLOCK FAIL: .* pins lead their registers by -\?[0-9.]* ps$$' $(OWN_TEST)/clock/clock_slow.txt
	grep 'hold uncertainty 200.0 ps' $(OWN_TEST)/clock/clock_fast.txt
	INPUT=$(FINAL_DB) RESULT=$(OWN_TEST)/sram_hold.odb \
	  $(OPENROAD_PY) $(TEST_CASES)/clock/plant_sram_hold.py > $(OWN_TEST)/plant_sram_hold.log 2>&1
	! $(MAKE) --no-print-directory clock-report CLOCK_DB=$(OWN_TEST)/sram_hold.odb \
	  REPORTS=$(OWN_TEST)/sram_hold LOGS=$(OWN_TEST)/sram_hold > $(OWN_TEST)/sram_hold.log 2>&1
	grep 'CLOCK FAIL: 1 hold buffers on SRAM inputs' $(OWN_TEST)/sram_hold.log
	@mkdir -p $(OWN_TEST)/handoff
	$(PYTHON) $(TEST_CASES)/handoff/drop_pin.py $(HANDOFF)/$(DESIGN).lef $(OWN_TEST)/handoff/drop_pin.lef
	! $(MAKE) --no-print-directory handoff-check CHECK_LEF=$(OWN_TEST)/handoff/drop_pin.lef > $(OWN_TEST)/handoff/drop_pin.log 2>&1
	grep 'HANDOFF FAIL' $(OWN_TEST)/handoff/drop_pin.log
	@echo "test-own-checks: every bad input failed its check"
