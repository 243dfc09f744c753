# ------------------------------------------------------------------------------
# path_classes.tcl : worst paths of a sign-off session by class
# ------------------------------------------------------------------------------

# One sign-off corner directory (timing/MODE/CORNER) a run:
#   CLASSES_RUN=DIR [CLASSES_OUT=FILE [CLASSES_SLACK=PS]] \
#     [CLASSES_QUERIES=FILE CLASSES_QUERY_OUT=FILE] \
#     openroad -no_init -no_splash -threads 4 -exit scripts/path_classes.tcl
# CLASSES_OUT gets the worst path of every setup endpoint under CLASSES_SLACK
# (default 0). A query line is: label max|min from to, where from and to are
# cells:REGEXP, ports:REGEXP, pins:REGEXP, the same kinds with =NAME, or -.
# The worst path of each query goes to CLASSES_QUERY_OUT.

if { ![info exists ::env(CLASSES_RUN)] } {
  error "path_classes: CLASSES_RUN is not set"
}
if { ![info exists ::env(CLASSES_OUT)] && !([info exists ::env(CLASSES_QUERIES)]
                                            && [info exists ::env(CLASSES_QUERY_OUT)]) } {
  error "path_classes: set CLASSES_OUT, or CLASSES_QUERIES and CLASSES_QUERY_OUT"
}
set run_dir $::env(CLASSES_RUN)
if { ![file exists $run_dir/sta.tcl] } {
  error "path_classes: no sign-off session in $run_dir"
}

# ------------------------------------------------------------------------------
# Session as the sign-off loads it
# ------------------------------------------------------------------------------

# The libraries, layout, parasitics, constraints and variables are taken
# from the session's own script, because it reads its own copies of the
# sequential libraries.
namespace eval ::so {}
set session [open $run_dir/sta.tcl]
foreach line [split [read $session] \n] {
  if { [regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) } $line] } {
    eval $line
  }
}
close $session

suppress_message STA 1212
foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1

# A latency on a pin is meant for the tree builder and is dropped, as the
# sign-off does. Loads on the supply ports are dropped too.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd { clock pin args } {
  if { $pin eq "NULL" } {
    ::sta::real_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command { port args } [format {
    if { [port_direction $port] ni {power ground} } {
      real_%s $port {*}$args
    }
  } $command]
}

