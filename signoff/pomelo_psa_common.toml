# ------------------------------------------------------------------------------
# pomelo_psa_common.toml : sign-off settings of both speed grades
# ------------------------------------------------------------------------------

# Both grades judge one layout, so the files, macros, scan, crossings, power
# feed, own faults and hand-off views are the same for each.

[files]
synth = "build/flow/results/asap7/pomelo_psa/base/1_2_yosys.v"
def   = "build/flow/results/asap7/pomelo_psa/base/7_eco.def"
gds   = "build/flow/results/asap7/pomelo_psa/base/7_eco.gds"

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

# The Welford unit's two products run over registers whose sum alone is used:
# carry-save rows, the quotient taken from their sum, Booth digits and the
# halves of the second product. Synthesis may move a bit from one row of a
# sum to the other, which the register-by-register check cannot pair, while
# the proof of the final netlist against the RTL (make equiv-final, registers
# free) finds the outputs and bank pins equal.
[[retimed]]
registers = ["g_path[*].u_path.u_welford.w4_rows_q*", "g_path[*].u_path.u_welford.w5_quotient_q*",
             "g_path[*].u_path.u_welford.w6_booth_q*", "g_path[*].u_path.u_welford.w7_rows_q*",
             "g_path[*].u_path.u_welford.w8_high_q*", "g_path[*].u_path.u_welford.w8_low_q*"]
reason    = "registers of the Welford products, whose bits synthesis may move between the terms of a sum; proved by make equiv-final"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The testbench again, with the path clock gate check bound to the design. The
# bench of design.json may not reach inside the design, and a gate held open
# changes nothing at the ports, so the check runs as a bench of its own.
[[extra_bench]]
top      = "pomelo_psa_tb"
files    = ["tb/psa_tb_pkg.sv", "tb/psa_tb_apb.sv", "tb/psa_tb_digitizer.sv", "tb/psa_tb_stream.sv",
            "tb/pomelo_psa_tb.sv", "tb/psa_gate_check.sv"]
plusargs = ["+test=workload", "+test=windows", "+test=long", "+test=saturation", "+test=triggers",
            "+test=abort", "+test=backpressure", "+test=reset_core", "+test=reset_apb", "+test=reset_both",
            "+test=registers", "+test=workload_swap"]

# Cases on both paths at the defaults: writes queued at a bank behind its
# reads (W = 17 back to back), the top digit of the M2 product, the aligner's
# Q above its field, and the header's distance from the last window on each
# path. The gate check is bound here too.
[[extra_bench]]
top      = "psa_two_path_tb"
files    = ["tb/psa_tb_pkg.sv", "tb/psa_tb_apb.sv", "tb/psa_tb_digitizer.sv", "tb/psa_tb_stream.sv",
            "tb/psa_gate_check.sv", "tb/psa_two_path_tb.sv"]
plusargs = ["+test=queue", "+test=farrow_q", "+test=latency"]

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
# Own checks seen failing
# ------------------------------------------------------------------------------

# Each fault damages a copy of one built file, or patches the RTL, and one of
# the project's own checks must fail on it. The make targets are given their
# layout stage as up to date (-o), because the copy holds only part of the
# build and make would otherwise start the layout again.

[[fault]]
name    = "slice_register_moved"
build   = "python3 tests/faults/move_slice_register.py"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/7_eco.gds" check-slices'
says    = "registers off their sites"
needs   = ["build/flow/results/asap7/pomelo_psa/base/slices.txt",
           "build/flow/results/asap7/pomelo_psa/base/7_eco.def"]

[[fault]]
name    = "slvt_share_exceeded"
build   = "python3 tests/faults/swap_to_slvt.py"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/7_eco.gds" check-vt-share'
says    = "check_vt_share: FAIL"
needs   = ["build/flow/results/asap7/pomelo_psa/base/7_eco.def"]

[[fault]]
name    = "spare_output_connected"
build   = "python3 tests/faults/connect_spare_output.py"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/7_eco.gds" check-spares'
says    = "is connected to"
needs   = ["build/flow/results/asap7/pomelo_psa/base/7_eco.def"]

[[fault]]
name    = "core_rows_trimmed"
build   = "python3 tests/faults/trim_core_rows.py"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/2_floorplan.def" check-utilization'
says    = "check_utilization: core aspect"
needs   = ["build/flow/results/asap7/pomelo_psa/base/2_floorplan.def",
           "build/synth/pomelo_psa.v"]

[[fault]]
name    = "results_pin_on_west_edge"
build   = "python3 tests/faults/pin_to_west.py"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/3_place.def" check-floorplan'
says    = "FAIL pins on their edges"
needs   = ["build/flow/results/asap7/pomelo_psa/base/2_floorplan.def",
           "build/flow/results/asap7/pomelo_psa/base/3_place.def",
           "build/flow/results/asap7/pomelo_psa/base/scan_chains.txt"]

[[fault]]
name    = "port_clock_leaf_resistive"
build   = "python3 tests/faults/slow_port_clock.py"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/7_eco.gds" check-port-skew'
says    = "check_port_skew: beyond the limit:"
needs   = ["build/flow/results/asap7/pomelo_psa/base/7_eco.def",
           "build/flow/results/asap7/pomelo_psa/base/7_eco.spef"]

# The constraints set no clock-path slew limit, so the copy gets one that the
# clock trunks miss.
[[fault]]
name    = "clock_slew_limit_missed"
build   = "sh tests/faults/limit_clock_slew.sh"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/7_eco.gds" check-clock-slew'
says    = "check_clock_slew: over the limit:"
needs   = ["build/flow/results/asap7/pomelo_psa/base/7_eco.def",
           "build/flow/results/asap7/pomelo_psa/base/7_eco.spef"]

[[fault]]
name    = "scan_link_open"
build   = "python3 tests/faults/unstitch_scan_flop.py"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/7_eco.gds" test-scan'
says    = "scan_tb: 1 chains failed"
needs   = ["build/flow/results/asap7/pomelo_psa/base/7_eco.v",
           "build/flow/results/asap7/pomelo_psa/base/scan_chains.txt"]

[[fault]]
name    = "tvalid_reset_lost"
patch   = "tests/faults/tvalid_no_reset.patch"
command = "make test-reset-x"
says    = "res_tvalid_o x"

[[fault]]
name    = "router_short"
build   = "sh tests/faults/add_router_violation.sh"
command = 'make -o "$(pwd -P)/build/flow/results/asap7/pomelo_psa/base/5_route.def" check-route'
says    = "check_route: FAIL 1 router violations"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed abstract and digitizer pin order must equal the ones that
# make views writes from the routed block, and make handoff copies over.
[[rebuilt]]
committed = "handoff/pomelo_psa.lef"
built     = "build/views/handoff/pomelo_psa.lef"

[[rebuilt]]
committed = "handoff/digitizer_pin_order.txt"
built     = "build/views/handoff/digitizer_pin_order.txt"
