# ============================================================================
# mutant_pair.ys
# Yosys model of a mutant pair harness, started from reset
# ============================================================================

# Harness with the RTL and the renamed mutant side by side
read_slang --top @TOP@ @SOURCES@
proc
flatten

# Only the harness's comparison, invariants and assumed guarantees stay;
# the RTL's assertions assume a context that free inputs break
delete t:$check c:outputs_agree c:invariant_* c:environment_* %u %u %d
delete t:$print
opt_expr -mux_undef
setundef -undriven -zero
setundef -zero

# Start state: every register at zero, then one cycle of reset, after which
# the reset input is free like the others
async2sync
dffunmap
sim -zinit -clock @CLOCK@ -resetn @RESET@ -rstlen 1 -n 1 -w @TOP@
select -assert-count 1 t:$assert c:outputs_agree %i
rename @TOP@ miter
write_rtlil miter.il
