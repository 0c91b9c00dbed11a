# ============================================================================
# conilon_dbt_spares.toml : sign-off of the tape-out base at 1 GHz
# ============================================================================

include  = "signoff/conilon_dbt_g1000.limits.toml"
name     = "conilon_dbt_spares"
design   = "build/conilon_dbt_spares/design.json"
patience = 3

# The power run's workload: skip_empty at 0, its reset value. The figure at
# 1 comes from -D workload="test=workload +skip_empty" with --only power.
[vars]
workload = "test=workload"

# The base's synthesis and layout
[files]
synth = "build/conilon_dbt_spares/1_synth.v"
def   = "build/conilon_dbt_spares/11_final.def"
gds   = "build/conilon_dbt_spares/11_final.gds"

[platform]
lef = ["build/conilon_dbt_spares/tech/asap7_tech_m7.lef",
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
sdc  = ["constraints/g1000/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g1000/shift.sdc"]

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
input_ns = [0.0, 0.451]

[[timing.port]]
name     = "ring_rst_n"
modes    = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.451]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.451]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.451]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Faults of the review's hazards
# ----------------------------------------------------------------------------

# Release 1.1's faults, planted in the checkout's RTL and carried into the
# base's copy by its rebuild
[[fault]]
name  = "sram_or_write"
patch = "tests/faults/sram_or_write.patch"
build = "make spares_src"
fails = "bench"

[[fault]]
name  = "look_fold_dropped"
patch = "tests/faults/look_fold_dropped.patch"
build = "make spares_src"
fails = "bench"

[[fault]]
name  = "clean_ignores_issue"
patch = "tests/faults/clean_ignores_issue.patch"
build = "make spares_src"
fails = "bench"

[[fault]]
name  = "merge_over_pick"
patch = "tests/faults/merge_over_pick.patch"
build = "make spares_src"
fails = "bench"

[[fault]]
name  = "ring_no_idle_wait"
patch = "tests/faults/ring_no_idle_wait.patch"
build = "make spares_src"
fails = "bench"

# The crossings check reads files.def, so the build puts the floorplan of the
# resynthesized netlist in place of the base's final layout.
[[fault]]
name  = "sync_one_flop"
patch = "tests/faults/sync_one_flop.patch"
build = "make spares_fault_floorplan THREADS=1"
fails = "crossings"

# ECO 1's hazards, planted in the base's copy
[[fault]]
name  = "drop_ignores_skip"
build = "make spares_src && patch -p1 -s -d build/conilon_dbt_spares/src < eco/eco1/faults/drop_ignores_skip.patch"
fails = "bench"

[[fault]]
name  = "credit_one_decrement"
build = "make spares_src && patch -p1 -s -d build/conilon_dbt_spares/src < eco/eco1/faults/credit_one_decrement.patch"
fails = "bench"

# The grade's own hazard: the queue's count selected by wb_ready
[[fault]]
name  = "accept_without_valid"
build = "make spares_src && patch -p1 -s -d build/conilon_dbt_spares/src < grade/g1000/faults/accept_without_valid.patch"
fails = "bench"

# The base's own hazards: an acknowledgment in the cycle of the only
# writeback's acceptance, and a through-bus word loaded at a reset's start
[[fault]]
name  = "ack_before_accept"
build = "make spares_src && patch -p1 -s -d build/conilon_dbt_spares/src < spares/faults/ack_before_accept.patch"
fails = "bench"

[[fault]]
name  = "xbar_load_in_reset"
build = "make spares_src && patch -p1 -s -d build/conilon_dbt_spares/src < spares/faults/xbar_load_in_reset.patch"
fails = "bench"

# A notice that takes the line at which the scan waits, followed at once by
# an issue from another bank
[[fault]]
name  = "issue_after_notice_take"
build = "make spares_src && patch -p1 -s -d build/conilon_dbt_spares/src < spares/faults/issue_after_notice_take.patch"
fails = "bench"
