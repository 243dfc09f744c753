# ------------------------------------------------------------------------------
# pdn.tcl : power grid on M8 and M9 over the rails and banks
# ------------------------------------------------------------------------------

# Strap sizes: see the derivation at the end of this file.

# The grid is built in three passes, each on the wires of the one before:
# the rails with the M9 straps, then the M8 straps, then the banks. With M8
# in the first pass the rails would have to reach M8, which horizontal straps
# over horizontal rails cannot do, and with the banks in the same pass as M8
# no M8 strap is drawn. The flow runs the last pass.

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Rails and M9 straps
# ------------------------------------------------------------------------------

# Signals keep M1 to M7; the M9 straps reach the rails through via stacks.
# Stacks are two cuts wide so that they take few of the M3 to M7 tracks under
# the straps. A cut pitch of 0.114 um keeps the V6 and V8 cuts of every stack
# apart by the deck's spacing.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
pdngen

# ------------------------------------------------------------------------------
# M8 straps
# ------------------------------------------------------------------------------

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The banks' supplies run across them on M4. Every M9 strap that crosses a
# bank drops a stack onto each of its M4 supply lines; at a 5.4 um pitch each
# bank, 8.36 um wide or more, is crossed by straps of both nets.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name banks -macro -cells {fakeram7_256x32 fakeram_256x128} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

# Budget: 3% of 0.7 V, 21 mV on each rail.
#
# Load: the banks take 8 x 3 + 8 x 6 = 72 mW. The first synthesis estimates
# the standard cells at 206 mW (slow corner, the synthesis tool's default
# activity), so the grid is sized for about 280 mW, 0.40 A on each rail over
# the 44,400 um2 core.
#
# Feed: bumps on a 40 um chessboard (7 x 3), so each rail has 10 or 11 bumps,
# one for every 4,200 um2 (radius 36.7 um), carrying about 40 mA each. A bump
# is a 16 um pad over the straps (radius 8 um).
#
# Mesh: M8 and M9 both at about 0.4 ohm a square; straps 1.6 um wide every
# 5.4 um for each net give 0.4 x 5.4 / 1.6 = 1.35 ohm a square in each
# direction. The drop from a bump to the edge of its share of the mesh is
#   I R / (2 pi) x (ln(36.7 / 8) - 0.5) = 0.040 x 1.35 / 6.28 x 1.02 = 8.8 mV.
# Rails: a stack feeds 5.4 um of rail on each side, 13 uA at the estimated
# current density, through about 80 ohm of single cuts (two cuts wide here),
# and the M1 and M2 rails add under 0.5 mV, together about 1 mV.
#
# Total about 10 mV, 1.4% of the supply, which leaves half of the budget for
# the load's uncertainty before a workload has been run.
