# ------------------------------------------------------------------------------
# abalone_tra_eco_fix.toml
# Sign-off configuration of the patched base's timing ECO
# ------------------------------------------------------------------------------

include = "signoff/abalone_tra.limits.toml"
name    = "abalone_tra-eco-fix"
design  = "designs/abalone_tra_fix.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/abalone_tra_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/abalone_tra_shift.sdc"]

# ------------------------------------------------------------------------------
# ECO port budgets
# ------------------------------------------------------------------------------

# The detectors' outputs arrive 0.75 ns later, and the C1 decoder takes its
# data 0.8 ns earlier; c1_ready keeps 3.2 ns. In func the locked entries of
# the same ports match first, so these bind in shift only.
[[timing.port]]
name      = "det_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.85]

[[timing.port]]
name      = "c1_data*"
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "c1_erase*"
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "c1_first"
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "c1_valid"
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]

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
name      = "c1_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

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

# The ECO changes no function, so the frozen netlist stands for synthesis
[files]
synth = "build/fix/final.v"
def   = "build/eco-fix/final.def"
gds   = "build/eco-fix/final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# Function, clock tree, placed cells, port names, pin order and outline stay,
# and TopMetal1 with its vias holds only the power grid. Pin shapes, netlist
# and base layers are left out: the pass-through pins move, and buffers are
# added in the rows.
[frozen]
start  = "build/fix/final.def"
keep   = ["logic", "clock_tree", "placement", "ports", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]

# ------------------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_resized + cells_moved"
max    = 1500

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this die;
# a release run of a block of this size leaves them out as well.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the frozen netlist holds the chains"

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
