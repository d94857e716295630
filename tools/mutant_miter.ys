# ============================================================================
# mutant_miter.ys
# Yosys miter of the RTL and a mutant, started from reset
# ============================================================================

# Designs
read_slang --top @TOP@ --ignore-assertions @GOLDEN_SOURCES@
proc
flatten
opt_expr -mux_undef
rename @TOP@ golden
design -stash golden

read_slang --top @TOP@ --ignore-assertions @MUTANT_SOURCES@
proc
flatten
opt_expr -mux_undef
rename @TOP@ mutant
design -stash mutant

# Miter
design -copy-from golden golden
design -copy-from mutant mutant
miter -equiv -flatten -make_assert golden mutant miter
hierarchy -top miter
setundef -undriven -zero
setundef -zero

# Start state: every register at zero, then one cycle of reset, after which
# the reset input is free like the others
async2sync
dffunmap
sim -zinit -clock in_@CLOCK@ -resetn in_@RESET@ -rstlen 1 -n 1 -w miter
write_rtlil miter.il
