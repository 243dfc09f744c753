# ------------------------------------------------------------------------------
# pomelo_psa_eco2.toml : sign-off configuration of ECO 2, revision 2
# ------------------------------------------------------------------------------

include = "signoff/pomelo_psa.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco2/synth/pomelo_psa.v"
def   = "build/flow/results/asap7/pomelo_psa/base/8_eco2.def"
gds   = "build/flow/results/asap7/pomelo_psa/base/8_eco2.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The change starts from the routed database of release 1.3 (the output of
# its ECO stage), which make rebuilds from the frozen scripts, and is made in
# the metal layers alone:
#   base_layers  the chip team holds release 1.3's base masks, so every cell
#                and filler keeps its master and place
#   ports, pins  the block's pins are drawn in the top's layout already
#   pin_order    the digitizer's transport layer is laid out to this order
#   outline      die and core are fixed in the floorplan of the top
#   layers       M6 to M9 and the vias V5 to V8 are not given to the
#                change (specification, section 14.5); it routes on M2 to M5,
#                and reaches the cells' M1 pins through V1, whose landing
#                pads are drawn on M1
[frozen]
start  = "build/flow/results/asap7/pomelo_psa/base/7_eco.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "revision 2 is a metal-only change on the spare cells of release 1.3, whose base layers the chip team has taken"

# ------------------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------------------

# No cell added, removed, moved or resized: the change uses spare cells only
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

# The change's own 27 nets (specification, section 14.6); every other wire is
# held during its routing, so no neighbour is expected to move
[[goal]]
figure = "nets_rerouted"
max    = 27

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The flip-flops are swapped for scan flip-flops after the floorplan and
# stitched into 16 chains after placement, and the inferred clock gates get
# their test enable there too. With the scan enable held low the layout does
# what the synthesized netlist does.
[[inserted]]
hold   = { scan_en_i = 0 }
ports  = ["scan_in_i*", "scan_out_o*"]
stage  = "layout"
reason = "scan swap, chain stitching and the clock gates' test enables are made in layout, after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Both raw resets are sampled by a three-flop synchronizer in each clock domain.
[[crossing]]
scheme = "reset"
from   = ["rst_ni", "apb_presetn_i"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken only by psa_reset_sync chains in both domains"

# Commands and status cross by a four-phase handshake. Each request and
# acknowledge toggles only after the other side has answered, and is taken
# by a three-flop psa_sync chain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cmd_req_q", "u_apb_regs.cmd_ack_q", "u_apb_regs.status_req_q", "u_apb_regs.status_ack_q"]
reason = "handshake request and acknowledge flags, each held until the other side answers"

# The command registers stay unchanged from the request until the
# acknowledge returns, and the core copies them on the synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.window_q", "u_apb_regs.tuning_q", "u_apb_regs.channel_q", "u_apb_regs.bursts_q",
          "u_apb_regs.cmd_path_q", "u_apb_regs.cmd_arm_q", "u_apb_regs.cmd_abort_q"]
to     = ["u_apb_regs.core_*"]
reason = "configuration and command held in the APB domain during the handshake, loaded into core_* on the synchronized request"