foreach {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach file $::so::sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The parasitics are read again after the constraints, as the sign-off does,
# so that nets reduced while the constraints asked for arrivals are rebuilt.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

set worst_setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
set worst_hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
puts [format "path_classes: worst setup %.3f ps, worst hold %.3f ps" $worst_setup $worst_hold]

# ------------------------------------------------------------------------------
# Path description
# ------------------------------------------------------------------------------

# A net or a stage with a fanout of at least this many loads that takes
# this share of the data path makes a wire or fanout path.
set wire_share 0.15
set fanout_limit 8

proc is_port { pin } {
  $pin is_top_level_port
}

# The timer does not flag the SRAM models as macros, so the database master decides
proc is_macro { instance } {
  [[sta::sta_to_db_inst $instance] getMaster] isBlock
}

# A port's net carries the port's name
proc fanout { pin } {
  if { [is_port $pin] } {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { $net in {"" NULL} } {
    return 0
  }
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Everything that the path end itself holds is read first, because a later
# arrival or object query can free the path ends of a search.
proc capture { end } {
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }
  set start [lindex $points 0]
  set pins [[$end path] pins]
  set at [lsearch -exact $pins $start]
  set clock_pin ""
  if { $at >= 0 && $at + 1 < [llength $pins] } {
    set clock_pin [lindex $pins [expr { $at + 1 }]]
  }
  dict create points $points clock_pin $clock_pin slack [expr { [$end slack] * 1e12 }] \
    check [expr { [$end margin] * 1e12 }] capture [expr { [$end target_clk_delay] * 1e12 }] \
    required [expr { [$end data_required_time] * 1e12 }]
}

# Fields of one captured path, as a dict. Times in ps.
proc describe { path side } {
  global wire_share fanout_limit
  set points [dict get $path points]
  set start [lindex $points 0]
  set finish [lindex $points end-1]
  set start_name [get_full_name $start]
  set finish_name [get_full_name $finish]

  # Launch clock at the start register's or macro's clock pin
  set launch ""
  set clock_pin [dict get $path clock_pin]
  if { $clock_pin ne "" && ![is_port $start] && ![is_port $clock_pin]
       && [$clock_pin instance] eq [$start instance] } {
    set launch [get_property $clock_pin arrival_${side}_rise]
  }
  set first [lindex $points 1]
  set clock_to_output [expr { $launch eq "" ? 0.0 : $first - $launch }]

  set levels 0
  set buffers 0
  set cell 0.0
  set wire 0.0
  set hold_cells 0
  set hold_delay 0.0
  set worst_net 0.0
  set worst_net_name ""
  set worst_stage 0.0
  set max_fanout 0
  set stage_cell 0.0
  set last_instance ""
  set previous $start
  set previous_arrival $first
  foreach {pin arrival} [lrange $points 2 end] {
    set delay [expr { $arrival - $previous_arrival }]
    if { ![is_port $pin] && ![is_port $previous] && [$pin instance] eq [$previous instance] } {
      set cell [expr { $cell + $delay }]
      set stage_cell [expr { $stage_cell + $delay }]
      set instance [$pin instance]
      set hold_cell [regexp {^hold\d+$} [get_full_name $instance]]
      if { $hold_cell } {
        set hold_delay [expr { $hold_delay + $delay }]
      }

      # A full adder's path can pass CON and then SN, which is one level
      if { $instance ne $last_instance } {
        set last_instance $instance
        incr levels
        incr hold_cells $hold_cell
        if { [get_property $instance is_buffer] || [get_property $instance is_inverter] } {
          incr buffers
        }
      }
    } else {
      set wire [expr { $wire + $delay }]
      if { $delay > $worst_net } {
        set worst_net $delay
        set worst_net_name [get_full_name $previous]
      }
      set loads [fanout $previous]
      if { $loads > $max_fanout } {
        set max_fanout $loads
      }
      if { $loads >= $fanout_limit && $stage_cell + $delay > $worst_stage } {
        set worst_stage [expr { $stage_cell + $delay }]
      }
      set stage_cell 0.0
    }
    set previous $pin
    set previous_arrival $arrival
  }

  set data_path [expr { $previous_arrival - ($launch eq "" ? $first : $launch) }]
  set net_share [expr { $data_path > 0 ? $worst_net / $data_path : 0.0 }]
  set stage_share [expr { $data_path > 0 ? $worst_stage / $data_path : 0.0 }]

  # Class, in this order of precedence
  set finish_instance [expr { [is_port $finish] ? "" : [$finish instance] }]
  set start_instance [expr { [is_port $start] ? "" : [$start instance] }]
  if { [is_port $start] && [string match dig_* $start_name] } {
    set class digitizer_port
  } elseif { ([is_port $finish] && [string match res_* $finish_name]) || $start_name eq "res_tready_i" } {
    set class results_port
  } elseif { [is_port $start] || [is_port $finish] } {
    set class other_port
  } elseif { [is_macro $start_instance] } {
    set class sram_clock_to_output
  } elseif { [is_macro $finish_instance] } {
    set class sram_input_setup
  } elseif { [string match ICG* [get_property $finish_instance ref_name]]
             && [get_property $finish lib_pin_name] eq "ENA" } {
    set class clock_gate_enable
  } elseif { $hold_cells > 0 } {
    set class hold_buffers
  } elseif { $net_share >= $wire_share || $stage_share >= $wire_share } {
    set class wire_or_fanout
  } else {
    set class register_logic
  }

  dict create \
    class $class \
    slack [dict get $path slack] \
    start $start_name \
    end $finish_name \
    levels $levels \
    buffers $buffers \
    cell $cell \
    wire $wire \
    clock_to_output $clock_to_output \
    check [dict get $path check] \
    launch [expr { $launch eq "" ? "-" : $launch }] \
    capture [dict get $path capture] \
    required [dict get $path required] \
    data_path $data_path \
    hold_cells $hold_cells \
    hold_delay $hold_delay \
    worst_net $worst_net \
    net_share $net_share \
    worst_net_driver $worst_net_name \
    max_fanout $max_fanout \
    stage_share $stage_share
}

set columns {label class slack start end levels buffers cell wire clock_to_output check launch capture
             required data_path hold_cells hold_delay worst_net net_share worst_net_driver max_fanout stage_share}

proc emit { channel label fields } {
  global columns
  set values [list $label]
  foreach column [lrange $columns 1 end] {
    set value [dict get $fields $column]
    if { [string is double -strict $value] && ![string is integer -strict $value] } {
      set value [format %.2f $value]
    }
    lappend values $value
  }
  puts $channel [join $values \t]
}

proc objects { spec } {
  if { $spec eq "-" } {
    return ""
  }
  if { [regexp {^(cells|ports|pins):(.+)$} $spec -> kind pattern] } {
    set found [get_$kind -quiet -regexp $pattern]
  } elseif { [regexp {^(cells|ports|pins)=(.+)$} $spec -> kind pattern] } {
    set found [get_$kind -quiet $pattern]
  } else {
    error "path_classes: object '$spec' is not cells:, ports: or pins: with a regular expression, or = with a name"
  }
  if { $found eq "" } {
    error "path_classes: no $kind match $pattern"
  }
  return $found
}

# ------------------------------------------------------------------------------
# Queried paths
# ------------------------------------------------------------------------------

if { [info exists ::env(CLASSES_QUERIES)] } {
  set output [open $::env(CLASSES_QUERY_OUT) w]
  puts $output [join $columns \t]
  set queries [open $::env(CLASSES_QUERIES)]
  set count 0
  foreach line [split [read $queries] \n] {
    if { [string trim $line] eq "" || [string match #* [string trim $line]] } {
      continue
    }
    if { [llength $line] != 4 } {
      error "path_classes: query '$line' is not: label max|min from to"
    }
    lassign $line label side from to
    set arguments [list -path_delay $side -group_path_count 1 -sort_by_slack]
    if { [catch {
      if { $from ne "-" } {
        lappend arguments -from [objects $from]
      }
      if { $to ne "-" } {
        lappend arguments -to [objects $to]
      }
    } message] } {
      puts $output "$label\tno_match"
      puts $message
      continue
    }
    set ends [find_timing_paths {*}$arguments]
    if { [llength $ends] == 0 } {
      puts $output "$label\tno_path"
      puts "path_classes: $label: no path"
      continue
    }

    # One path per clock group comes back, and the worst one is kept
    set worst [lindex $ends 0]
    foreach end $ends {
      if { [$end slack] < [$worst slack] } {
        set worst $end
      }
    }
    emit $output $label [describe [capture $worst] $side]
    incr count
  }
  close $queries
  close $output
  puts "path_classes: $count queries written to $::env(CLASSES_QUERY_OUT)"
}
# ------------------------------------------------------------------------------
# Worst path of every setup endpoint under the limit, and a summary by class
# ------------------------------------------------------------------------------

if { [info exists ::env(CLASSES_OUT)] } {
  set output [open $::env(CLASSES_OUT) w]
  puts $output [join $columns \t]
  set limit [expr { [info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0 }]
  set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
              -slack_max [sta::time_sta_ui [expr { $limit * 1e-12 }]] -sort_by_slack]

  set seen [dict create]
  set captured {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    lappend captured [capture $end]
  }

  set classes [dict create]
  foreach path $captured {
    set fields [describe $path max]
    emit $output path $fields
    dict lappend classes [dict get $fields class] $fields
  }
  close $output

  if { [dict size $seen] == 0 && $worst_setup < $limit } {
    error "path_classes: no endpoint found under $limit ps, although the worst slack is $worst_setup ps"
  }

  puts [format "path_classes: %d endpoints under %s ps" [dict size $seen] $limit]
  puts [format "  %-22s %6s %9s %9s %9s %9s %7s" class paths "worst ps" "cell ps" "wire ps" "ck-q ps" levels]
  dict for {class paths} $classes {
    set worst [tcl::mathfunc::min {*}[lmap path $paths { dict get $path slack }]]
    set count [llength $paths]
    set cell [expr { [tcl::mathop::+ {*}[lmap path $paths { dict get $path cell }]] / $count }]
    set wire [expr { [tcl::mathop::+ {*}[lmap path $paths { dict get $path wire }]] / $count }]
    set clock_to_output [expr { [tcl::mathop::+ {*}[lmap path $paths { dict get $path clock_to_output }]] / $count }]
    set levels [expr { double([tcl::mathop::+ {*}[lmap path $paths { dict get $path levels }]]) / $count }]
    puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f %7.1f" $class $count $worst $cell $wire $clock_to_output $levels]
  }
  puts "path_classes: paths written to $::env(CLASSES_OUT)"
}
