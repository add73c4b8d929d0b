# ============================================================================
# gf64_mul.ys  AIG model of the multiplier check
# ============================================================================

prep -top gf64_mul_check
flatten

# Uninitialized flops get a free start value
async2sync
chformal -assume -early
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast

techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
