# ============================================================================
# Makefile  Formal proof of the GF(2^64) multiplier
# ============================================================================

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/formal
SOURCES := $(ROOT)/rtl/gf64_mul.sv $(ROOT)/tests/formal/gf64_mul_reference.sv $(ROOT)/tests/formal/gf64_mul_check.sv

.PHONY: gf64_mul

# Neither smtbmc z3 nor abc pdr finishes on this XOR miter (z3 ran 30 min at
# step 3), so ABC unrolls four frames and proves them by SAT sweeping (iprove),
# which takes about 10 s. Four frames from a free start state are a complete
# proof here because the multiplier is a feed-forward pipeline without reset.
gf64_mul:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/gf64_mul_yosys.log \
	  -p "read_slang $(SOURCES) --top gf64_mul_check" \
	  -p "script $(ROOT)/tests/formal/gf64_mul.ys" \
	  -p "write_aiger -zinit $(BUILD)/gf64_mul.aig"
	cd $(BUILD) && yosys-abc -c "read_aiger gf64_mul.aig; fold; strash; frames -F 4 -i; strash; iprove -v" > gf64_mul_abc.log
	@tail -n 1 $(BUILD)/gf64_mul_abc.log
	@grep -q "^UNSATISFIABLE" $(BUILD)/gf64_mul_abc.log
