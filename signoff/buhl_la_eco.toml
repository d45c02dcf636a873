# =============================================================================
# buhl_la_eco.toml : sign-off configuration of the metal-only ECO
# =============================================================================
include = "signoff/buhl_la.limits.toml"
name = "buhl_la_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# -----------------------------------------------------------------------------
# Frozen base layers
# -----------------------------------------------------------------------------
# The ECO reconnects cells of release 2.0 in metal. Its cells, fill,
# pins, outline, ports and clock tree stay those of the base, as do M8, M9
# and the vias on either side of M8.
[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only change of record bit 121 and of the reset synchronizers on the base layers of release 2.0"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# -----------------------------------------------------------------------------
# Goals of the 1.25 GHz speed grade (release 2.0)
# -----------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "power_mw"
max = 52.0

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/buhl_la_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/buhl_la_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement; scan_en low is functional operation"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, taken by the preset of the first stage of u_core_reset and asserted and released by its second stage on clk edges"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset, taken by the preset of the first stage of u_ring_reset and asserted and released by its second stage on ring_clk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_ring.request"]
reason = "commit request, held by the ring until acknowledged, into the core through u_commit_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_core.ack"]
reason = "commit acknowledge, held by the core until the request falls, back to the ring through u_commit_ring.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_active.table_valid"]
reason = "table-valid status level, read over the ring through u_commit_ring.u_valid_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
reason = "core-reset status level, read over the ring through u_commit_ring.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_staged.cal", "u_staged.thr", "u_staged.step"]
to     = ["u_active.tbl_cal", "u_active.tbl_thr", "u_active.step"]
reason = "staged table, held still by the ring while the commit request is high; the core copies it only on the synchronized request"

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["fb_data[21]", "fb_data[22]", "fb_data[23]", "fb_data[24]", "fb_data[25]", "fb_data[26]",
          "fb_data[27]", "fb_data[28]", "fb_data[29]", "fb_data[30]", "fb_data[31]"]
reason = "reserved bits of a feedback report, ignored by the interface's definition"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The workload run streams back-to-back users and then idles; full-load power
# is taken over the window that its figures name.
[power]
from_ns = "full_from_ns"
to_ns   = "full_to_ns"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[[rebuilt]]
committed = "eco/views/buhl_la.lef"
built     = "build/eco/views/buhl_la.lef"

[[rebuilt]]
committed = "eco/views/buhl_la_*.lib"
built     = "build/eco/views/buhl_la_*.lib"

[[rebuilt]]
committed = "eco/views/buhl_la_*.sdc"
built     = "build/eco/views/buhl_la_*.sdc"

# -----------------------------------------------------------------------------
# Faults of the patched bench: record bit 121 (interface, decision record)
# -----------------------------------------------------------------------------
# Each patch breaks one rule of the field; test=table_new must fail, and
# the reset and backpressure runs catch some too.
[[fault]]
patch = "eco/faults/table_new_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/table_new_every_record.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/table_new_one_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/table_new_error_record.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/table_new_error_takes_flag.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Fault of the patched bench: reset assertion (interface, resets)
# -----------------------------------------------------------------------------
# The second synchronizer stage presets again, so the handshake outputs
# fall between edges; test=resets must fail.
[[fault]]
patch = "eco/faults/reset_preset.patch"
fails = "bench"
