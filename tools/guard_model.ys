# ============================================================================
# guard_model.ys
# Yosys model of a property harness with free macro data
# ============================================================================

# Harness around the RTL as it stands, with macro stand-ins that leave their
# outputs undriven
read_slang @DEFINES@ --top @TOP@ @SOURCES@
proc
flatten

# Only the harness's guarantees and invariants stay properties
delete t:$check c:environment_* c:invariant_* %u %d
delete t:$print
opt_expr -mux_undef

# Undriven nets take a free value in every cycle, which covers any read data
# of the stand-ins; the remaining x bits are set to zero as in the other models
setundef -undriven -anyseq
setundef -zero

# Start state as for a mutant pair: every register at zero, one cycle of
# reset, the reset input free afterwards
async2sync
dffunmap
sim -zinit -clock @CLOCK@ -resetn @RESET@ -rstlen 1 -n 1 -w @TOP@
select -assert-min 1 t:$assert c:environment_* %i
rename @TOP@ miter
write_rtlil miter.il
