# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of pomelo_psa to ASAP7 cells
# ------------------------------------------------------------------------------

# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
if {![llength $rtl_files]} {
    error "synth.tcl: no RTL files given"
}
file mkdir $out_dir
set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, LVT first so that it sets the units and gives the flip-flops,
# then SLVT. RVT is read only for the constraints' port drivers and the clock
# gate that the wrapper instantiates; none of its cells may be chosen.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT SLVT RVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]]
    }
}
lappend libs $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x128.lib

# Barred cells
#   *xp* and *x1p*           the platform's congestion list
#   SDF*                     scan flip-flops come from the scan swap after floorplan
#   DFFHQx4 and the others   no scan twin, so the swap could not convert them
#   *_R                      RVT
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL*
    *_ASAP7_75t_R
}
read_liberty -dont_use $dont_use {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L
set_design_rules -keep_tap_names

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers stay as written, so that the register-by-register comparison
# with the RTL finds every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its name on its cells, so that cells can be counted by
# unit, while logic is still optimised across the module borders.
set_keep_hierarchy -all

read_rtl -top pomelo_psa -ignore_assertions {*}$rtl_files

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Stages and hints let the equivalence proofs follow the optimization
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                 > $out_dir/results.txt
report_power                   > $out_dir/power.txt
report_estimate                > $out_dir/estimate.txt
report_cell_usage              > $out_dir/cells_by_module.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_checks -path_count 50   > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/pomelo_psa.v

# Cells by unit, from the instance paths of the flat netlist. A path unit
# (g_path[p].u_path.u_NAME) counts for psa_NAME, with whatever lies below it.
set unit_cells {}
set cell_total 0
set cell_slvt  0
set netlist [open $out_dir/pomelo_psa.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+_ASAP7_75t_(\w+))\s+\\?(\S+)\s+\($} $line -> cell vt name]} {
        continue
    }
    incr cell_total
    if {$vt eq "SL"} { incr cell_slvt }
    set path [lrange [split $name .] 0 end-1]
    if {[regexp {^g_path\[(\d+)\]$} [lindex $path 0] -> index] && [lindex $path 1] eq "u_path"} {
        set unit [expr {[llength $path] > 2 ? [lindex $path 2] : "u_path"}]
        set unit "[string map {u_ psa_} $unit] path$index"
    } elseif {[llength $path]} {
        set unit [string map {u_ psa_} [lindex $path 0]]
    } else {
        set unit pomelo_psa
    }
    dict incr unit_cells $unit
}
close $netlist

set summary [open $out_dir/units.txt w]
puts $summary [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $summary [format "%-24s %8d" $unit [dict get $unit_cells $unit]]
}
puts $summary ""
puts $summary [format "standard cells %d, SLVT %d (%.1f%%)" $cell_total $cell_slvt [expr {100.0 * $cell_slvt / max($cell_total, 1)}]]
close $summary
