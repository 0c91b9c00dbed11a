# ============================================================================
# conilon_dbt_eco1.toml : sign-off configuration of ECO 1 on release 1.1
# ============================================================================

include  = "signoff/conilon_dbt.limits.toml"
name     = "conilon_dbt_eco1"
design   = "build/conilon_dbt_eco1/design.json"
patience = 3

# The power run's workload: skip_empty at 0, its reset value. The figure at
# 1 comes from -D workload="test=workload +skip_empty" with --only power.
[vars]
workload = "test=workload"

# The patched copy, its synthesis and the ECO'd layout
[files]
synth = "build/conilon_dbt_eco1/1_synth.v"
def   = "build/conilon_dbt_eco1/11_final.def"
gds   = "build/conilon_dbt_eco1/11_final.gds"

[platform]
lef = ["build/conilon_dbt/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[power]
workload = "$workload"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

# The kit's model ORs writes into the old word; the abstract macro is
# assumed to overwrite, as the project's model does.
[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_cdc.req", "u_control_cdc.ack", "u_status_cdc.req", "u_status_cdc.ack"]
reason = "four-phase handshake: request and acknowledgment each enter a two-flop dbt_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_control_cdc.hold", "u_status_cdc.hold"]
to     = ["u_control_cdc.dst_data", "u_status_cdc.dst_data"]
reason = "the hold register is stable while the request is high and is captured on the synchronized request"

# ----------------------------------------------------------------------------
# Ports the specification's budgets leave out
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name     = "ring_rst_n"
modes    = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Frozen start and ECO size
# ----------------------------------------------------------------------------

# Placement is not kept, because the gates that the patch leaves without a
# load are removed. No start cell may move, which the goal below holds.
[frozen]
start  = "build/conilon_dbt/11_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_control_cdc.hold[12]*", "u_control_cdc.dst_data[12]*"]
reason = "the two registers of control bit 12, removed by synthesis in release 1.1, are restored by ECO 1 as new sinks of ring_clk and clk"

# Bounds from the plan's counts, derived in the ECO's notes (section 3)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1233

[[goal]]
figure = "cells_removed"
max    = 642

[[goal]]
figure = "nets_rerouted"
max    = 1642

# ----------------------------------------------------------------------------
# Faults of the review's hazards
# ----------------------------------------------------------------------------

# Release 1.1's faults, planted in the checkout's RTL and carried into the
# patched copy by its rebuild
[[fault]]
name  = "sram_or_write"
patch = "tests/faults/sram_or_write.patch"
build = "make eco1_src"
fails = "bench"

[[fault]]
name  = "look_fold_dropped"
patch = "tests/faults/look_fold_dropped.patch"
build = "make eco1_src"
fails = "bench"

[[fault]]
name  = "clean_ignores_issue"
patch = "tests/faults/clean_ignores_issue.patch"
build = "make eco1_src"
fails = "bench"

[[fault]]
name  = "merge_over_pick"
patch = "tests/faults/merge_over_pick.patch"
build = "make eco1_src"
fails = "bench"

[[fault]]
name  = "ring_no_idle_wait"
patch = "tests/faults/ring_no_idle_wait.patch"
build = "make eco1_src"
fails = "bench"

# The crossings check reads files.def, so the build puts the floorplan of the
# resynthesized patched netlist in place of the final layout.
[[fault]]
name  = "sync_one_flop"
patch = "tests/faults/sync_one_flop.patch"
build = "make eco1_fault_floorplan THREADS=1"
fails = "crossings"

# ECO 1's own hazards, planted in the patched copy
[[fault]]
name  = "drop_ignores_skip"
build = "make eco1_src && patch -p1 -s -d build/conilon_dbt_eco1/src < eco/eco1/faults/drop_ignores_skip.patch"
fails = "bench"

[[fault]]
name  = "credit_one_decrement"
build = "make eco1_src && patch -p1 -s -d build/conilon_dbt_eco1/src < eco/eco1/faults/credit_one_decrement.patch"
fails = "bench"
