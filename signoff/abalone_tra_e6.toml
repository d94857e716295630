# ------------------------------------------------------------------------------
# abalone_tra_e6.toml
# Sign-off configuration of the six-engine derivative
# ------------------------------------------------------------------------------

include = "signoff/abalone_tra_e6.limits.toml"
name    = "abalone_tra_e6"
design  = "designs/abalone_tra_e6.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/abalone_tra_e6_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/abalone_tra_e6_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports get a fifth of the period in each mode, chain 15 of clk_ring's
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# In shift the functional ports keep their functional budgets
[[timing.port]]
name      = "det_*"
modes     = ["shift"]
input_ns  = [0.0, 3.85]

[[timing.port]]
name      = "c1_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "pass_in_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]

[[timing.port]]
name      = "pass_out_*"
modes     = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# ------------------------------------------------------------------------------
# Benches beyond the locked one
# ------------------------------------------------------------------------------

# Cases of the derivative at the ports alone: every ERASED counter past
# 8,192, waves of jobs on every engine and grant position, the two jobs of
# each track buffer granted in one cycle with the odd track's the older,
# and missed marks of both parities on every track. A release run counts
# the locked bench alone.
[[extra_bench]]
top      = "derivative_cases_tb"
files    = ["build/fix-src/tb/tra_model_pkg.sv", "build/fix-src/tb/derivative_cases_tb.sv"]
plusargs = ["+case=erased_counts", "+case=engine_waves", "+case=engine_waves_held", "+case=pair_order",
            "+case=missed_marks"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The platform's copy of this view states its output capacitance limit in
# farads against a unit of picofarads, so the kit's own view is named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/e6/1_synth.v"
def   = "build/e6/final.def"
gds   = "build/e6/final.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this die;
# a release run of a block of this size leaves them out as well. They are
# run outside the sign-off on the final GDS.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test mode takes the resets past their synchronizers, and the tester holds them inactive while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ring_node.request", "*u_ring_bridge.ring_active"]
reason = "ring request and ring running status into the core bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ring_bridge.acknowledge", "*u_ring_bridge.core_ready"]
reason = "core acknowledge and core ready into the ring node"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_node.request_write", "*u_ring_node.request_address", "*u_ring_node.request_data"]
reason = "held while the request is raised; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["*u_register_file.response_data", "*u_register_file.response_refused"]
reason = "held until the acknowledge is dropped; the ring takes them on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Faults of the review's high findings
# ------------------------------------------------------------------------------

# The derivative reads the patched copy in build/fix-src, so each fault,
# planted in rtl/, reaches its design only once make lays the copy anew

# Finding R1: c1_ready registered at its pin
[[fault]]
patch   = "tests/cases/faults/c1_ready_registered.patch"
fails   = "bench:run/test=c1_stall,seed=1"
build   = "make fix-source"
release = true

# Finding R2: no displaced job, so misframed words below L leave clear
[[fault]]
patch   = "tests/cases/faults/displaced_rule_removed_patched.patch"
fails   = "bench:run/test=slips,seed=1"
build   = "make fix-source"
release = true

# Finding R5: one more stage on the track buffers' read data
[[fault]]
patch   = "tests/cases/faults/recovery_read_stage.patch"
fails   = "bench:run/test=full_drop,seed=1"
build   = "make fix-source"
release = true

# Finding R10: a missed mark erases nothing
[[fault]]
patch   = "tests/cases/faults/missed_mark_kept.patch"
fails   = "bench:run/test=missed_marks,seed=1"
build   = "make fix-source"
release = true
