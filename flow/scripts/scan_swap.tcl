# ------------------------------------------------------------------------------
# scan_swap.tcl : replace every flip-flop by its scan twin
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable
set scan_en_bterm [$block findBTerm scan_en_i]
if { $scan_en_bterm == "NULL" } {
  error "scan_swap: the block has no port scan_en_i"
}
set scan_en [$scan_en_bterm getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en_i]
  $scan_en_bterm connect $scan_en
}

# Swap DFFHQN to SDFH
# The SI pin is tied to the flop's own QN until the chains are stitched, which keeps
# every new net local and leaves the first global placement undisturbed.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    continue
  }
  set scan_master [$db findMaster SDFHx$drive$suffix]
  if { $scan_master == "NULL" } {
    error "scan_swap: no scan twin SDFHx$drive$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]

  $inst rename "${name}__dff"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  if { $q_net == "NULL" } {
    set q_net [odb::dbNet_create $block "${name}__qn"]
  }
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clk_net
  [$scan_inst findITerm QN] connect $q_net
  [$scan_inst findITerm SI] connect $q_net
  [$scan_inst findITerm SE] connect $scan_en

  # The port column's fence holds the digitizer registers
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  if { $status != "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  dict incr swapped SDFHx$drive$suffix
}

# Clock gate test enables
# Synthesis ties SE of the gates it infers low, which would stop their
# registers in shift. Each such tie is removed once it drives nothing.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set old_net [$se getNet]
  if { $old_net == $scan_en } {
    continue
  }
  if { $old_net != "NULL" } {
    $se disconnect
    lappend ties $old_net
  }
  $se connect $scan_en
  incr gates
}
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach driver $drivers {
    if { ![string match TIE* [[$driver getMaster] getName]] } {
      error "scan_swap: [$net getName] held a clock gate's SE but is driven by [[$driver getMaster] getName]"
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan_swap: $gates clock gates moved to scan_en_i, $removed tie cells removed"

# Report and check
set total 0
dict for {master count} $swapped {
  puts [format "scan_swap: %-22s %7d" $master $count]
  incr total $count
}
puts "scan_swap: $total flip-flops swapped to scan flip-flops"

set left {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $left] > 0 } {
  foreach item [lrange $left 0 19] {
    puts "scan_swap: not a scan flip-flop: $item"
  }
  error "scan_swap: [llength $left] storage cells are not scan flip-flops"
}
