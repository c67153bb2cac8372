# VIEW CORNER
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(ATC_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ATC_ABSTRACT_DB)

# CONSTRAINTS
# Flow mode keeps the scan arcs, and the clock port stays undriven. A database
# with a built tree gives the view its own clock latency.
set routed [string match 6_* $::env(ATC_ABSTRACT_DB)]
set ::atc_abstract 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(ATC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The extraction reaches the timer only through a SPEF. Read straight after
# extract_parasitics, every driver was left without parasitics, and the
# views of the third slice came out 97 ps short on clock latency.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(ATC_LEVEL_DIR)/views
if {[info exists ::env(ATC_VIEWS_DIR)] && $::env(ATC_VIEWS_DIR) ne ""} {
  set views $::env(ATC_VIEWS_DIR)
}
set view $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $view

# DERATED CHECKS
# write_timing_model sets the derates aside while it searches, so its setup
# and hold arcs are nominal, and the top applies no derate to a check arc.
# Flat timing derates the data and the clock inside the block, which on the
# ninth build left the view 27 ps optimistic at SS on an input's setup. Each
# check arc is found again here with the derates in force and written over
# the model's value. Every input is launched at time zero by a virtual copy
# of each clock, since a port whose delay has a reference pin can't take a
# new one.
set clock_sources {}
set launch_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
  set name [get_property $clock name]
  create_clock -name atc_model_$name -period [get_property $clock period]
  dict set launch_of $name atc_model_$name
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend data_inputs $port
  }
}
dict for {name launch} $launch_of {
  set_input_delay 0 -clock $launch -add_delay $data_inputs
}

set margins {}
foreach port $data_inputs {
  set pin [get_full_name $port]
  foreach {side type} {max setup min hold} {
    foreach edge {rise fall} {
      dict for {name launch} $launch_of {
        foreach path_end [find_timing_paths -from [get_clocks $launch] -${edge}_through $port \
                            -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
          set clock [$path_end target_clk]
          if {$clock eq "NULL" || [get_property $clock name] ne $name} continue
          set related [get_full_name [lindex [get_property $clock sources] 0]]
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set check [$path_end margin]
          if {$side eq "max"} {
            set margin [sta::time_sta_ui [expr {$arrival - $latency + $check}]]
          } else {
            set margin [sta::time_sta_ui [expr {$latency - $arrival + $check}]]
          }
          set key [list $pin $related ${type}_rising $edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
}

set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set pin ""
set related ""
set type ""
set edge ""
set written 0
set missing {}
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);)} $line -> head value tail]
            && $type in {setup_rising hold_rising} && $edge ne ""} {
    set key [list $pin $related $type $edge]
    if {[dict exists $margins $key]} {
      set line [format "%s%.5f%s" $head [dict get $margins $key] $tail]
      incr written
    } else {
      lappend missing $key
    }
    set edge ""
  }
  lappend output $line
}
if {[llength $missing]} {
  error "abstract: [llength $missing] check arcs without a derated margin, first [lindex $missing 0]"
}
if {$written == 0} {
  error "abstract: no check arc found in $view"
}
set channel [open $view w]
puts -nonewline $channel [join $output \n]
close $channel
puts "abstract: $written check arcs written with derates"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# CLOCK LATENCY
# The top delays its own leaf nets to this mean arrival at the partition's
# registers, counted from the partition's clock pin.
if {$routed} {
  set latency [open $views/$::env(DESIGN_NAME)_latency_$corner.txt w]
  puts $latency [format %.1f [mean_clock_arrival clk]]
  close $latency
}
