# ============================================================================
# organetto_tq_2p1.toml    Sign-off of release 2.1, the grade with spares
# ============================================================================

include  = "signoff/organetto_tq_1p6ghz.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/organetto_tq.v"
def   = "build/flow/spare/organetto_tq.def"
gds   = "build/flow/spare/organetto_tq.gds"

# ----------------------------------------------------------------------------
# The 2.0 layout that the spares are added to
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/organetto_tq.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*"]
reason = "the spare cells, their tie cells and tie nets are added, and each spare flop's clock pin joins the leaf net of the register beside it as a new sink; the fill is taken out and placed again around them"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 3000

# 2.0 at the workload, 223.09 mW in run 25, plus 1%
[[goal]]
figure = "power_mw"
max    = 225.3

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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Port drivers, loads and the budgets of the test ports
# ----------------------------------------------------------------------------

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in func: timed at about half a clk period, so none is unconstrained
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.312]
output_ns = [0.0, 0.312]

# Every port in shift mode, against its own clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Hand-off views, held equal to the ones built from the layout
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release_2_1/organetto_tq.lef"
built     = "build/flow/views_2_1/organetto_tq.lef"

[[rebuilt]]
committed = "views/release_2_1/organetto_tq_slow.lib"
built     = "build/flow/views_2_1/organetto_tq_slow.lib"

[[rebuilt]]
committed = "views/release_2_1/organetto_tq_fast.lib"
built     = "build/flow/views_2_1/organetto_tq_fast.lib"

[[rebuilt]]
committed = "views/release_2_1/organetto_tq_spares.txt"
built     = "build/flow/views_2_1/organetto_tq_spares.txt"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_data[171]", "in_data[172]", "in_data[173]"]
reason = "the row field of in_data is not read: the dispatcher counts a block's rows itself and closes the block after row 7"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_scaling_list.u_list_registers.commit_request", "u_scaling_list.u_commit_crossing.commit_acknowledge", "u_scaling_list.u_commit_crossing.tables_ready"]
reason = "four-phase commit request and acknowledge, and the tables-ready status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_scaling_list.u_list_registers.shadow", "u_scaling_list.u_list_registers.shadow_rounding"]
to     = ["u_scaling_list.u_commit_crossing.weights", "u_scaling_list.u_commit_crossing.rounding"]
reason = "the shadow list and offset are held while the commit request or its acknowledge is high, and the clk side copies them only on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.sync_rst_n"]
modes  = ["func"]
reason = "clk reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.sync_rst_n"]
modes  = ["func"]
reason = "ring_clk reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["in_ready_held", "request_ready_held", "lvl_forward_valid", "u_rec_forward.out_valid", "u_response_forward.out_valid"]
reason = "the valid and ready flops at the clk output pins clear on rst_n itself, so the ports are low as soon as rst_n falls; at the release the synchronized reset still holds their inputs low for two edges, so the release cannot change them"
