# ============================================================================
# property_model.ys
# Yosys model of a property harness, started from reset
# ============================================================================

# Harness around the RTL as it stands
read_slang --top @TOP@ @SOURCES@
proc
flatten

# Only the harness's guarantees and invariants stay properties
delete t:$check c:environment_* c:invariant_* %u %d
delete t:$print
opt_expr -mux_undef
setundef -undriven -zero
setundef -zero

# Start state as for a mutant pair: every register at zero, one cycle of
# reset, the reset input free afterwards
async2sync
dffunmap
sim -zinit -clock @CLOCK@ -resetn @RESET@ -rstlen 1 -n 1 -w @TOP@
select -assert-min 1 t:$assert c:environment_* %i
rename @TOP@ miter
write_rtlil miter.il