# The status snapshot and the command result are held in the core domain
# until the APB side has acknowledged them.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.status_snapshot_q", "u_apb_regs.status_snapshot_saturated_q", "u_apb_regs.cmd_result_core_q"]
to     = ["u_apb_regs.copy_*", "u_apb_regs.cmd_result_q"]
reason = "status and result held in the core domain during the handshake, loaded in the APB domain on the synchronized request or acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr_i[0]", "apb_paddr_i[1]"]
reason = "the register map is word aligned, so the two low address bits are ignored"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
# The patched copy's testbench reads the patched cases, which +cases names
workload = "+test=workload +cases=build/eco2/src/tests/cases"
# Generated by scripts/power_sources.py from the floorplan DEF: bumps on a
# 40 um chessboard, 8 x 4, each a 16 um pad over the M9 straps.
sources.VDD = [
  ["M9", 6.210, 10.680],
  ["M9", 6.210, 16.680],
  ["M9", 6.210, 22.680],
  ["M9", 6.210, 90.680],
  ["M9", 6.210, 96.680],
  ["M9", 6.210, 102.680],
  ["M9", 11.610, 10.680],
  ["M9", 11.610, 16.680],
  ["M9", 11.610, 22.680],
  ["M9", 11.610, 90.680],
  ["M9", 11.610, 96.680],
  ["M9", 11.610, 102.680],
  ["M9", 17.010, 10.680],
  ["M9", 17.010, 16.680],
  ["M9", 17.010, 22.680],
  ["M9", 17.010, 90.680],
  ["M9", 17.010, 96.680],
  ["M9", 17.010, 102.680],
  ["M9", 44.010, 50.680],
  ["M9", 44.010, 56.680],
  ["M9", 44.010, 62.680],
  ["M9", 44.010, 130.680],
  ["M9", 44.010, 136.680],
  ["M9", 44.010, 142.680],
  ["M9", 49.410, 50.680],
  ["M9", 49.410, 56.680],
  ["M9", 49.410, 62.680],
  ["M9", 49.410, 130.680],
  ["M9", 49.410, 136.680],
  ["M9", 49.410, 142.680],
  ["M9", 54.810, 50.680],
  ["M9", 54.810, 56.680],
  ["M9", 54.810, 62.680],
  ["M9", 54.810, 130.680],
  ["M9", 54.810, 136.680],
  ["M9", 54.810, 142.680],
  ["M9", 87.210, 10.680],
  ["M9", 87.210, 16.680],
  ["M9", 87.210, 22.680],
  ["M9", 87.210, 90.680],
  ["M9", 87.210, 96.680],
  ["M9", 87.210, 102.680],
  ["M9", 92.610, 10.680],
  ["M9", 92.610, 16.680],
  ["M9", 92.610, 22.680],
  ["M9", 92.610, 90.680],
  ["M9", 92.610, 96.680],
  ["M9", 92.610, 102.680],
  ["M9", 98.010, 10.680],
  ["M9", 98.010, 16.680],
  ["M9", 98.010, 22.680],
  ["M9", 98.010, 90.680],
  ["M9", 98.010, 96.680],
  ["M9", 98.010, 102.680],
  ["M9", 125.010, 50.680],
  ["M9", 125.010, 56.680],
  ["M9", 125.010, 62.680],
  ["M9", 125.010, 130.680],
  ["M9", 125.010, 136.680],
  ["M9", 125.010, 142.680],
  ["M9", 130.410, 50.680],
  ["M9", 130.410, 56.680],
  ["M9", 130.410, 62.680],
  ["M9", 130.410, 130.680],
  ["M9", 130.410, 136.680],
  ["M9", 130.410, 142.680],
  ["M9", 135.810, 50.680],
  ["M9", 135.810, 56.680],
  ["M9", 135.810, 62.680],
  ["M9", 135.810, 130.680],
  ["M9", 135.810, 136.680],
  ["M9", 135.810, 142.680],
  ["M9", 168.210, 10.680],
  ["M9", 168.210, 16.680],
  ["M9", 168.210, 22.680],
  ["M9", 168.210, 90.680],
  ["M9", 168.210, 96.680],
  ["M9", 168.210, 102.680],
  ["M9", 173.610, 10.680],
  ["M9", 173.610, 16.680],
  ["M9", 173.610, 22.680],
  ["M9", 173.610, 90.680],
  ["M9", 173.610, 96.680],
  ["M9", 173.610, 102.680],
  ["M9", 206.010, 50.680],
  ["M9", 206.010, 56.680],
  ["M9", 206.010, 62.680],
  ["M9", 206.010, 130.680],
  ["M9", 206.010, 136.680],
  ["M9", 206.010, 142.680],
  ["M9", 211.410, 50.680],
  ["M9", 211.410, 56.680],
  ["M9", 211.410, 62.680],
  ["M9", 211.410, 130.680],
  ["M9", 211.410, 136.680],
  ["M9", 211.410, 142.680],
  ["M9", 216.810, 50.680],
  ["M9", 216.810, 56.680],
  ["M9", 216.810, 62.680],
  ["M9", 216.810, 130.680],
  ["M9", 216.810, 136.680],
  ["M9", 216.810, 142.680],
  ["M9", 243.810, 10.680],
  ["M9", 243.810, 16.680],
  ["M9", 243.810, 22.680],
  ["M9", 243.810, 90.680],
  ["M9", 243.810, 96.680],
  ["M9", 243.810, 102.680],
  ["M9", 249.210, 10.680],
  ["M9", 249.210, 16.680],
  ["M9", 249.210, 22.680],
  ["M9", 249.210, 90.680],
  ["M9", 249.210, 96.680],
  ["M9", 249.210, 102.680],
  ["M9", 254.610, 10.680],
  ["M9", 254.610, 16.680],
  ["M9", 254.610, 22.680],
  ["M9", 254.610, 90.680],
  ["M9", 254.610, 96.680],
  ["M9", 254.610, 102.680],
  ["M9", 287.010, 50.680],
  ["M9", 287.010, 56.680],
  ["M9", 287.010, 62.680],
  ["M9", 287.010, 130.680],
  ["M9", 287.010, 136.680],
  ["M9", 287.010, 142.680],
  ["M9", 292.410, 50.680],
  ["M9", 292.410, 56.680],
  ["M9", 292.410, 62.680],
  ["M9", 292.410, 130.680],
  ["M9", 292.410, 136.680],
  ["M9", 292.410, 142.680],
  ["M9", 297.810, 50.680],
  ["M9", 297.810, 56.680],
  ["M9", 297.810, 62.680],
  ["M9", 297.810, 130.680],
  ["M9", 297.810, 136.680],
  ["M9", 297.810, 142.680],
]
sources.VSS = [
  ["M9", 8.910, 50.680],
  ["M9", 8.910, 56.680],
  ["M9", 8.910, 62.680],
  ["M9", 8.910, 130.680],
  ["M9", 8.910, 136.680],
  ["M9", 8.910, 142.680],
  ["M9", 14.310, 50.680],
  ["M9", 14.310, 56.680],
  ["M9", 14.310, 62.680],
  ["M9", 14.310, 130.680],
  ["M9", 14.310, 136.680],
  ["M9", 14.310, 142.680],
  ["M9", 46.710, 10.680],
  ["M9", 46.710, 16.680],
  ["M9", 46.710, 22.680],
  ["M9", 46.710, 90.680],
  ["M9", 46.710, 96.680],
  ["M9", 46.710, 102.680],
  ["M9", 52.110, 10.680],
  ["M9", 52.110, 16.680],
  ["M9", 52.110, 22.680],
  ["M9", 52.110, 90.680],
  ["M9", 52.110, 96.680],
  ["M9", 52.110, 102.680],
  ["M9", 57.510, 10.680],
  ["M9", 57.510, 16.680],
  ["M9", 57.510, 22.680],
  ["M9", 57.510, 90.680],
  ["M9", 57.510, 96.680],
  ["M9", 57.510, 102.680],
  ["M9", 84.510, 50.680],
  ["M9", 84.510, 56.680],
  ["M9", 84.510, 62.680],
  ["M9", 84.510, 130.680],
  ["M9", 84.510, 136.680],
  ["M9", 84.510, 142.680],
  ["M9", 89.910, 50.680],
  ["M9", 89.910, 56.680],
  ["M9", 89.910, 62.680],
  ["M9", 89.910, 130.680],
  ["M9", 89.910, 136.680],
  ["M9", 89.910, 142.680],
  ["M9", 95.310, 50.680],
  ["M9", 95.310, 56.680],
  ["M9", 95.310, 62.680],
  ["M9", 95.310, 130.680],
  ["M9", 95.310, 136.680],
  ["M9", 95.310, 142.680],
  ["M9", 127.710, 10.680],
  ["M9", 127.710, 16.680],
  ["M9", 127.710, 22.680],
  ["M9", 127.710, 90.680],
  ["M9", 127.710, 96.680],
  ["M9", 127.710, 102.680],
  ["M9", 133.110, 10.680],
  ["M9", 133.110, 16.680],
  ["M9", 133.110, 22.680],
  ["M9", 133.110, 90.680],
  ["M9", 133.110, 96.680],
  ["M9", 133.110, 102.680],
  ["M9", 138.510, 10.680],
  ["M9", 138.510, 16.680],
  ["M9", 138.510, 22.680],
  ["M9", 138.510, 90.680],
  ["M9", 138.510, 96.680],
  ["M9", 138.510, 102.680],
  ["M9", 165.510, 50.680],
  ["M9", 165.510, 56.680],
  ["M9", 165.510, 62.680],
  ["M9", 165.510, 130.680],
  ["M9", 165.510, 136.680],
  ["M9", 165.510, 142.680],
  ["M9", 170.910, 50.680],
  ["M9", 170.910, 56.680],
  ["M9", 170.910, 62.680],
  ["M9", 170.910, 130.680],
  ["M9", 170.910, 136.680],
  ["M9", 170.910, 142.680],
  ["M9", 176.310, 50.680],
  ["M9", 176.310, 56.680],
  ["M9", 176.310, 62.680],
  ["M9", 176.310, 130.680],
  ["M9", 176.310, 136.680],
  ["M9", 176.310, 142.680],
  ["M9", 208.710, 10.680],
  ["M9", 208.710, 16.680],
  ["M9", 208.710, 22.680],
  ["M9", 208.710, 90.680],
  ["M9", 208.710, 96.680],
  ["M9", 208.710, 102.680],
  ["M9", 214.110, 10.680],
  ["M9", 214.110, 16.680],
  ["M9", 214.110, 22.680],
  ["M9", 214.110, 90.680],
  ["M9", 214.110, 96.680],
  ["M9", 214.110, 102.680],
  ["M9", 246.510, 50.680],
  ["M9", 246.510, 56.680],
  ["M9", 246.510, 62.680],
  ["M9", 246.510, 130.680],
  ["M9", 246.510, 136.680],
  ["M9", 246.510, 142.680],
  ["M9", 251.910, 50.680],
  ["M9", 251.910, 56.680],
  ["M9", 251.910, 62.680],
  ["M9", 251.910, 130.680],
  ["M9", 251.910, 136.680],
  ["M9", 251.910, 142.680],
  ["M9", 257.310, 50.680],
  ["M9", 257.310, 56.680],
  ["M9", 257.310, 62.680],
  ["M9", 257.310, 130.680],
  ["M9", 257.310, 136.680],
  ["M9", 257.310, 142.680],
  ["M9", 284.310, 10.680],
  ["M9", 284.310, 16.680],
  ["M9", 284.310, 22.680],
  ["M9", 284.310, 90.680],
  ["M9", 284.310, 96.680],
  ["M9", 284.310, 102.680],
  ["M9", 289.710, 10.680],
  ["M9", 289.710, 16.680],
  ["M9", 289.710, 22.680],
  ["M9", 289.710, 90.680],
  ["M9", 289.710, 96.680],
  ["M9", 289.710, 102.680],
  ["M9", 295.110, 10.680],
  ["M9", 295.110, 16.680],
  ["M9", 295.110, 22.680],
  ["M9", 295.110, 90.680],
  ["M9", 295.110, 96.680],
  ["M9", 295.110, 102.680],
]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The change keeps the committed abstract and digitizer pin order, so the
# ones that make views writes from the ECO layout must equal them.
[[rebuilt]]
committed = "handoff/pomelo_psa.lef"
built     = "build/views-eco2/handoff/pomelo_psa.lef"

[[rebuilt]]
committed = "handoff/digitizer_pin_order.txt"
built     = "build/views-eco2/handoff/digitizer_pin_order.txt"
