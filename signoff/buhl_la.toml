# =============================================================================
# buhl_la.toml : sign-off configuration of the block
# =============================================================================
include = "signoff/buhl_la.limits.toml"
name = "buhl_la"
design = "design.json"

# -D flow=FOLDER judges a layout built in another folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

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
reason = "core reset, asserted asynchronously and released through the two-stage reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released through the two-stage reset synchronizer u_ring_reset"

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
# make views writes them from the final layout; the committed copies are the
# hand-off's.
[[rebuilt]]
committed = "views/buhl_la.lef"
built     = "build/views/buhl_la.lef"

[[rebuilt]]
committed = "views/buhl_la_*.lib"
built     = "build/views/buhl_la_*.lib"

[[rebuilt]]
committed = "views/buhl_la_*.sdc"
built     = "build/views/buhl_la_*.sdc"

# -----------------------------------------------------------------------------
# Faults: the offset range -2048..2047 (interface, offset operations)
# -----------------------------------------------------------------------------
# Each patch breaks one bound of the offsets unit; test=offsets must fail.
[[fault]]
patch = "tests/faults/offset_range_4096.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_max_2046.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_max_2048.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_min_2047.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_min_2049.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/set_offset_unlimited.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Goals of the 1.25 GHz speed grade (release 2.0)
# -----------------------------------------------------------------------------
# 52.0 mW is 15.6 mW of fixed macro figures and 10% above the 33.1 mW that
# the rest of release 1.3's 45.40 mW takes at 1.25 GHz for the same energy
# per user.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "power_mw"
max = 52.0
