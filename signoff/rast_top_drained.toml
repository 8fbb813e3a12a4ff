# ----------------------------------------------------------------------------
# rast_top_drained.toml : sign-off of the STATUS.DRAINED ECO
# ----------------------------------------------------------------------------
include  = ["signoff/rast_top.limits.toml", "flow/top/power_sources.toml"]
design   = "designs/rast_top_drained.json"
patience = 6

[files]
synth = "build/rast_top_drained/1_synth.v"
odb   = "build/rast_top_drained/6_final.odb"
gds   = "build/rast_top_drained/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_top.shift.sdc"]

# Macros
[[macro]]
name  = "rast_tile"
lef   = "build/rast_tile/views/rast_tile.lef"
gds   = "build/rast_tile/6_final.gds"
lib   = { slow = "build/rast_tile/views/rast_tile.ss.lib", typical = "build/rast_tile/views/rast_tile.tt.lib", fast = "build/rast_tile/views/rast_tile.ff.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS[0] tells SEQ from NONSEQ; single registers treat both alike"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Clock-domain crossings between core_clk and fabric_clk
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, both edges synchronized by two flops without asynchronous clear, at the west and the east end"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "scan shift holds the reset inactive; the synchronizers stay out of the chains"

[[crossing]]
scheme = "synchroniser"
from   = ["commit_request"]
reason = "commit request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["commit_ack"]
reason = "commit acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.sync_stage2"]
reason = "STATUS.CORE_RESET, the synchronized core reset level read by software"

[[crossing]]
scheme = "synchroniser"
from   = ["core_idle"]
reason = "STATUS.core_idle, a level read by software"

[[crossing]]
scheme = "synchroniser"
from   = ["drained"]
reason = "STATUS.DRAINED, a level read by software"

[[crossing]]
scheme = "qualified"
from   = ["holding_config"]
reason = "holding register, stable while the request is high, captured on the synchronized request"

# ============================================================================
# ECO
# ============================================================================
# The ECO edits the released top's final database. Placement, pins and the
# clock tree of release 1.0.1 are kept; the three new flops join the tree as
# sinks.
[frozen]
start  = "build/rast_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["drained*", "u_config_slave.u_drained_status_sync.sync_stage*"]
reason = "the DRAINED register and its two synchronizer stages are new flops on the clock nets of core_idle and u_idle_status_sync; the ECO keeps the released logic of ahb_hrdata[3] and removes no cell (build/rast_top_drained/reports/5_eco.swept.txt lists none)"

# Targets derived in the specification, Section 13.3
[[goal]]
figure = "cells_added"
max    = 160

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 27

[[goal]]
figure = "nets_rerouted"
max    = 250
